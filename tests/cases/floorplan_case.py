#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=("halo",))
parser.add_argument("def_file", help="placed DEF, one line a component")
parser.add_argument("output")
args = parser.parse_args()

lines = open(args.def_file).read().split("\n")
scale = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
die_line = next(index for index, line in enumerate(lines) if line.startswith("DIEAREA"))
corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[die_line])]
if len(corners) != 6:
    raise SystemExit(f"floorplan_case: the die has {len(corners)} corners, not the six of an L")
xs = sorted({x for x, _ in corners})
ys = sorted({y for _, y in corners})
PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def dbu(microns):
    return round(microns * scale)


def component(name):
    found = [index for index, line in enumerate(lines) if line.startswith(f"    - {name} ")]
    if len(found) != 1:
        raise SystemExit(f"floorplan_case: {len(found)} components named {name}")
    return found[0]


def place_of(name):
    found = PLACE.search(lines[component(name)])
    if not found:
        raise SystemExit(f"floorplan_case: {name} is not placed")
    return int(found.group(2)), int(found.group(3)), found.group(4)


def move(name, dx=0.0, dy=0.0, orientation=None):
    index = component(name)
    x, y, old = place_of(name)
    status = PLACE.search(lines[index]).group(1)
    placed = f"+ {status} ( {x + dbu(dx)} {y + dbu(dy)} ) {orientation or old}"
    lines[index] = PLACE.sub(lambda _: placed, lines[index])
    print(f"{name}: ({x / scale:.3f}, {y / scale:.3f}) {old} to ({(x + dbu(dx)) / scale:.3f}, {(y + dbu(dy)) / scale:.3f}) "
          f"{orientation or old}")


READ_FILE = "u_read_buffer.u_ram.u_macro_{}"

# INSTANCES
# The standard cell nearest to the left edge of the lower read buffer macro, in its lowest 10 um, moved
# to start 1 um from that edge.
if args.case == "halo":
    macro = READ_FILE.format("low")
    left, bottom, _ = place_of(macro)
    nearest = None
    for line in lines:
        found = PLACE.search(line)
        if found and line.startswith("    - ") and not re.search(r" fake\S+ ", line):
            x, y = int(found.group(2)), int(found.group(3))
            if bottom <= y < bottom + dbu(10) and x < left and (nearest is None or x > nearest[1]):
                nearest = (line.split()[1], x)
    if nearest is None:
        raise SystemExit(f"floorplan_case: no cell left of {macro}")
    move(nearest[0], (left - dbu(1) - nearest[1]) / scale)

open(args.output, "w").write("\n".join(lines))
