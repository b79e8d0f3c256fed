# Every leaf buffer of the transmit tree replaced by the weakest RVT buffer, so that the transmit flops are clocked late.
/^ *- clkbuf_leaf_[0-9]*_clock_transmit /s/ BUF[0-9a-z]*_ASAP7_75t_[A-Z]* / BUFx2_ASAP7_75t_R /
