# The DEF with its components section misnamed.
s/^\(END \)\{0,1\}COMPONENTS\b/\1PARTS/
