# ==============================================================================
# scan_shift_timing.tcl  Shift-mode setup and hold on a stitched database
# ==============================================================================

# Environment: FLUTING_ODB, FLUTING_VIEWS, FLOW_HOME, PDK_ROOT

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $::env(FLUTING_VIEWS)/*.lib] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(FLUTING_ODB)
read_sdc [file dirname [info script]]/../constraints/fluting_shift.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Whole design, worst of both corners
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -scenes slow -path_delay max -format end -digits 3

# ------------------------------------------------------------------------------
# Scan hops
# ------------------------------------------------------------------------------

# Clocks are ideal here. A hop with less hold slack than the skew that the
# tree leaves between its two flops needs a buffer once the tree is built.
set limits {0.1 0.2 0.3 0.6}
set scan_pins [get_pins */SCD]
foreach check {max min} {
    set slacks [lsort -real [lmap pin $scan_pins {get_property $pin slack_$check}]]
    set counts {}
    foreach limit $limits {
        set count 0
        foreach slack $slacks {
            incr count [expr {$slack < $limit}]
        }
        lappend counts "$count below $limit"
    }
    puts [format "Scan hops, %s: %d pins, worst %.3f ns, median %.3f ns, %s" \
        [expr {$check eq "max" ? "setup" : "hold"}] [llength $slacks] [lindex $slacks 0] \
        [lindex $slacks [expr {[llength $slacks] / 2}]] [join $counts ", "]]
}

report_checks -scenes fast -path_delay min -to $scan_pins -format full -digits 3
report_checks -scenes slow -path_delay max -to $scan_pins -format full -digits 3
report_checks -scenes slow -path_delay max -from [get_ports scan_in*] -digits 3
report_checks -scenes fast -path_delay min -from [get_ports scan_in*] -digits 3
report_checks -scenes slow -path_delay max -to [get_ports scan_out*] -digits 3
report_checks -scenes fast -path_delay min -to [get_ports scan_out*] -digits 3
