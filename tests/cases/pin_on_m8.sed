# The pin shape of an AXI output on M8, above the top routing layer.
/^ *- axi_awaddr\[0\] + NET /,/;$/s/+ LAYER M4 /+ LAYER M8 /
