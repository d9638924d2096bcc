# ==============================================================================
# final_report.tcl  Slack at each corner on extracted parasitics
# ==============================================================================

source $::env(FLUTING_FLOW)/corner_slack.tcl
report_clock_skew
