# The report without its branch coverage figure.
/^  "branches_percent": /d
