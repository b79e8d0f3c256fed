# The root buffer below the transmit gate replaced by a hold buffer, which the walk up the tree does
# not pass, so the transmit flops count as neither gated nor free while they keep their clock.
/^ *- clkbuf_0_clock_transmit /s/ BUF[0-9a-z]*_ASAP7_75t_\([A-Z]*\) / HB4xp67_ASAP7_75t_\1 /
