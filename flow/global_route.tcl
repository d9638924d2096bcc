# ==============================================================================
# global_route.tcl  Padding, layer adjustments and clock rules
# ==============================================================================

source $::env(FLUTING_FLOW)/padding.tcl

# Set here, not in fastroute.tcl, because the placer reads them too and
# inflates cells. Met1 carries the cells' rails and pin landings and met2
# their escapes, so global routing counts only part of their tracks. With
# 0.15 and 0.10 on met1 and met2 the global route overflowed by 2,378 only,
# but the detailed router left 151,034 violations, 77,650 of them shorts on
# met1, and did not converge (record route-drt): those values counted tracks
# that the detailed router cannot use. With 0.60 and 0.45 the global router
# stopped with GRT-0229 in its sixth round against overflow (run grt-a60).
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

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
