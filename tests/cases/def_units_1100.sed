# The same layout read at 1,100 database units a micron. The L shrinks by about a sixth and the cells, sized
# in the LEF, do not.
s/^UNITS DISTANCE MICRONS 1000 ;/UNITS DISTANCE MICRONS 1100 ;/
