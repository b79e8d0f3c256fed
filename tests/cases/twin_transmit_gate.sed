# The receive gate renamed as a second transmit gate, so that the gates by region number three.
s/u_clock_control[.]u_gate_receive[.]u_cell/u_clock_control.u_gate_transmit_twin.u_cell/g
