# The control mutant figure given as a flag.
s/^\(  "control_mutants_percent": \)[-+.0-9e]*\(,\{0,1\}\)$/\1true\2/
