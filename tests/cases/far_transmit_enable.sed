# The transmit enable flop moved to the upper left corner of the die, about 260 um from its gate.
/^ *- u_clock_control[.]enable_transmit[$]_[A-Z0-9_]*_ /s/( [0-9]* [0-9]* )/( 3000 216000 )/
