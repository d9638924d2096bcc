# ==============================================================================
# global_route.tcl  Padding, layer adjustments and clock rules
# ==============================================================================

source $::env(FLUTING_FLOW)/padding.tcl

# Set here, not in fastroute.tcl, because the placer reads them too and
# inflates cells. Lower layers lose more to pin access. With 0.45 and 0.35
# on met1 and met2 the overflow around the table islands was twice as high.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Repair at this step can stop with GRT-0183 (heap underflow) on a clock
# net that keeps the tree's non-default rule, so clock nets take defaults
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
