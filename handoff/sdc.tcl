# ==============================================================================
# sdc.tcl  Mode constraints written out with every value
# ==============================================================================

source [file join [file dirname [info script]] views.tcl]

# The flow leaves scan_en and test_mode free. The hand-off holds them by
# case analysis, as sign-off reads each mode.
unset -nocomplain ::env(FLUTING_TEST_FREE)
set ::clock_tree_built 1

set mode $::env(HANDOFF_MODE)
read_sdc [file join [file dirname [info script]] .. constraints fluting_$mode.sdc]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)/sdc/fluting_$mode.sdc

