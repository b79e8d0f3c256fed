# The die outline drawn as the L's bounding rectangle.
s/^DIEAREA ( 0 0 ) ( 0 \([0-9]*\) ) ( [0-9]* [0-9]* ) ( [0-9]* [0-9]* ) ( \([0-9]*\) [0-9]* ) ( [0-9]* 0 ) ;$/DIEAREA ( 0 0 ) ( \2 \1 ) ;/
