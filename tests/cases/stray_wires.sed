# A VDD stripe on M9 in the notch, a wire of mac_tx_data[0] on M5 from the notch's bottom edge into the
# notch, and a wire of axi_awaddr[0] on M8 near the left edge.
/^    - VDD ( PIN VDD ) /{
n
a\
      NEW M9 1600 + SHAPE STRIPE ( 220000 140000 ) ( 220000 215000 )
}
/^    - mac_tx_data\[0\] ( PIN /s/ + USE SIGNAL ;$/ + ROUTED M5 ( 200000 133000 ) ( 200000 150000 ) + USE SIGNAL ;/
/^    - axi_awaddr\[0\] ( PIN /s/ + USE SIGNAL ;$/ + ROUTED M8 ( 1000 100000 ) ( 20000 100000 ) + USE SIGNAL ;/
