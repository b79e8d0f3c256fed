# The first ten of the 45 leaf buffers of the mac_clk tree replaced by the kit's hold buffer, so that
# their flops are clocked late while the rest of mac_clk is not.
/^ *- clkbuf_leaf_[0-9]_mac_clk /s/ BUF[0-9a-z]*_ASAP7_75t_[A-Z]* / HB1xp67_ASAP7_75t_R /
