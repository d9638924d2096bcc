# ==============================================================================
# eco_slack.tcl  Corner slack of a database under given views
# ==============================================================================

source [file join [file dirname [info script]] eco_views.tcl]

eco_parasitics
source $::env(FLUTING_FLOW)/corner_slack.tcl
