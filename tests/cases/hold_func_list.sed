# Hold at FF in func mode given as a list.
s/^\(  "hold_slack_func_FF_ns": \)[-+.0-9e]*\(,\{0,1\}\)$/\1[0.020]\2/
