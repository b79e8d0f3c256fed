# The flop behind ring_out_valid clocked from the fab_clk port in the routed netlist, so that a path
# from fab_clk reaches a ring_clk output. Setup and hold at that output move with it.
/\\u_ring_node[.]ring_out_valid[$]_DFF_P_ /s/[.]CLK([^)]*)/.CLK(fab_clk)/
