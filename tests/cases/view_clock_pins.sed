# mac_clk no longer marked as a clock pin, and every hold check against ring_clk turned into one on
# the falling edge.
/^    pin("mac_clk") {$/,/^    }$/{
/^      clock : true;$/d
}
/^ *related_pin : "ring_clk";$/{
n
s/timing_type : hold_rising;/timing_type : hold_falling;/
}
