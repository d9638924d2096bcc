# ==============================================================================
# route_antennas.tcl  Antenna repair and slack after global routing
# ==============================================================================

# The SRAM inputs carry gate areas from their run-time LEF copies, so nets
# into the macros are judged too. The 30% margin leaves room for the
# detailed router's wires, which run longer than the global routes.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source $::env(FLUTING_FLOW)/corner_slack.tcl
