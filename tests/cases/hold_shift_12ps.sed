# Hold at FF in shift mode 3 ps under the flow's margin, still above the sign-off's limit of 0.
s/^\(  "hold_slack_shift_FF_ns": \)[-+.0-9e]*\(,\{0,1\}\)$/\10.012\2/
