#!/usr/bin/env python3
"""Writes the SPEF cut off four lines into its second net, as a full disk leaves a file."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("output")
args = parser.parse_args()

nets = 0
with open(args.spef) as spef, open(args.output, "w") as output:
    for number, line in enumerate(spef):
        if line.startswith("*D_NET"):
            nets += 1
            if nets == 2:
                cut = number + 4
        if nets == 2 and number == cut:
            break
        output.write(line)
if nets < 2:
    raise SystemExit("cut_spef: fewer than two nets in " + args.spef)
print(f"cut after line {cut} of {args.spef}")
