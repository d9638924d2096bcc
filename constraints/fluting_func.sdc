# ==============================================================================
# fluting_func.sdc  Functional mode constraints
# ==============================================================================

set core_period     13.333
set ahb_period      20.0
set scan_en_value   0
set test_mode_value 0

# The flow reads a copy of this file from its results, so it names the folder
set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(FLUTING_CONSTRAINTS)]} {
    set constraints_dir $::env(FLUTING_CONSTRAINTS)
}
source [file join $constraints_dir fluting_common.tcl]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# scan_out carries a chain only while scan_en is high and nothing samples it
# in this mode. scan_in reaches only scan inputs, which scan_en = 0 blocks.
set_false_path -to [get_ports scan_out*]
