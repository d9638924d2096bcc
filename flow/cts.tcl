# ==============================================================================
# cts.tcl  Constraints and repair after the clock tree
# ==============================================================================

# The port budgets count from the mean clock arrival, which exists only now.
# The flow's own copy of the SDC is gone at this step, so the original is
# read again by its own name.
set ::clock_tree_built 1
source $::env(FLUTING_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
