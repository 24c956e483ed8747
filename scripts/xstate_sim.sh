#!/bin/sh
# ============================================================================
# xstate_sim.sh  Icarus reset run with unknowns checked
# ============================================================================

set -e
cd "$(dirname "$0")/.."

XSTATE_WORK=${XSTATE_WORK:-build/own/xstate}
mkdir -p "$XSTATE_WORK"
files=${XSTATE_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

iverilog -g2005 -Irtl -s xstate_tb -o "$XSTATE_WORK/xstate.vvp" \
    scripts/xstate_tb.v $files sim/*.v > "$XSTATE_WORK/compile.log" 2>&1 || {
    cat "$XSTATE_WORK/compile.log"
    echo "xstate_sim: FAIL, compile"
    exit 1
}
vvp -n "$XSTATE_WORK/xstate.vvp" | grep -v '\$finish called' | tee "$XSTATE_WORK/sim.log"
grep -q '^xstate_sim: PASS' "$XSTATE_WORK/sim.log"
