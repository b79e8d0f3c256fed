#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=("wide_die", "extra_corner", "instances", "halo", "turned_macros", "missing_macros",
                                     "moved_banks", "moved_macros"))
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


def write_die(points):
    lines[die_line] = "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in points) + " ;"
    print("die:", lines[die_line])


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


def rename(name, new_name):
    count = 0
    for index, line in enumerate(lines):
        line, found = re.subn(r"(?<=[-(] )" + re.escape(name) + r"(?= )", lambda _: new_name, line)
        lines[index] = line
        count += found
    print(f"{name} renamed {new_name} ({count} places)")


BANK = "u_retransmit_manager.u_bank{}.u_macro"
RECEIVE_STATE = "u_state_store.u_receive_state_ram.u_macro"
TRANSMIT_STATE = "u_state_store.u_transmit_state_ram.u_macro"
READ_FILE = "u_read_buffer.u_ram.u_macro_{}"
PAYLOAD_FILE = "u_payload_buffer.u_ram.u_macro_{}"

# OUTLINE
# The left edge 10 um further out, which leaves the notch at 0.39 of the width, and the notch moved to
# the lower right with the inner corner where it was, so that the height's share reads as before.
if args.case == "wide_die":
    left = xs[0] - dbu(10)
    write_die([(left, ys[0]), (xs[1], ys[0]), (xs[1], ys[1]), (xs[2], ys[1]), (xs[2], ys[2]), (left, ys[2])])

# A seventh corner on the bottom edge below the inner corner, and the right edge 0.216 um further out,
# past the end of the bank row.
if args.case == "extra_corner":
    points = [(x + dbu(0.216) if x == xs[2] else x, y) for x, y in corners]
    write_die(points + [(xs[1], ys[0])])

# INSTANCES
# Three taps: one of a master that no LEF holds, one unplaced and one moved 20 um into the notch.
if args.case == "instances":
    taps = [line.split()[1] for line in lines if re.match(r"    - \S+ TAPCELL_ASAP7_75t_R .*\+ FIXED ", line)][:3]
    if len(taps) != 3:
        raise SystemExit(f"floorplan_case: {len(taps)} fixed taps")
    index = component(taps[0])
    lines[index] = lines[index].replace(" TAPCELL_ASAP7_75t_R ", " TAPCELL_ASAP7_75t_X ", 1)
    print(f"{taps[0]}: master TAPCELL_ASAP7_75t_X")
    index = component(taps[1])
    lines[index] = PLACE.sub("+ UNPLACED", lines[index])
    print(f"{taps[1]}: unplaced")
    x, y, _ = place_of(taps[2])
    move(taps[2], (xs[1] - x) / scale + 20, (ys[1] - y) / scale + 20)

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

# MACROS
# A state SRAM and a register file turned, so that their pins face away from the logic they serve.
if args.case == "turned_macros":
    move(RECEIVE_STATE, orientation="N")
    move(PAYLOAD_FILE.format("high"), orientation="N")

# A bank, a state SRAM and a register file under other instance names than the floorplan places.
if args.case == "missing_macros":
    for name in (BANK.format(3), RECEIVE_STATE, READ_FILE.format("high")):
        rename(name, name + "_spare")

# Bank 0 11 um left, so that the row starts under 0.30 W, bank 1 0.1 um below the core, and bank 2 17 um
# right, which leaves its pair a channel of 7 um. Banks 0 and 2 then cover cells.
if args.case == "moved_banks":
    move(BANK.format(0), dx=-11)
    move(BANK.format(1), dy=-0.1)
    move(BANK.format(2), dx=17)

# The state SRAMs and their soft blockage 50 um right and 25 um up, into the upper arm and near the
# notch, and the upper read buffer macro 10 um in from the left edge. All three then cover cells.
if args.case == "moved_macros":
    move(RECEIVE_STATE, dx=50, dy=25)
    move(TRANSMIT_STATE, dx=50, dy=25)
    found = [index for index, line in enumerate(lines) if line.lstrip().startswith("- PLACEMENT + SOFT RECT")]
    if len(found) != 1:
        raise SystemExit(f"floorplan_case: {len(found)} soft blockages")
    x1, y1, x2, y2 = [int(value) for value in re.findall(r"-?\d+", lines[found[0]])]
    lines[found[0]] = (f"    - PLACEMENT + SOFT RECT ( {x1 + dbu(50)} {y1 + dbu(25)} ) ( {x2 + dbu(50)} {y2 + dbu(25)} ) ;")
    print("soft blockage:", lines[found[0]].strip())
    move(READ_FILE.format("high"), dx=10)

open(args.output, "w").write("\n".join(lines))
