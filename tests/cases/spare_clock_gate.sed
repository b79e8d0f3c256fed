# The receive gate renamed to a region that the design does not have.
s/u_clock_control[.]u_gate_receive[.]u_cell/u_clock_control.u_gate_spare.u_cell/g
