# ==============================================================================
# global_route.tcl  Layer adjustments before global routing
# ==============================================================================

source $::env(FLUTING_FLOW)/padding.tcl

# Set here, not in fastroute.tcl, because the placer reads them too and
# inflates cells. Lower layers lose more to pin access.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
