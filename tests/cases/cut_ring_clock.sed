# The root buffer of the ring_clk tree taken off the port's net, which leaves ring_clk with no register.
s/^\(    - ring_clk ( PIN ring_clk )\) ( clkbuf_0_ring_clk A )\( + USE CLOCK\)$/\1\2/
