#!/bin/sh
# ============================================================================
# rtl_miter.sh  RTL against the placed netlist under the testbench
# ============================================================================

cd "$(dirname "$0")/.."

MITER_WORK=${MITER_WORK:-build/own/rtl_miter}
MITER_TIMEOUT=${MITER_TIMEOUT:-600}
export MITER_WORK
mkdir -p "$MITER_WORK"
rm -rf "$MITER_WORK/obj" "$MITER_WORK/runs"
rm -f "$MITER_WORK/gate_netlist.v" "$MITER_WORK/gate_cells.v" "$MITER_WORK/tawny_mc_rtl.v"
mkdir -p "$MITER_WORK/runs"

fail() {
    echo "rtl_miter: FAIL, $1"
    exit 1
}

for tool in verilator python3 make timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
results=build/flow/results
if [ -n "$MITER_NETLIST" ]; then
    echo "rtl_miter: netlist $MITER_NETLIST"
    [ -s "$MITER_NETLIST" ] || fail "no netlist $MITER_NETLIST"
    netlist=$MITER_NETLIST
else
    if [ -z "$MITER_ODB" ]; then
        for stage in 6_final 5_route 4_cts 3_place; do
            if [ -f $results/$stage.odb ]; then
                MITER_ODB=$results/$stage.odb
                break
            fi
        done
    fi
    export MITER_ODB
    echo "rtl_miter: database $MITER_ODB"
    [ -f "$MITER_ODB" ] || fail "no database"
    command -v openroad > /dev/null || fail "openroad not found"
    rm -f "$MITER_WORK/netlist.v"
    timeout 600 openroad -exit -no_splash -threads 3 scripts/rtl_miter_netlist.tcl \
        > "$MITER_WORK/netlist.log" 2>&1
    netlist=$MITER_WORK/netlist.v
    [ -s "$netlist" ] || fail "no netlist written (see $MITER_WORK/netlist.log)"
fi
echo "rtl_miter: scan held off (scan_en 0, scan_mode 0), scan_out not compared"

# Cell models from the slow Liberty files. The SRAM macro keeps the model
# in sim/ on both sides.
library=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$library" ] || fail "no ASAP7 Liberty under FLOW_HOME"
macros=$(python3 -c 'import json; print(" ".join("--keep " + m for m in json.load(open("design.json"))["macros"]))')
python3 scripts/rtl_miter_cells.py "$netlist" \
    "$library" "$MITER_WORK" $macros || fail "cell models"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The RTL top is renamed, so that the miter can take its place under the
# testbench.
sed 's/^module tawny_mc\b/module tawny_mc_rtl/' rtl/tawny_mc.v > "$MITER_WORK/tawny_mc_rtl.v"
grep -q '^module tawny_mc_rtl\b' "$MITER_WORK/tawny_mc_rtl.v" || fail "RTL top not renamed"
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/tawny_mc.v"))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')

# The generated code is compiled at -O1. The default -Os triples the build
# time and gives no faster runs.
start=$(date +%s)
timeout 1200 verilator --binary --timing -j 3 --build-jobs 3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --timescale $timescale --top-module tawny_mc_tb -Irtl \
    --Mdir "$MITER_WORK/obj" -o miter \
    -MAKEFLAGS "OPT_FAST=-O1" \
    $bench scripts/rtl_miter_top.sv "$MITER_WORK/tawny_mc_rtl.v" $rtl sim/*.v \
    "$MITER_WORK/gate_netlist.v" "$MITER_WORK/gate_cells.v" \
    > "$MITER_WORK/build.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$MITER_WORK/obj/miter" ] || {
    grep -E '%Error' "$MITER_WORK/build.log" | head -5
    fail "build (status $status, see $MITER_WORK/build.log)"
}
echo "rtl_miter: built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every plusarg set of the bench, three at a time
python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' \
    > "$MITER_WORK/runs.txt"
[ -s "$MITER_WORK/runs.txt" ] || fail "no bench runs in design.json"
start=$(date +%s)
tr '\n' '\0' < "$MITER_WORK/runs.txt" | xargs -0 -P 3 -I{} sh -c '
    name=$(echo "$1" | tr -s " +=" "___" | sed "s/^_//")
    timeout '"$MITER_TIMEOUT"' "$MITER_WORK/obj/miter" $1 > "$MITER_WORK/runs/$name.log" 2>&1
    echo "exit $?" >> "$MITER_WORK/runs/$name.log"
' run {}

failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -s ' +=' '___' | sed 's/^_//')
    log=$MITER_WORK/runs/$name.log
    status=$(sed -n 's/^exit //p' "$log")
    summary=$(grep '^miter: .* cycles compared' "$log")
    cycles=$(echo "$summary" | awk '{print $2}')
    bench_verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | head -1)
    if [ "$status" = 124 ]; then
        verdict="FAIL  time-out after $MITER_TIMEOUT s"
    elif [ "$status" != 0 ]; then
        verdict="FAIL  exit status ${status:-missing}"
    elif [ -z "$summary" ]; then
        verdict="FAIL  no miter verdict"
    elif [ "$cycles" = 0 ]; then
        verdict="FAIL  no cycles compared"
    elif ! echo "$summary" | grep -q ', 0 mismatching'; then
        verdict="FAIL  ${summary#miter: }"
    elif [ "$bench_verdict" != "BENCH PASS" ]; then
        verdict="FAIL  bench did not pass: ${bench_verdict:-no verdict}"
    else
        verdict="PASS  ${summary#miter: }"
    fi
    printf 'rtl_miter: %-22s %s\n' "$plusargs" "$verdict"
    case $verdict in
        FAIL*)
            failed=$((failed + 1))
            grep '^miter:  *\(rtl\|gate\)\|^miter: first' "$log" | sed 's/^miter:/rtl_miter:    /'
            ;;
    esac
done < "$MITER_WORK/runs.txt"
echo "rtl_miter: runs took $(( $(date +%s) - start )) s"

if [ $failed -ne 0 ]; then
    echo "rtl_miter: FAIL, $failed of $(wc -l < "$MITER_WORK/runs.txt") runs"
    exit 1
fi
echo "rtl_miter: PASS"
