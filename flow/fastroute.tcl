# ==============================================================================
# fastroute.tcl  Routing layers and global-route capacity
# ==============================================================================

# Signals and clocks stay on met1 to met4, because met5 carries only the grid
# and the keep-out allows nothing below it.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
