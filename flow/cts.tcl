# ==============================================================================
# cts.tcl  Constraints and timing repair after the clock tree
# ==============================================================================

# Port budgets count from the mean clock arrival, which exists only now.
# SDC_FILE is unset at this step, so the original is read by its own name.
set ::clock_tree_built 1
source $::env(FLUTING_SDC)
source $::env(FLUTING_FLOW)/clock_balance.tcl
estimate_parasitics -placement

# Setup and hold at both corners, with HOLD_SLACK_MARGIN
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLUTING_FLOW)/corner_slack.tcl
