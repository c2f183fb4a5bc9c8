# ======================================================================
# global_route_setup.tcl   Clock layers ahead of the global route
# ======================================================================

# The floorplan set the stock layer range. Clock nets above the leaves,
# the trunk among them, are held to the layers given here.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
