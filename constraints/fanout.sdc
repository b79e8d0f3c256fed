# FANOUT
# Liberty sets no fanout limit, so the sign-off holds every net to 64 loads, the bound of the scan
# enable tree. Synthesis and the layout do not read this file. Given to synthesis, the limit cost
# 420 cells and a netlist whose global route overflowed, while the routed layout meets it unaided.
set_max_fanout 64 [current_design]
