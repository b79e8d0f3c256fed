# A hold check of ring_in_valid against fab_clk added to the view, 500 ps looser than its own, so that
# the port reaches another clock and its worst slacks stay as they were.
/^    pin("ring_in_valid") {$/,/^      timing() {$/{
/^      timing() {$/i\
      timing() {\
        related_pin : "fab_clk";\
        timing_type : hold_rising;\
        rise_constraint(scalar) {\
          values("-500");\
        }\
        fall_constraint(scalar) {\
          values("-500");\
        }\
      }
}
