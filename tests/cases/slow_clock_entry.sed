# The trunk's entry buffer replaced by the weakest RVT hold buffer, which delays every core_clk leaf
# alike, so that insertion alone goes over its limit.
/^ *- clock_entry /s/ BUF[0-9a-z]*_ASAP7_75t_[A-Z]* / HB1xp67_ASAP7_75t_R /
