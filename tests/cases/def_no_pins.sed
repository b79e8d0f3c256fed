# The DEF with its pins section misnamed.
s/^\(END \)\{0,1\}PINS\b/\1PORTS/
