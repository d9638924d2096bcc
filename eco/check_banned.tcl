# ==============================================================================
# check_banned.tcl  Barred cells left in a database or netlist
# ==============================================================================

set design $::env(ECO_CHECK_FILE)
set barred {^sky130_fd_sc_hd__(dlygate4sd|clkdlybuf4s|mux4|xor3_|xnor3_)}

if {![file isfile $design]} {
    puts "BARRED CELLS FAIL: $design: no such file"
    exit 1
}

# A netlist is read as text, one cell instance a line, as write_verilog
# writes it, so that no LEF is needed
set cells {}
if {[file extension $design] eq ".odb"} {
    read_db $design
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [[$inst getMaster] getName] [$inst getName]
    }
} else {
    set channel [open $design r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(sky130_\w+)\s+(\S+)\s*\(} $line -> cell name]} {
            lappend cells $cell $name
        }
    }
    close $channel
}

set count 0
set found 0
foreach {cell name} $cells {
    incr count
    if {[regexp $barred $cell]} {
        incr found
        if {$found <= 20} {
            puts [format "  %-36s %s" $cell $name]
        }
    }
}
puts "Barred instances in $design: $found of $count"

if {$count == 0} {
    puts "BARRED CELLS FAIL: no cell instances read from $design"
    exit 1
}
if {$found > 0} {
    puts "BARRED CELLS FAIL: $found barred instances"
    exit 1
}
puts "BARRED CELLS PASS"
