s/-hold 8 \[get_clocks ring_clk\]/-hold 8 [get_clocks ring_clock]/
