#!/usr/bin/env python3
import argparse
import os
import re
import sys

import check_floorplan as floorplan

SLVT_LIMIT = 35.0
PLANNED_INSTANCES = 76502   # routed count of run 021 at MAC_FIFO_DEPTH 10, which replaced that of run 013
ESTIMATED_INSTANCES = 50000
INSTANCE_TOLERANCE = 10.0

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"(BUF|HB\d)")
TARGETS = ("utilization", "slvt", "instances")


class Figures(floorplan.Check):
    """Keeps the floorplan check's figures, so that its arithmetic is reused and its own items stay quiet."""

    def __init__(self):
        super().__init__()
        self.figures = {}
        self.failed = []

    def figure(self, name, value):
        self.figures[name] = value

    def expect(self, passed, text):
        if not passed:
            self.failed.append(text)


def standard_cells(design, masters):
    cells = []
    macros = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit(f"master {component['master']} of {name} is in no LEF")
        if master["class"] == "BLOCK":
            macros += 1
        else:
            cells.append(component["master"])
    return cells, macros


def utilization(check, design, masters):
    figures = Figures()
    try:
        shape = floorplan.outline(figures, design)
    except SystemExit:
        check.expect(False, f"outline read as an L ({'; '.join(figures.failed)})")
        return
    floorplan.utilization_and_keepouts(figures, design, masters, shape)
    # The area counts only placed instances of known masters, so the figure stands only without either.
    for item in ("every master in the LEF", "every instance placed"):
        failed = [text for text in figures.failed if text.startswith(item)]
        check.expect(not failed, failed[0] if failed else f"{item}, for the area")
    value = float(figures.figures["utilization on the L"].rstrip("%"))
    check.figure("core area of the L", f"{shape['core_area']:.0f} um2")
    check.figure("utilization on the L", f"{value:.1f}% (cells, taps and macros; fill and decap left out)")
    target, band = floorplan.UTILIZATION_TARGET, floorplan.UTILIZATION_BAND
    check.expect(abs(value - target) <= band, f"utilization on the L within {target} +- {band}%")


def slvt(check, design, masters):
    cells, _ = standard_cells(design, masters)
    logic = [master for master in cells if not PHYSICAL.match(master)]
    share = 100 * sum(master.endswith("_SL") for master in logic) / len(logic) if logic else 100.0
    check.figure("SLVT share", f"{sum(master.endswith('_SL') for master in logic)} of {len(logic)} cells, {share:.1f}%"
                 " (taps, fill and decap left out)")
    check.expect(bool(logic) and share <= SLVT_LIMIT, f"SLVT share at most {SLVT_LIMIT}%")


def instances(check, design, masters):
    cells, macros = standard_cells(design, masters)
    physical = sum(bool(PHYSICAL.match(master)) for master in cells)
    buffers = sum(bool(BUFFER.match(master)) for master in cells)
    counted = len(cells) - physical - buffers
    check.figure("placed instances", f"{counted} standard cells, buffers, taps and fill left out")
    check.figure("left out", f"{buffers} buffers, {physical} taps, fill and decap, {macros} macros")
    check.figure("with buffers", len(cells) - physical)
    low = PLANNED_INSTANCES * (1 - INSTANCE_TOLERANCE / 100)
    high = PLANNED_INSTANCES * (1 + INSTANCE_TOLERANCE / 100)
    check.figure("against the plan", f"{100 * (counted / PLANNED_INSTANCES - 1):+.1f}% of {PLANNED_INSTANCES}")
    check.figure("against the first estimate", f"{100 * (counted / ESTIMATED_INSTANCES - 1):+.1f}% of {ESTIMATED_INSTANCES}")
    check.expect(low <= counted <= high, f"placed instances within {INSTANCE_TOLERANCE:.0f}% of {PLANNED_INSTANCES}")


def read_masters(lefs=None):
    if lefs is None:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
        lefs += [os.path.join(platform, macro + ".lef") for macro in ("fakeram_256x128", "fakeram7_256x256", "fakeregfile_128x64")]
    for lef in lefs:
        if not os.path.exists(lef):
            raise SystemExit(f"missing LEF {lef}")
    return floorplan.read_lef_pins(lefs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--target", action="append", choices=TARGETS)
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()
    masters = read_masters(arguments.lef)
    design = floorplan.read_def(arguments.def_file)
    check = floorplan.Check()
    print(f"Target check of {arguments.def_file}")
    for target in arguments.target or TARGETS:
        {"utilization": utilization, "slvt": slvt, "instances": instances}[target](check, design, masters)
    print(f"{check.misses} misses")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
