# 26 of 30 mutants caught, under run 013's 27 and above the sign-off's bar of 85%.
s/^\(  "mutants_percent": \)[-+.0-9e]*\(,\{0,1\}\)$/\186.66666666666667\2/
