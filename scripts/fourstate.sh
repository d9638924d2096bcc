#!/bin/sh
# ==============================================================================
# fourstate.sh  Short Icarus run with unknown-state checks after reset
# ==============================================================================

set -e
out=${1:-build/fourstate}
test=${FOURSTATE_TEST:-r7_ahb_reset}
mkdir -p "$out"

iverilog -g2012 -s fourstate_check -o "$out/fourstate.vvp" \
    tb/fourstate_check.v tb/fluting_tb.v rtl/*.v tb/models/*.v

vvp -n "$out/fourstate.vvp" +test="$test" +period_ns=13.333 > "$out/fourstate.log" 2>&1 || true
tail -n 5 "$out/fourstate.log"

# Both the testbench and the unknown-state check must pass
grep -q "^BENCH PASS" "$out/fourstate.log"
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
