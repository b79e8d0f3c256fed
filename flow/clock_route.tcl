# Clock nets that reach no register or SRAM clock pin, the trunk and the upper levels of each
# tree, route on M6 and M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
