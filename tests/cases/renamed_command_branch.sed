# The command branch of the trunk under another net name.
s/^\(    - clock_branch_command\) /\1_moved /
