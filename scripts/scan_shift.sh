#!/bin/sh
# ==============================================================================
# scan_shift.sh  Scan shift simulation through every chain
# ==============================================================================

# Usage: scripts/scan_shift.sh DATABASE_OR_NETLIST CHAIN_FILE [OUT]

set -e
design=$1
chains=$2
out=${3:-build/scan/shift}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# Trace and netlist from a database
case $design in
    *.odb)
        netlist=$out/netlist.v
        FLUTING_ODB=$design FLUTING_SCAN_CHAINS=$chains FLUTING_NETLIST=$netlist \
            openroad -exit -no_init -no_splash scripts/scan_shift_trace.tcl \
            > "$out/trace.log" 2>&1 || { tail -n 20 "$out/trace.log"; exit 1; }
        grep "^Chain" "$out/trace.log"
        ;;
    *)
        netlist=$design
        ;;
esac

# Flops get one unit of delay. A clock that passes more zero-delay cells than
# the data (a clock gate, later the tree's buffers) could otherwise let a flop
# take the value launched on the same edge.
lengths=$(awk '/^chain / {printf " +length%s=%s", $2, $4}' "$chains")
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tb/scan_shift_tb.v "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    tb/models/sky130_sram_*.v

vvp -n "$out/scan_shift.vvp" $lengths > "$out/scan_shift.log" 2>&1 || true
grep "^SCAN" "$out/scan_shift.log" || tail -n 20 "$out/scan_shift.log"
grep -q "^SCAN PASS" "$out/scan_shift.log"
