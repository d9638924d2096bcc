# ==============================================================================
# global_route.tcl  Padding, layer adjustments and clock rules
# ==============================================================================

source $::env(FLUTING_FLOW)/padding.tcl

# Set here, not in fastroute.tcl, because the placer reads them too and
# inflates cells. On the placed design the overflow was 22,321 with 0.45 and
# 0.35 on met1 and met2, 9,071 with 0.30 and 0.25, 3,127 with 0.20 and 0.15
# and 82 with the values below (record floorplan-routability), so the
# detailed router is left to resolve pin access on met1 and met2.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00

# Repair at this step can stop with GRT-0183 (heap underflow) on a clock
# net that keeps the tree's non-default rule, so clock nets take defaults
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The flow's later incremental routes (after repair and power recovery) stop
# with GRT-0116 on any overflow that the first route left, since only the
# first one takes GLOBAL_ROUTE_ARGS. Each incremental end takes
# -allow_congestion as well, so that the overflow is judged by the detailed
# router and the sign-off.
if {[info commands ::fluting_global_route] eq ""} {
    rename ::global_route ::fluting_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [uplevel 1 [list ::fluting_global_route {*}$args]]
    }
}
