# The report without its figure of hold at FF in shift mode.
/^  "hold_slack_shift_FF_ns": /d
