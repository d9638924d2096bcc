# ==============================================================================
# post_floorplan.tcl  Scan cells and macro placement after the outline
# ==============================================================================

source $::env(FLUTING_FLOW)/scan.tcl
source $::env(FLUTING_FLOW)/macros.tcl
source $::env(FLUTING_FLOW)/check_macros.tcl
