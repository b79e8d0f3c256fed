# The transmit enable flop's clock pin taken off its leaf net, so that the enable path has no launch
# clock and the timer leaves it out.
s/ ( u_clock_control[.]enable_transmit[$]_[A-Z0-9_]*_ CLK )//
