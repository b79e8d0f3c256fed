# The DEF with its nets section misnamed.
s/^\(END \)\{0,1\}NETS\b/\1WIRES/
