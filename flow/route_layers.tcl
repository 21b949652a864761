# ============================================================================
# route_layers.tcl : layers and capacity for global routing
# ============================================================================

source $::env(CELL_PADDING_TCL)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity is held back most on the lower layers, which the cell pins and
# rails crowd. These values are set here and not in the floorplan, since the
# placer would read them too and inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
