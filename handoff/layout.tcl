# ==============================================================================
# layout.tcl  Abstract LEF, netlists and pin order of a database
# ==============================================================================

read_db $::env(HANDOFF_DB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output $::env(HANDOFF_OUT)

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $output/fluting.lef
write_verilog $output/fluting.v
write_verilog -include_pwr_gnd $output/fluting.pwr.v

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# Edge, direction along it, and pins in the order of the interface
# datasheet, section 9.1. A bus name stands for its bits from the highest
# down.
set order {
    west  south {
        core_clk core_rst_n in_valid in_sos in_dtu in_tone0_i in_tone0_q in_tone1_i in_tone1_q
        scan_en test_mode scan_in[7] scan_in[6] scan_in[5] scan_in[4]
        scan_in[3] scan_in[2] scan_in[1] scan_in[0]
    }
    east  south {
        out_valid out_sos out_erase out_dtu out_tone0_i out_tone0_q out_tone1_i out_tone1_q
        scan_out[7] scan_out[6] scan_out[5] scan_out[4]
        scan_out[3] scan_out[2] scan_out[1] scan_out[0]
    }
    north east {
        ahb_hrdata ahb_hresp ahb_hreadyout ahb_irq ahb_clk ahb_rst_n ahb_hsel ahb_hready
        ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata
    }
}

proc bus_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "pin order: no port $name in the database"
    }
    return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

proc pin_edge {x y} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set distances [list \
        west  [expr {$x - double([$die xMin]) / $dbu}] \
        east  [expr {double([$die xMax]) / $dbu - $x}] \
        south [expr {$y - double([$die yMin]) / $dbu}] \
        north [expr {double([$die yMax]) / $dbu - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set channel [open $output/pin_order.txt w]
puts $channel [format "%-18s %-9s %-5s %-5s %10s %10s" pin direction edge layer x_um y_um]
set listed    {}
set off_edge  0
set off_order 0
foreach {edge direction names} $order {
    set previous ""
    foreach name $names {
        foreach pin [bus_bits $name] {
            set bterm [$block findBTerm $pin]
            set bpin  [lindex [$bterm getBPins] 0]
            set box   [lindex [$bpin getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set placed_edge [pin_edge $x $y]
            puts $channel [format "%-18s %-9s %-5s %-5s %10.3f %10.3f" $pin [string tolower [$bterm getIoType]] \
                $placed_edge [[$box getTechLayer] getName] $x $y]
            lappend listed $pin

            if {$placed_edge ne $edge} {
                incr off_edge
            }
            set along [expr {$direction eq "south" ? -$y : $x}]
            if {$previous ne "" && $along < $previous} {
                incr off_order
            }
            set previous $along
        }
    }
}
close $channel

# Every signal port once
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals [$bterm getName]
    }
}
set missing {}
foreach pin $signals {
    if {$pin ni $listed} {
        lappend missing $pin
    }
}
if {[llength $missing] || [llength $listed] != [llength [lsort -unique $listed]]} {
    error "pin order: ports not listed once: $missing"
}

puts "Pin order: [llength $listed] pins, $off_edge on another edge than the datasheet gives,\
    $off_order out of its order along the edge"
