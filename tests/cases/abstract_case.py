#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=("class", "size", "pin_count", "notch_pin", "open_layer", "blocked_pin", "swapped_pins",
                                     "high_pin", "supply_m8"), nargs="+")
parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the notch")
parser.add_argument("--lef", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.def_file) as def_file:
    for line in def_file:
        if line.startswith("DIEAREA"):
            corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
xs = sorted({x / scale for x, _ in corners})
ys = sorted({y / scale for _, y in corners})
if len(corners) != 6 or len(xs) != 3 or len(ys) != 3:
    raise SystemExit(f"abstract_case: the die is not an L of six corners: {corners}")
notch_x, notch_y = xs[1], ys[1]

lines = open(args.lef).read().split("\n")


def pin_block(name):
    start = lines.index(f"  PIN {name}")
    return start, lines.index(f"  END {name}", start)


def pin_shape(name):
    start, end = pin_block(name)
    layers = [index for index in range(start, end) if lines[index].strip().startswith("LAYER ")]
    rects = [index for index in range(start, end) if lines[index].strip().startswith("RECT ")]
    if len(layers) != 1 or len(rects) != 1:
        raise SystemExit(f"abstract_case: pin {name} has {len(layers)} layers and {len(rects)} rectangles")
    return layers[0], rects[0]


def obstruction_layer(layer):
    start = lines.index("  OBS")
    return next(index for index in range(start, len(lines)) if lines[index].strip() == f"LAYER {layer} ;")


for case in args.case:
    # HEADER
    if case == "class":
        index = lines.index("  CLASS BLOCK ;")
        lines[index] = "  CLASS BLOCK BLACKBOX ;"
        print("class: BLOCK BLACKBOX")
    if case == "size":
        index = next(index for index, line in enumerate(lines) if line.startswith("  SIZE "))
        lines[index] = f"  SIZE {xs[2]:.3f} BY {ys[2] + 2.16:.3f} ;"
        print("size:", lines[index].strip())

    # PINS
    # scan_in[0] left out, a bottom edge pin with no opening in the notch
    if case == "pin_count":
        start, end = pin_block("scan_in[0]")
        del lines[start:end + 1]
        print("pin scan_in[0] left out")
    # A VDD shape on M9 in the middle of the notch
    if case == "notch_pin":
        start, end = pin_block("VDD")
        layer = next(index for index in range(start, end) if lines[index].strip() == "LAYER M9 ;")
        x = (notch_x + xs[2]) / 2
        lines.insert(layer + 1, f"        RECT  {x - 0.8:.3f} {notch_y + 2:.3f} {x + 0.8:.3f} {ys[2] - 2:.3f} ;")
        print("VDD in the notch:", lines[layer + 1].strip())
    # The shapes of axi_araddr[0] on the left edge and test_mode on the bottom edge swapped
    if case == "swapped_pins":
        first = pin_shape("axi_araddr[0]")
        second = pin_shape("test_mode")
        for a, b in zip(first, second):
            lines[a], lines[b] = lines[b], lines[a]
        print("shapes of axi_araddr[0] and test_mode swapped")
    # test_mode's shape on M8 instead of M5
    if case == "high_pin":
        layer, _ = pin_shape("test_mode")
        lines[layer] = lines[layer].replace("LAYER M5 ;", "LAYER M8 ;")
        print("test_mode on M8")
    # Every VSS shape on M8 instead of M9
    if case == "supply_m8":
        start, end = pin_block("VSS")
        for index in range(start, end):
            lines[index] = lines[index].replace("LAYER M9 ;", "LAYER M8 ;")
        print("VSS on M8")

    # OBSTRUCTIONS
    # Every M2 obstruction left out, which opens the whole L on M2
    if case == "open_layer":
        start = obstruction_layer("M2")
        end = next(index for index in range(start + 1, len(lines)) if not lines[index].strip().startswith("RECT "))
        del lines[start + 1:end]
        print(f"{end - start - 1} M2 obstructions left out")
    # The gap on M4 between the pin of mac_rx_data[0] and the notch's left edge closed
    if case == "blocked_pin":
        _, rect = pin_shape("mac_rx_data[0]")
        left, bottom, right, top = [float(value) for value in lines[rect].split()[1:5]]
        layer = obstruction_layer("M4")
        lines.insert(layer + 1, f"     RECT {right:.3f} {bottom:.3f} {notch_x:.3f} {top:.3f} ;")
        print("added on M4:", lines[layer + 1].strip())

open(args.output, "w").write("\n".join(lines))
