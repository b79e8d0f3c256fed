# The transmit gate's hub buffer moved to the upper left corner of the die, about 200 um from the
# trunk and 260 um from its gate, so that the gate's clock arrives after the enable has changed.
/^ *- clock_hub_transmit /s/( [0-9]* [0-9]* )/( 3000 216000 )/
