# The free-running tree's hub buffer left unplaced.
/^ *- clock_hub_free /s/+ \(FIXED\|PLACED\) ( -\{0,1\}[0-9]* -\{0,1\}[0-9]* ) [A-Z]*/+ UNPLACED/
