#!/usr/bin/env python3
"""Writes the timing view without its clock to output arcs, so that no output of the view is timed."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("lib")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.lib).read()
kept = []
position = 0
removed = 0
for start in re.finditer(r"^ *timing\(\) \{\n", text, re.M):
    if start.start() < position:
        continue
    depth = 0
    for index in range(start.end() - 2, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    end = text.index("\n", index) + 1
    if re.search(r"timing_type : (rising_edge|falling_edge);", text[start.start():end]):
        kept.append(text[position:start.start()])
        position = end
        removed += 1
kept.append(text[position:])
if not removed:
    raise SystemExit("view_without_output_arcs: no clock to output arc in " + args.lib)
open(args.output, "w").write("".join(kept))
print(f"{removed} clock to output arcs left out")
