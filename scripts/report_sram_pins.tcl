# ==============================================================================
# report_sram_pins.tcl  Input slew at the SRAM pins, slow corner
# ==============================================================================

# Usage: FLUTING_ODB=... [FLUTING_SPEF=...] openroad -exit -no_init scripts/report_sram_pins.tcl
# Without a SPEF the parasitics are placement estimates, or with
# FLUTING_PARASITICS=global_routing those of the global route that the
# database holds (a 5_1_grt.odb).

# The SRAM views are characterized up to 40 ps of input slew. Sign-off holds
# these pins to the SDC's 0.75 ns only, so every SRAM setup and hold figure
# would come from far outside the tables without this tighter bound.
set slew_limit [expr {[info exists ::env(FLUTING_SRAM_SLEW)] ? $::env(FLUTING_SRAM_SLEW) : 0.15}]

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(FLUTING_VIEWS)/*.lib] {
    read_liberty $lib
}
read_db $::env(FLUTING_ODB)

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints fluting_func.sdc]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(FLUTING_SPEF)] && $::env(FLUTING_SPEF) ne ""} {
    read_spef $::env(FLUTING_SPEF)
    set parasitics "extracted, $::env(FLUTING_SPEF)"
} elseif {[info exists ::env(FLUTING_PARASITICS)] && $::env(FLUTING_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimates"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# ------------------------------------------------------------------------------
# Data and control inputs
# ------------------------------------------------------------------------------

set macros [get_cells -hierarchical *u_macro]
if {[llength $macros] != 9} {
    puts "report_sram_pins: found [llength $macros] SRAM macros, not 9"
    exit 1
}

set worst 0.0
set worst_pin ""
set count 0
set over {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[regexp {/clk\d$} $name]} continue
    incr count
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $slew_limit} {
        lappend over [list $name $slew]
    }
}
if {$count == 0} {
    puts "report_sram_pins: no SRAM data or control inputs"
    exit 1
}

puts "SRAM data and control inputs at ss_100C_1v60"
puts "  parasitics   $parasitics"
puts [format "  pins         %d" $count]
puts [format "  worst slew   %.3f ns at %s" $worst $worst_pin]
puts [format "  over %.3f ns %d" $slew_limit [llength $over]]
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "    %-48s %.3f" {*}$item]
}

if {[llength $over]} {
    puts "SRAM PINS FAIL"
    exit 1
}
puts "SRAM PINS PASS"
