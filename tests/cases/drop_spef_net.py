#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("output")
args = parser.parse_args()

lines = open(args.spef).read().split("\n")

# The first net that drives a cell input or an output port loses its parasitics.
start = None
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = index
        loaded = False
    elif start is not None and re.match(r"^\*(I \S+ I|P \S+ O)\b", line):
        loaded = True
    elif start is not None and line.startswith("*END"):
        if loaded:
            break
        start = None
else:
    raise SystemExit("drop_spef_net: no loaded net in " + args.spef)

print("dropped", lines[start])
with open(args.output, "w") as output:
    output.write("\n".join(lines[:start] + lines[index + 1:]))
