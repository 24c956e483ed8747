#!/bin/sh
# ============================================================================
# status_crossing_sim.sh  Status handshake simulation under resets
# ============================================================================

cd "$(dirname "$0")/.." || exit 1

STATUS_RTL=${STATUS_RTL:-rtl}
STATUS_WORK=${STATUS_WORK:-build/own/status_crossing}
STATUS_APB_PERIODS=${STATUS_APB_PERIODS:-5.0 13.1}
STATUS_DATA_AGE=${STATUS_DATA_AGE:-13 13}
STATUS_BIT_AGE=${STATUS_BIT_AGE:-12 14}
STATUS_SEED=${STATUS_SEED:-1}
STATUS_TIMEOUT=${STATUS_TIMEOUT:-300}
mkdir -p "$STATUS_WORK"
echo "status_crossing_sim: $STATUS_RTL/tmc_apb_regs.v"

# A register file without event inputs takes STATUS from the counts
ports=""
if grep -q 'cmd_error_count' "$STATUS_RTL/tmc_apb_regs.v"; then
    ports="-DSTATUS_FROM_COUNTS"
    echo "status_crossing_sim: count inputs"
fi

iverilog -g2012 $ports -s status_crossing_tb -o "$STATUS_WORK/crossing.vvp" \
    scripts/status_crossing_tb.sv \
    "$STATUS_RTL/tmc_sync.v" "$STATUS_RTL/tmc_reset_sync.v" "$STATUS_RTL/tmc_clock_gate.v" \
    "$STATUS_RTL/tmc_metal_tie.v" "$STATUS_RTL/tmc_apb_regs.v" \
    sim/ICGx1_ASAP7_75t_R.v sim/TIEHIx1_ASAP7_75t_R.v sim/TIELOx1_ASAP7_75t_R.v \
    > "$STATUS_WORK/compile.log" 2>&1 || {
    cat "$STATUS_WORK/compile.log"
    echo "status_crossing_sim: FAIL, compile"
    exit 1
}

# Bounds in clk_apb and clk_core cycles: the age of the values that a
# read returns, and the time from an event to its STATUS bit
set -- $STATUS_DATA_AGE $STATUS_BIT_AGE
bounds="+data_apb=$1 +data_core=$2 +bit_apb=$3 +bit_core=$4"

# One simulation per APB period, side by side
pids=""
for period in $STATUS_APB_PERIODS; do
    timeout "$STATUS_TIMEOUT" vvp -n "$STATUS_WORK/crossing.vvp" +apb_period="$period" \
        $bounds +seed="$STATUS_SEED" \
        > "$STATUS_WORK/sim_apb_$period.log" 2>&1 &
    pids="$pids $!"
done

failed=""
set -- $pids
for period in $STATUS_APB_PERIODS; do
    wait "$1"
    code=$?
    shift
    log="$STATUS_WORK/sim_apb_$period.log"
    echo "== clk_apb $period ns"
    grep -v '\$finish called' "$log"
    if [ $code -ne 0 ]; then
        echo "status_crossing_sim: vvp exit $code (124 is the $STATUS_TIMEOUT s timeout)"
        failed="$failed $period"
    elif ! grep -q '^status_crossing: PASS' "$log"; then
        failed="$failed $period"
    fi
done

if [ -n "$failed" ]; then
    echo "status_crossing_sim: FAIL, clk_apb$failed ns"
    exit 1
fi
echo "status_crossing_sim: PASS"
