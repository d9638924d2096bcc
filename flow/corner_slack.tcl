# ==============================================================================
# corner_slack.tcl  Setup and hold slack at each corner
# ==============================================================================

foreach corner $::env(CORNERS) {
    puts [format "Corner %-4s  setup worst %8.3f  tns %11.3f  hold worst %8.3f  tns %9.3f" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
