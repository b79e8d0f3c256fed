# The port mac_rx_ready renamed rx_ready, which matches no port group of the view check.
s/\([ (]\)mac_rx_ready\([ ,;)]\)/\1rx_ready\2/g
s/^    pin("mac_rx_ready") {$/    pin("rx_ready") {/
