#!/bin/sh
# ==============================================================================
# power_idle.sh  Idle against full-load standard-cell power
# ==============================================================================

# Usage: scripts/power_idle.sh DATABASE [SPEF] [OUT]
# An empty SPEF argument leaves the parasitics to placement estimates.
# Environment: FLUTING_VIEWS, FLOW_HOME, PDK_ROOT, POWER_IDLE_TIMEOUT (s, per run)

design=$1
spef=${2:-}
out=${3:-build/power-idle}
views=${FLUTING_VIEWS:-build/flow/views}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${POWER_IDLE_TIMEOUT:-1800}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$(date +%s)

fail() {
    echo "power_idle: $*"
    echo "POWER FAIL"
    exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in openroad iverilog vvp timeout awk; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "$design" ] || fail "usage: scripts/power_idle.sh DATABASE [SPEF] [OUT]"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT not set"
for file in "$design" ${spef:+"$spef"} "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
        "$flow_home/platforms/sky130hd/setRC.tcl" constraints/fluting_func.sdc \
        tb/fluting_tb.v tb/power_window.v tests/cases/workload.ops.hex; do
    [ -f "$file" ] || fail "$file missing"
done
ls "$views"/*.lib > /dev/null 2>&1 || fail "no SRAM views in $views"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.vcd "$out"/*.log

# ------------------------------------------------------------------------------
# Windows from the workload run
# ------------------------------------------------------------------------------

# The frame marks depend on the testbench alone, so the short RTL run gives
# the windows that the gate-level run then dumps, and that run must print
# the same marks.
iverilog -g2012 -s fluting_tb -o "$out/rtl.vvp" tb/fluting_tb.v rtl/*.v tb/models/*.v \
    > "$out/rtl_compile.log" 2>&1 || { tail -n 20 "$out/rtl_compile.log"; fail "RTL compile failed"; }
timeout "$time_limit" vvp -n "$out/rtl.vvp" +test=workload > "$out/rtl.log" 2>&1 \
    || fail "RTL workload run ended with status $? (124 is the time limit)"
grep -q "^BENCH PASS" "$out/rtl.log" || fail "RTL workload run did not pass, see $out/rtl.log"

windows=""
for mark in load_from_ns load_to_ns idle_from_ns idle_to_ns; do
    value=$(awk -v mark=$mark '$1 == "FIGURE" && $2 == mark { print $3 }' "$out/rtl.log")
    case $value in
        *[!0-9.]* | "" | *.*.*) fail "no single FIGURE $mark line in $out/rtl.log" ;;
    esac
    windows="$windows +$mark=$value"
done
echo "$windows" | awk '{
    for (i = 1; i <= 4; i++) { split($i, pair, "="); mark[i] = pair[2] + 0 }
    exit !(mark[1] < mark[2] && mark[2] <= mark[3] && mark[3] < mark[4])
}' || fail "frame windows out of order:$windows"

echo "Frame windows (ns)$windows" | sed 's/ +/\n  /g'

# ------------------------------------------------------------------------------
# Gate-level run
# ------------------------------------------------------------------------------

FLUTING_ODB=$design FLUTING_NETLIST=$out/netlist.v \
    openroad -exit -no_init -no_splash scripts/power_idle.tcl > "$out/netlist.log" 2>&1 \
    || { tail -n 20 "$out/netlist.log"; fail "netlist not written"; }

# Flops get one unit of delay, as in the scan shift simulation, so that a
# clock through the gates never races the data it launches
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s power_window -o "$out/gate.vvp" \
    tb/power_window.v tb/fluting_tb.v "$out/netlist.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    tb/models/sky130_sram_*.v > "$out/gate_compile.log" 2>&1 \
    || { tail -n 20 "$out/gate_compile.log"; fail "gate-level compile failed"; }

gate_start=$(date +%s)
timeout "$time_limit" vvp -n "$out/gate.vvp" +test=workload $windows +vcd="$out/frame.vcd" \
    > "$out/gate.log" 2>&1 || fail "gate-level run ended with status $? (124 is the time limit)"
gate_seconds=$(( $(date +%s) - gate_start ))
grep -q "^BENCH PASS" "$out/gate.log" || fail "gate-level workload run did not pass, see $out/gate.log"
grep -q "^WINDOW ERROR" "$out/gate.log" && fail "$(grep '^WINDOW ERROR' "$out/gate.log")"
[ "$(grep -c '^WINDOW' "$out/gate.log")" -eq 4 ] || fail "gate-level run did not close both windows"
grep "^FIGURE [a-z]*_[a-z]*_ns " "$out/rtl.log" > "$out/rtl_marks.txt"
grep "^FIGURE [a-z]*_[a-z]*_ns " "$out/gate.log" > "$out/gate_marks.txt"
cmp -s "$out/rtl_marks.txt" "$out/gate_marks.txt" || fail "gate-level frame marks differ from the RTL run"
echo "Gate-level workload run: BENCH PASS, same frame marks, $gate_seconds s"

# ------------------------------------------------------------------------------
# Window files
# ------------------------------------------------------------------------------

# Each window file takes the header, then the values from the window start
# ($dumpvars, or $dumpon renamed) up to the timestamp of the $dumpoff that
# ends it. The timer measures each window from its first to its last time.
awk -v load="$out/load.vcd" -v idle="$out/idle.vcd" '
    BEGIN { header = 1; opened = 0; closed = 0; file = "" }
    header {
        print > load
        print > idle
        if ($0 ~ /^\$enddefinitions/)
            header = 0
        next
    }
    /^#[0-9]/ {
        stamp = $0
        if (file != "")
            print > file
        next
    }
    /^\$dumpvars/ && opened == 0 {
        opened = 1
        file = load
        print stamp > file
        print > file
        next
    }
    /^\$dumpon/ && opened == 1 {
        opened = 2
        file = idle
        print stamp > file
        print "$dumpvars" > file
        next
    }
    /^\$dumpoff/ {
        closed++
        file = ""
        skipping = 1
        next
    }
    skipping {
        if ($0 ~ /^\$end/)
            skipping = 0
        next
    }
    file != "" { print > file }
    END { exit !(opened == 2 && closed == 2) }
' "$out/frame.vcd" || fail "frame.vcd does not hold both windows"
rm -f "$out/frame.vcd"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

FLUTING_ODB=$design FLUTING_SPEF=$spef FLUTING_VIEWS=$views FLOW_HOME=$flow_home \
    FLUTING_LOAD_VCD=$out/load.vcd FLUTING_IDLE_VCD=$out/idle.vcd FLUTING_VCD_SCOPE=power_window/tb/dut \
    openroad -exit -no_init -no_splash -threads 4 scripts/power_idle.tcl > "$out/power.log" 2>&1 \
    || { tail -n 20 "$out/power.log"; fail "power analysis failed"; }

verdict=$(tail -n 1 "$out/power.log")
case $verdict in
    "POWER PASS" | "POWER FAIL") ;;
    *) tail -n 20 "$out/power.log"; fail "no verdict in $out/power.log" ;;
esac
echo "Run time $(( $(date +%s) - start )) s"
echo
sed -n '/^Standard cells/,$p' "$out/power.log"
[ "$verdict" = "POWER PASS" ]
