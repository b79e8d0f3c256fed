# The transmit gate's SE pin taken off the scan_en tree.
s/ ( u_clock_control[.]u_gate_transmit[.]u_cell SE )//
