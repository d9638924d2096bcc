# ==============================================================================
# readback.tcl  Worst slack of a mode from given constraints
# ==============================================================================

source [file join [file dirname [info script]] views.tcl]

unset -nocomplain ::env(FLUTING_TEST_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_READ_SDC)

puts [format "Slack of %s at %s: setup %.3f ns, hold %.3f ns" $::env(HANDOFF_READ_SDC) $::env(HANDOFF_CORNERS) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
