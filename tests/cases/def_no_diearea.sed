# The DEF without its die outline.
/^DIEAREA /d
