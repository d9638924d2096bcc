# ==============================================================================
# report_timing.tcl  Setup at the slow corner on a placed database
# ==============================================================================

# Environment: FLUTING_ODB, FLUTING_MODE_SDC, FLUTING_VIEWS, PDK_ROOT
# Optional: FLUTING_PATHS (number of paths listed, 10 by default)

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(FLUTING_VIEWS)/*.lib] {
    read_liberty $lib
}
read_db $::env(FLUTING_ODB)
read_sdc $::env(FLUTING_MODE_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max

# ------------------------------------------------------------------------------
# Worst paths with logic depth and wire share
# ------------------------------------------------------------------------------

# In a full report an input pin's delay is its wire and an output pin's delay
# is its cell. The launch register's clock-to-output counts as a cell.
set count [expr {[info exists ::env(FLUTING_PATHS)] ? $::env(FLUTING_PATHS) : 10}]
tee -quiet -variable report [list report_checks -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack -format full -fields input_pin -digits 3]

puts [format "%8s %6s %7s %6s  %s" slack depth wire share "start -> end"]
foreach section [lrange [split [string map {"Startpoint: " \x01} $report] \x01] 1 end] {
    regexp {^(\S+)} $section -> start
    regexp {Endpoint: (\S+)} $section -> finish
    regexp {(-?[\d.]+)\s+slack} $section -> slack
    set data [lindex [split $section "\n"] 0]
    set arrival [string range $section 0 [string first "data arrival time" $section]]
    set cell 0.0
    set wire 0.0
    set depth 0
    set launched 0
    foreach line [split $arrival "\n"] {
        if {![regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\(} $line -> delay name]} continue
        if {!$launched} {
            set launched 1
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_property $pin direction] eq "output"} {
            set cell [expr {$cell + $delay}]
            incr depth
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    set total [expr {$cell + $wire}]
    puts [format "%8.3f %6d %7.3f %5.0f%%  %s -> %s" $slack $depth $wire \
        [expr {$total > 0 ? 100 * $wire / $total : 0}] $start $finish]
}
