# The placed DEF without its rows.
/^ROW /d
