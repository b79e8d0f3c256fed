# The transmit gate's enable pin taken off its net, so that no flop drives it.
s/ ( u_clock_control[.]u_gate_transmit[.]u_cell ENA )//
