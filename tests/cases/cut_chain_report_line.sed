# The report line of chain 7 without its last field.
/^7\t/s/\t[0-9]*$//
