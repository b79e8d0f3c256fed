# The transmit gate's output taken off its tree, so that no flop of the region is behind a gate.
s/ ( u_clock_control[.]u_gate_transmit[.]u_cell GCLK )//
