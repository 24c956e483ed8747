#!/bin/sh
# ============================================================================
# scan_shift_sim.sh  Shift a pattern through every scan chain
# ============================================================================

set -e
cd "$(dirname "$0")/.."

results=build/flow/results
if [ -z "$SCAN_ODB" ]; then
    for stage in 6_final 5_route 4_cts 3_place; do
        if [ -f $results/$stage.odb ]; then
            SCAN_ODB=$results/$stage.odb
            break
        fi
    done
fi
SCAN_CHAINS=${SCAN_CHAINS:-$results/scan_chains.txt}
SCAN_WORK=${SCAN_WORK:-build/own/scan_shift}
export SCAN_ODB SCAN_CHAINS SCAN_WORK
mkdir -p "$SCAN_WORK"
echo "scan_shift_sim: $SCAN_ODB"

# Netlist and chain table
trace=0
openroad -exit -no_splash -threads 3 scripts/scan_shift_prep.tcl \
    > "$SCAN_WORK/prep.log" 2>&1 || trace=$?
grep -E '^trace' "$SCAN_WORK/prep.log" || true
if [ ! -s "$SCAN_WORK/chains.txt" ] || [ ! -s "$SCAN_WORK/netlist.v" ]; then
    echo "scan_shift_sim: FAIL, no netlist (see $SCAN_WORK/prep.log)"
    exit 1
fi

# Cell models from the slow Liberty files. The clock gate has none there
# and takes its own model from sim/.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
{
    for group in AO INVBUF OA SEQ SIMPLE; do
        for vt in LVT RVT SLVT; do
            for file in $lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
                echo "read_liberty -ignore_miss_func $file"
            done
        done
    done
    echo "select $(grep -v -E '^(ICG|fakeregfile)' "$SCAN_WORK/masters.txt" | tr '\n' ' ')"
    echo "opt_merge"
    echo "opt -full -purge"
    echo "write_verilog -noattr -selected $SCAN_WORK/cells.v"
} > "$SCAN_WORK/cells.ys"
TMPDIR=/tmp yosys -q -s "$SCAN_WORK/cells.ys" > "$SCAN_WORK/cells.log" 2>&1 || {
    tail -5 "$SCAN_WORK/cells.log"
    echo "scan_shift_sim: FAIL, cell models"
    exit 1
}

# Clock gates of other sizes and flavors share the one model
gates=""
for gate in $(grep -E '^ICG' "$SCAN_WORK/masters.txt"); do
    sed "s/module ICGx1_ASAP7_75t_R/module $gate/" sim/ICGx1_ASAP7_75t_R.v > "$SCAN_WORK/$gate.v"
    gates="$gates $SCAN_WORK/$gate.v"
done

# Simulation
iverilog -g2005 -o "$SCAN_WORK/shift.vvp" -s scan_shift_tb \
    scripts/scan_shift_tb.v "$SCAN_WORK/netlist.v" "$SCAN_WORK/cells.v" \
    $gates sim/fakeregfile_128x64.v > "$SCAN_WORK/compile.log" 2>&1 || {
    tail -5 "$SCAN_WORK/compile.log"
    echo "scan_shift_sim: FAIL, compile"
    exit 1
}
vvp -n "$SCAN_WORK/shift.vvp" +chains="$SCAN_WORK/chains.txt" | grep -v '\$finish called' | tee "$SCAN_WORK/sim.log"

# A broken trace fails even if the simulation passes
if [ $trace -ne 0 ] || ! grep -q '^simulation: PASS' "$SCAN_WORK/sim.log"; then
    echo "scan_shift_sim: FAIL"
    exit 1
fi
echo "scan_shift_sim: PASS"
