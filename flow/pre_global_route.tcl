# GLOBAL ROUTING LAYERS
# Clock nets that reach no register or SRAM clock pin, the trunk and the upper levels of each
# tree, route on M6 and M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# M6 is the only horizontal layer over the macros below M8, and the bank mux's wires between the two
# bank channels cross over the banks on it. M6 has no cell pins, so the detailed router needs less
# of it in reserve than the platform's 25% on every layer: 15% is kept on M6.
set_global_routing_layer_adjustment M6 0.15
