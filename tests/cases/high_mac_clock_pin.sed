# mac_clk moved up the notch's left edge to 200 um, past the lowest tenth next to the receive path.
/^ *- mac_clk + NET /,/;$/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 200000 )/
