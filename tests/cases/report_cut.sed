# The report cut off after its first line.
1!d
