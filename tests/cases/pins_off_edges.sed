# One port moved off each of the four edges that hold them: an AXI output 60 um into the die, a
# receive input 16 um left of the notch, a transmit output 13 um under it and scan input 0 20 um up.
/^ *- axi_awaddr\[0\] + NET /,/;$/s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 60000 \1 )/
/^ *- mac_rx_data\[0\] + NET /,/;$/s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 150000 \1 )/
/^ *- mac_tx_data\[0\] + NET /,/;$/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 120000 )/
/^ *- scan_in\[0\] + NET /,/;$/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 20000 )/
