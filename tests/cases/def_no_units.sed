# The DEF without its units.
/^UNITS DISTANCE MICRONS /d
