# ==============================================================================
# fastroute.tcl  Routing layers
# ==============================================================================

# Signals and clocks stay on met1 to met4, and met5 carries the grid. With
# clocks held to met3 and met4 the tree's 1,700 nets overflowed those layers
# by 1,024 (record route-47753db).
set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -signal met1-met4
set_routing_layers -clock met1-met4
