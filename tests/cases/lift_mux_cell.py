#!/usr/bin/env python3
"""Lifts the cell where bit 0 of banks 0 and 1 meets 20 um up, out of its band of the channel."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
args = parser.parse_args()

lines = open(args.def_file).read().split("\n")
scale = int(next(re.search(r"UNITS DISTANCE MICRONS (\d+)", line).group(1) for line in lines if "UNITS DISTANCE" in line))
banks = [line.split()[1] for line in lines if re.match(r"\s*- \S*u_bank0[.]u_macro fakeram7_256x256 ", line)]
if len(banks) != 1:
    raise SystemExit(f"lift_mux_cell: {len(banks)} banks 0 in {args.def_file}")
pin = f"( {banks[0]} rd_out[0] )"
nets = [line for line in lines if pin in line]
if len(nets) != 1:
    raise SystemExit(f"lift_mux_cell: {len(nets)} net lines hold {pin}")
cells = [name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", nets[0]) if name != banks[0]]
if len(cells) != 1:
    raise SystemExit(f"lift_mux_cell: rd_out[0] of bank 0 reaches {len(cells)} cells")
place = re.compile(r"^(\s*- " + re.escape(cells[0]) + r" \S+ \+ PLACED \( -?\d+ )(-?\d+)( \).*)$")
for index, line in enumerate(lines):
    found = place.match(line)
    if found:
        lifted = int(found.group(2)) + 20 * scale
        lines[index] = found.group(1) + str(lifted) + found.group(3)
        print(f"lifted {cells[0]} from y = {int(found.group(2)) / scale:.3f} to {lifted / scale:.3f} um")
        break
else:
    raise SystemExit(f"lift_mux_cell: {cells[0]} is not placed")
open(args.output, "w").write("\n".join(lines))
