# The first RVT inverter of the components left unplaced.
0,/^ *- [^ ]* INVx1_ASAP7_75t_R + PLACED/s/\(^ *- [^ ]* INVx1_ASAP7_75t_R\) + PLACED ( [-0-9]* [-0-9]* ) [A-Z]* ;/\1 + UNPLACED ;/
