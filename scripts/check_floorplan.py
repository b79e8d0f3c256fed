#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 54.0
UTILIZATION_BAND = 4.0
ASPECT = 1.25
NOTCH_SHARE = 0.4
SHARE_TOLERANCE = 0.01
EDGE_TOLERANCE = 0.25
SCAN_ENABLE_FANOUT = 64
# The bank mux's first level stands in its pair's channel, in bands of 32 bits beside their read pins.
MUX_BAND_BITS = 32
READ_PIN_PITCH = 0.144
FREE_STRIP_DEPTH = 4.0    # soft keep-out under the state SRAMs, from the channel to the transmit SRAM's right edge
TOP_LAYER = "M7"

CHAIN_CLOCKS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "core_clk",
                5: "mac_clk", 6: "fab_clk", 7: "ring_clk"}
SYNCHRONIZER = re.compile(r"(^|[./])stage[12][\\\[\]0-9]*(\$|$)")

# DEF orientations: N is R0 and FS is MX (pins on the left edge for these macros), FN is MY and S is
# R180 (pins on the right edge)
FACING_RIGHT = ("FN", "S")
FACING_LEFT = ("N", "FS")


class Check:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value):
        print(f"  {name}: {value}")

    def expect(self, passed, text):
        print(f"{'PASS' if passed else 'MISS'} {text}")
        if not passed:
            self.misses += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def read_lef_pins(paths):
    """Master size and pin directions from LEF."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}, "size": (0.0, 0.0), "class": ""}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    """The parts of a DEF that the checks need."""
    # escaped characters in names are compared without their backslashes
    text = open(path).read().replace("\\", "")
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise SystemExit(f"{path}: no DIEAREA")
    design["die"] = [(int(x) / scale, int(y) / scale)
                     for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
                      for x, y, count, step in re.findall(
                          r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not found:
            raise SystemExit(f"{path}: no {name} section")
        return [entry.strip() for entry in found.group(1).split(";") if entry.strip().startswith("-")]

    design["components"] = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][words[1]] = {
            "master": words[2],
            "place": (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4)) if placed else None,
        }
    design["pins"] = {}
    for entry in section("PINS"):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        pin = {"net": net.group(1) if net else None, "layer": None, "box": None}
        if layer and placed:
            x, y = int(placed.group(1)), int(placed.group(2))
            corners = [int(value) for value in layer.groups()[1:]]
            # only N-oriented pin shapes are written by the flow
            pin["layer"] = layer.group(1)
            pin["box"] = ((x + corners[0]) / scale, (y + corners[1]) / scale,
                          (x + corners[2]) / scale, (y + corners[3]) / scale)
        design["pins"][words[1]] = pin
    design["nets"] = {}
    design["net_layers"] = {}
    design["net_points"] = {}
    for entry in section("NETS"):
        name = entry.split()[1]
        head = entry.split("+", 1)[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
        points = []
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            x = y = None
            for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment):
                x = x if px == "*" else int(px) / scale
                y = y if py == "*" else int(py) / scale
                points.append((x, y))
        design["net_points"][name] = points
    design["soft_blockages"] = [tuple(int(value) / scale for value in box) for box in re.findall(
        r"^\s*- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["special_shapes"] = []
    if special:
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+(?:\+ SHAPE \S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+\s*(?:\S+\s*)?\)\s*)+)",
                                               special.group(1)):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            xs, ys = [], []
            for x, y in coordinates:
                xs.append(xs[-1] if x == "*" else int(x) / scale)
                ys.append(ys[-1] if y == "*" else int(y) / scale)
            half = int(width) / scale / 2
            design["special_shapes"].append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
    return design


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def outline(check, design):
    points = design["die"]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    check.expect(len(points) == 6 and len(xs) == 3 and len(ys) == 3, f"die is an L of six corners ({len(points)} given)")
    if len(xs) != 3 or len(ys) != 3:
        raise SystemExit(1)
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    notch_x, notch_y = xs[1], ys[1]
    # the notch is the upper right quarter that no corner covers
    check.expect((xs[2], ys[2]) not in points and (notch_x, notch_y) in points, "notch at the upper right")
    check.figure("die", f"{width:.3f} x {height:.3f} um, inner corner ({notch_x:.3f}, {notch_y:.3f})")
    aspect = width / height
    notch_width = (xs[2] - notch_x) / width
    notch_height = (ys[2] - notch_y) / height
    check.figure("aspect", f"{aspect:.4f}; notch {notch_width:.4f} W by {notch_height:.4f} H")
    check.expect(abs(aspect - ASPECT) <= ASPECT * SHARE_TOLERANCE, f"width is {ASPECT} times the height")
    check.expect(abs(notch_width - NOTCH_SHARE) <= SHARE_TOLERANCE and abs(notch_height - NOTCH_SHARE) <= SHARE_TOLERANCE,
                 f"notch takes {NOTCH_SHARE} of width and height")
    if not design["rows"]:
        check.expect(False, "rows found")
        raise SystemExit(1)
    margin_x = min(x for x, _, _ in design["rows"]) - xs[0]
    margin_y = min(y for _, y, _ in design["rows"]) - ys[0]
    core_area = (width - 2 * margin_x) * (height - 2 * margin_y) - (xs[2] - notch_x) * (ys[2] - notch_y)
    check.figure("core L", f"{core_area:.0f} um2 (margins {margin_x:.3f} and {margin_y:.3f} um)")
    return {"width": width, "height": height, "notch_x": notch_x, "notch_y": notch_y,
            "core_left": xs[0] + margin_x, "core_bottom": ys[0] + margin_y,
            "core_right": xs[2] - margin_x, "core_top": ys[2] - margin_y, "core_area": core_area}


def box_of(component, masters):
    x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def utilization_and_keepouts(check, design, masters, shape):
    cell_area = 0.0
    macro_area = 0.0
    unknown = []
    unplaced = []
    in_notch = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.append(f"{component['master']} of {name}")
            continue
        if component["place"] is None:
            unplaced.append(name)
            continue
        x1, y1, x2, y2 = box_of(component, masters)
        area = (x2 - x1) * (y2 - y1)
        if master["class"] == "BLOCK":
            macro_area += area
        elif not re.match(r"(FILLER|DECAP)", component["master"]):
            cell_area += area
        if x2 > shape["notch_x"] + 1e-3 and y2 > shape["notch_y"] + 1e-3:
            in_notch.append(name)
    utilization = 100 * (cell_area + macro_area) / shape["core_area"]
    check.figure("cells", f"{len(design['components'])} instances, {cell_area:.0f} um2 of cells and taps, {macro_area:.0f} um2 of macros")
    check.figure("utilization on the L", f"{utilization:.1f}%")
    check.expect(not unknown, f"every master in the LEF ({len(unknown)} not{': ' + unknown[0] if unknown else ''})")
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} not)")
    check.expect(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND,
                 f"utilization within {UTILIZATION_TARGET} +- {UTILIZATION_BAND}%")
    check.expect(not in_notch, f"no instance in the notch ({len(in_notch)} found{': ' + in_notch[0] if in_notch else ''})")
    in_notch = [s for s in design["special_shapes"] if s[3] > shape["notch_x"] + 1e-3 and s[4] > shape["notch_y"] + 1e-3]
    check.expect(not in_notch, f"no supply wire in the notch ({len(in_notch)} found)")
    routed = sum(1 for layers in design["net_layers"].values() if layers)
    check.figure("routed signal nets", routed)
    crossing = [net for net, points in design["net_points"].items()
                if any(x > shape["notch_x"] + 1e-3 and y > shape["notch_y"] + 1e-3 for x, y in points)]
    check.expect(not crossing, f"no signal wire in the notch ({len(crossing)} nets{': ' + crossing[0] if crossing else ''})")
    return macro_area


def pin_sides(check, design, shape):
    groups = [
        ("left edge", [r"axi_", r"fab_clk$", r"rst_fab_n$"], lambda b: b[0] <= EDGE_TOLERANCE),
        ("notch left edge", [r"mac_rx_", r"mac_clk$", r"rst_mac_n$"],
         lambda b: abs(b[2] - shape["notch_x"]) <= EDGE_TOLERANCE and b[1] >= shape["notch_y"]),
        ("notch bottom edge", [r"mac_tx_"],
         lambda b: abs(b[3] - shape["notch_y"]) <= EDGE_TOLERANCE and b[0] >= shape["notch_x"]),
        ("bottom edge", [r"core_clk$", r"rst_core_n$", r"ring_clk$", r"rst_ring_n$", r"ring_in_", r"ring_out_",
                         r"test_mode$", r"scan_en$", r"scan_in", r"scan_out"], lambda b: b[1] <= EDGE_TOLERANCE),
    ]
    grouped = set()
    for edge, patterns, on_edge in groups:
        names = [name for name in design["pins"] if any(re.match(p, name) for p in patterns)]
        grouped.update(names)
        off = [name for name in names if design["pins"][name]["box"] is None or not on_edge(design["pins"][name]["box"])]
        check.figure(f"pins on the {edge}", f"{len(names) - len(off)} of {len(names)}")
        check.expect(names and not off, f"{edge} holds its ports{' (first off: ' + off[0] + ')' if off else ''}")
    stray = [name for name in design["pins"] if name not in grouped and not name.startswith(("VDD", "VSS"))]
    check.expect(not stray, f"every port in a group ({len(stray)} not)")
    reach = shape["notch_y"] + 0.1 * (shape["height"] - shape["notch_y"])
    near = all(design["pins"][name]["box"] and design["pins"][name]["box"][3] <= reach for name in ("mac_clk", "rst_mac_n"))
    check.expect(near, "mac_clk and rst_mac_n within the lowest tenth of the notch's left edge")
    high = [name for name, pin in design["pins"].items() if pin["layer"] and not name.startswith(("VDD", "VSS"))
            and layer_number(pin["layer"]) > layer_number(TOP_LAYER)]
    check.expect(not high, f"no signal pin above {TOP_LAYER} ({len(high)} found)")


def macros(check, design, masters, shape):
    def find(master, pattern):
        return sorted((name for name, c in design["components"].items()
                       if c["master"] == master and re.search(pattern, name) and c["place"]),
                      key=lambda name: design["components"][name]["place"][0])

    def report(names):
        for name in names:
            x1, y1, x2, y2 = box_of(design["components"][name], masters)
            check.figure(name, f"{design['components'][name]['place'][2]} ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f})")

    banks = find("fakeram7_256x256", r"u_bank[0-3][./\\]+u_macro$")
    report(banks)
    check.expect(len(banks) == 4, f"four retransmit banks ({len(banks)} found)")
    if len(banks) == 4:
        boxes = [box_of(design["components"][name], masters) for name in banks]
        orientations = [design["components"][name]["place"][2] for name in banks]
        check.expect(all(orientation in facing for orientation, facing
                         in zip(orientations, [FACING_RIGHT, FACING_LEFT, FACING_RIGHT, FACING_LEFT])),
                     f"banks face each other in pairs ({' '.join(orientations)})")
        # Macro placement puts the pins on the M4 tracks (0.048 um apart), which lifts a bank turned
        # upside down by up to one pitch.
        check.expect(all(-0.01 <= b[1] - shape["core_bottom"] <= 0.05 for b in boxes),
                     "banks flush with the bottom edge (within one M4 pitch)")
        check.expect(shape["core_right"] - boxes[3][2] <= 0.1, "bank row ends at the right edge")
        channels = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        check.figure("bank channels", " and ".join(f"{c:.2f} um" for c in channels))
        check.expect(min(channels) >= 8.0, "each bank pair has a channel of 8 um or more")
        bank_mux(check, design, masters, banks, boxes)
        start = boxes[0][0] / shape["width"]
        check.figure("bank row start", f"{boxes[0][0]:.3f} um, {start:.3f} W")
        check.expect(0.30 <= start <= 0.42, "bank row starts between 0.30 W and 0.42 W")
    receive = find("fakeram_256x128", r"u_receive_state_ram[./\\]+u_macro$")
    transmit = find("fakeram_256x128", r"u_transmit_state_ram[./\\]+u_macro$")
    report(receive + transmit)
    check.expect(len(receive) == 1 and len(transmit) == 1, "both state SRAMs found")
    if len(receive) == 1 and len(transmit) == 1:
        left = box_of(design["components"][receive[0]], masters)
        right = box_of(design["components"][transmit[0]], masters)
        check.expect(design["components"][receive[0]]["place"][2] in FACING_RIGHT
                     and design["components"][transmit[0]]["place"][2] in FACING_LEFT
                     and right[0] - left[2] >= 8.0, "state SRAMs face a shared channel of 8 um or more")
        check.expect(all(b[1] < shape["notch_y"] < b[3] for b in (left, right)), "state SRAMs span both arms")
        strip = (left[2], min(left[1], right[1]) - FREE_STRIP_DEPTH, right[2], min(left[1], right[1]))
        # the blockage is drawn from the macros' requested places, which the site grid moves by up to 54 nm
        covered = any(b[0] <= strip[0] + 0.1 and b[1] <= strip[1] + 0.1 and b[2] >= strip[2] - 0.1
                      and b[3] >= strip[3] - 0.1 for b in design["soft_blockages"])
        check.expect(covered, f"rows under the state SRAMs kept free at global placement "
                              f"({len(design['soft_blockages'])} soft blockages)")
        check.expect(right[2] < shape["notch_x"] - 20.0, "state SRAMs stand well left of the notch")
    files = find("fakeregfile_128x64", r"u_(payload|read)_buffer[./\\]+u_ram[./\\]+u_macro_(low|high)$")
    report(files)
    check.expect(len(files) == 4, f"four register file macros ({len(files)} found)")
    check.expect(all(design["components"][name]["place"][2] in FACING_RIGHT for name in files),
                 "register files face inward")
    check.expect(all(box_of(design["components"][name], masters)[0] - shape["core_left"] <= 15.0 for name in files),
                 "register files stand along the left edge")


def read_halo(settings, config):
    """The halo that the macro placement script sets around every macro, and where it was read."""
    script = settings.get("MACRO_PLACEMENT_TCL")
    if not script:
        return None, "not set"
    # $(GIBBON_FLOW) is the folder that holds the flow settings
    path = os.path.normpath(script.replace("$(GIBBON_FLOW)", os.path.dirname(os.path.abspath(config))))
    if not os.path.exists(path):
        return None, f"{path}: no such file"
    text = open(path).read()
    calls = re.findall(r"^\s*set_macro_halo\b.*-halo\s+(?:\[list\s+([^\]]*)\]|\{([^}]*)\})", text, re.M)
    if len(calls) != 1:
        return None, f"{path}: {len(calls)} set_macro_halo calls"
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.M))
    sides = set()
    for word in "".join(calls[0]).split():
        value = variables.get(word[1:], "") if word.startswith("$") else word
        try:
            sides.add(float(value))
        except ValueError:
            return None, f"{path}: halo {word} not a number"
    if len(sides) != 1:
        return None, f"{path}: halo sides {sorted(sides)} differ"
    return sides.pop(), os.path.relpath(path)


def macro_halos(check, design, masters, settings, config):
    halo, source = read_halo(settings, config)
    check.expect(halo is not None, f"macro halo read from MACRO_PLACEMENT_TCL ({source})")
    if halo is None:
        return
    macros = {}
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["place"] is None:
            continue
        if master["class"] == "BLOCK":
            macros[name] = box_of(component, masters)
        else:
            cells.append(name)
    check.figure("macro halo", f"{halo:g} um around each of {len(macros)} macros")
    inside = []
    for name in cells:
        x1, y1, x2, y2 = box_of(design["components"][name], masters)
        for macro, (left, bottom, right, top) in macros.items():
            if x1 < right + halo - 1e-3 and x2 > left - halo + 1e-3 and y1 < top + halo - 1e-3 and y2 > bottom - halo + 1e-3:
                inside.append(f"{name} by {macro}")
                break
    check.expect(macros and not inside, f"no standard cell within {halo:g} um of a macro "
                                        f"({len(inside)} found{': ' + inside[0] if inside else ''})")


def bank_mux(check, design, masters, banks, boxes):
    """Each read data bit of a bank pair meets in one cell, which stands in the pair's channel, in
    the band of 32 bits that holds the bit's read pins."""
    drivers, loads, pin_net = build_netlist(design, masters)
    placed = 0
    outside = []
    for pair in ((0, 1), (2, 3)):
        channel = (boxes[pair[0]][2], boxes[pair[1]][0])
        top = boxes[pair[0]][3]
        for bit in range(256):
            cells = set()
            for bank in pair:
                net = pin_net.get((banks[bank], f"rd_out[{bit}]"))
                cells |= {instance for instance, _ in loads.get(net, [])}
            if len(cells) != 1:
                outside.append(f"bits {bit} of banks {pair[0]} and {pair[1]} reach {len(cells)} cells")
                continue
            name = cells.pop()
            x1, y1, x2, y2 = box_of(design["components"][name], masters)
            band = bit // MUX_BAND_BITS
            band_top = top - band * MUX_BAND_BITS * READ_PIN_PITCH
            band_bottom = band_top - MUX_BAND_BITS * READ_PIN_PITCH
            if channel[0] <= x1 and x2 <= channel[1] and band_bottom - 1e-3 <= y1 and y2 <= band_top + 1e-3:
                placed += 1
            else:
                outside.append(f"{name} (bit {bit} of banks {pair[0]} and {pair[1]}) at ({x1:.3f}, {y1:.3f})")
    check.figure("bank mux", f"{placed} of 512 bits meet in their channel's band")
    check.expect(not outside, f"bank mux in its pair's channel beside its read pins ({len(outside)} bits outside"
                 f"{': ' + outside[0] if outside else ''})")


def build_netlist(design, masters):
    """Per net its driver and loads; per instance pin its net."""
    if "netlist" in design:
        return design["netlist"]
    drivers = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            component = design["components"].get(instance)
            if component is None:
                continue
            direction = masters.get(component["master"], {}).get("pins", {}).get(pin, "INPUT")
            pin_net[(instance, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    design["netlist"] = drivers, loads, pin_net
    return design["netlist"]


def is_buffer(master):
    return re.match(r"(BUF|HB\d|INV)", master) is not None


def chains(check, design, masters, path):
    if not os.path.exists(path):
        check.expect(False, f"chain report {path} exists")
        return
    rows = [line.rstrip("\n").split("\t") for line in open(path)][1:]
    report = {}
    for number, row in enumerate(rows, start=2):
        try:
            chain, clock, length, first, last, inversions = row
            report[int(chain)] = {"clock": clock, "length": int(length), "first": first.replace("\\", ""),
                                  "last": last.replace("\\", ""), "inversions": int(inversions)}
        except ValueError:
            check.expect(False, f"chain report line {number} read ({len(row)} fields: {' '.join(row)[:80]})")
    check.expect(sorted(report) == list(range(8)), f"eight chains in the report ({len(report)} found)")
    drivers, loads, pin_net = build_netlist(design, masters)
    port_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    net_ports = {}
    for name, port_net in port_nets.items():
        net_ports.setdefault(port_net, name)

    def clock_root(net):
        for _ in range(64):
            if net in net_ports:
                return net_ports[net]
            if net not in drivers:
                return None
            instance, _ = drivers[net]
            master = design["components"][instance]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((instance, "CLK"))
            elif is_buffer(master):
                net = pin_net.get((instance, "A"))
            else:
                return None
        return None

    roots = {}
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    stitched = set()
    for chain in range(8):
        port_net = port_nets.get(f"scan_in[{chain}]")
        net = port_net
        flops = []
        reached_out = False
        scan_out_net = port_nets.get(f"scan_out[{chain}]")
        while net is not None and len(flops) <= len(scan_flops):
            # the next SI pin, or the scan output, through buffers that repair may have put in
            frontier = [net]
            seen = set()
            found = []
            while frontier and not found:
                following = []
                for current in frontier:
                    if current in seen:
                        continue
                    seen.add(current)
                    if current == scan_out_net:
                        found.append(("PIN", current))
                    for instance, pin in loads.get(current, []):
                        if pin == "SI":
                            found.append((instance, pin))
                        elif pin == "A" and is_buffer(design["components"][instance]["master"]):
                            following.append(pin_net.get((instance, "Y")))
                frontier = [n for n in following if n]
            if len(found) != 1:
                break
            if found[0][0] == "PIN":
                reached_out = True
                break
            flops.append(found[0][0])
            net = pin_net.get((found[0][0], "QN"))
        clocks = {roots.setdefault(f, clock_root(pin_net.get((f, "CLK")))) for f in flops}
        expected = CHAIN_CLOCKS[chain]
        entry = report.get(chain, {})
        check.figure(f"chain {chain}", f"{len(flops)} flops, clocks {','.join(sorted(str(c) for c in clocks))}, "
                                       f"report {entry.get('length')} flops, {entry.get('inversions')} inversions")
        check.expect(reached_out and flops, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]")
        check.expect(clocks == {expected}, f"chain {chain} stays in {expected}")
        check.expect(entry.get("clock") == expected and entry.get("length") == len(flops)
                     and entry.get("inversions") == len(flops)
                     and flops and entry.get("first") == flops[0] and entry.get("last") == flops[-1],
                     f"chain {chain} matches its report line")
        check.expect(not any(SYNCHRONIZER.search(f) for f in flops), f"chain {chain} holds no synchronizer flop")
        stitched.update(flops)
    core = [report[c]["length"] for c in range(5) if c in report]
    check.expect(core and max(core) - min(core) <= 1, f"core_clk chains balanced ({core})")
    check.expect(stitched == scan_flops, f"every scan flop in a chain ({len(scan_flops - stitched)} left out)")

    # scan_en must reach every SE pin through buffers, no net driving more than SCAN_ENABLE_FANOUT pins
    net = port_nets.get("scan_en")
    frontier = [net]
    reached = 0
    widest = 0
    depth = 0
    seen = set()
    while frontier:
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            widest = max(widest, len(loads.get(current, [])))
            for instance, pin in loads.get(current, []):
                if pin == "SE":
                    reached += 1
                elif pin == "A" and is_buffer(design["components"][instance]["master"]):
                    following.append(pin_net.get((instance, "Y")))
        frontier = [n for n in following if n]
        depth += 1 if frontier else 0
    gates = sum(1 for c in design["components"].values() if c["master"].startswith(("SDFH", "ICG")))
    check.figure("scan_en tree", f"{reached} SE pins of {gates}, {depth} buffer levels, widest net {widest} pins")
    check.expect(reached == gates, "scan_en reaches every SE pin through buffers alone")
    check.expect(widest <= SCAN_ENABLE_FANOUT, f"no scan_en net drives more than {SCAN_ENABLE_FANOUT} pins")


def routing_layers(check, design, settings):
    check.figure("MAX_ROUTING_LAYER", settings.get("MAX_ROUTING_LAYER"))
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"MAX_ROUTING_LAYER is {TOP_LAYER}")
    high = [net for net, layers in design["net_layers"].items()
            if any(layer_number(layer) > layer_number(TOP_LAYER) for layer in layers)]
    check.expect(not high, f"no signal wire above {TOP_LAYER} ({len(high)} nets)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()
    lefs = arguments.lef
    if lefs is None:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
        lefs += [os.path.join(platform, macro + ".lef") for macro in ("fakeram_256x128", "fakeram7_256x256", "fakeregfile_128x64")]
    for lef in lefs:
        if not os.path.exists(lef):
            raise SystemExit(f"missing LEF {lef}")
    masters = read_lef_pins(lefs)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.config)
    check = Check()
    print(f"Floorplan check of {arguments.def_file}")
    shape = outline(check, design)
    utilization_and_keepouts(check, design, masters, shape)
    pin_sides(check, design, shape)
    macros(check, design, masters, shape)
    macro_halos(check, design, masters, settings, arguments.config)
    chains(check, design, masters, arguments.chains)
    routing_layers(check, design, settings)
    print(f"{check.misses} misses")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
