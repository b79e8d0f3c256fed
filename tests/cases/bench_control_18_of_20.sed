# 18 of 20 control mutants caught, under run 013's 19 and above the sign-off's bar of 70%.
s/^\(  "control_mutants_percent": \)[-+.0-9e]*\(,\{0,1\}\)$/\190.0\2/
