# ==============================================================================
# route_antennas.tcl  Antenna report and slack after global routing
# ==============================================================================

# The SRAM inputs carry gate areas from their run-time LEF copies, so nets
# into the macros are judged too. Violations on the global routes are only
# reported here; the repair runs on the detailed routes (flow/config.mk).
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source $::env(FLUTING_FLOW)/corner_slack.tcl
