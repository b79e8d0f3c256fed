#!/usr/bin/env python3
import argparse
import re

SCAN_ENABLE_FANOUT = 64

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=("break", "clock", "synchronizer", "fanout"))
parser.add_argument("def_file", help="placed DEF, one line a net")
parser.add_argument("order", help="the flow's scan chain order report")
parser.add_argument("output")
args = parser.parse_args()

lines = open(args.def_file).read().split("\n")
first = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
last = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
nets = range(first + 1, last)

chains = {}
for row in open(args.order).read().split("\n")[1:]:
    if row:
        chain, _, instance = row.split("\t")
        chains.setdefault(int(chain), []).append(instance)


def middle(chain):
    flops = chains.get(chain, [])
    if len(flops) < 3:
        raise SystemExit(f"scan_chain_case: chain {chain} has {len(flops)} flops in {args.order}")
    return flops[len(flops) // 2]


def net_of(instance, pin):
    token = f" ( {instance} {pin} )"
    found = [index for index in nets if token in lines[index]]
    if len(found) != 1:
        raise SystemExit(f"scan_chain_case: {len(found)} nets hold{token}")
    return found[0]


def take(instance, pin):
    index = net_of(instance, pin)
    lines[index] = lines[index].replace(f" ( {instance} {pin} )", "", 1)


def add(index, instance, pin):
    head, plus, tail = lines[index].partition(" + ")
    if not plus:
        head, plus, tail = lines[index].rpartition(" ;")
    lines[index] = f"{head} ( {instance} {pin} ){plus}{tail}"


# SCAN CHAINS
# The middle flop of a chain, so that the chain's ends stay as the report gives them.
if args.case == "break":
    flop = middle(3)
    take(flop, "SI")
    print(f"chain 3 broken: SI of {flop}, flop {chains[3].index(flop)} of {len(chains[3])}, taken off its net")

if args.case == "clock":
    flop = middle(5)
    take(flop, "CLK")
    add(net_of(middle(0), "CLK"), flop, "CLK")
    print(f"{flop} of chain 5 clocked from the core_clk net of {middle(0)}")

if args.case == "synchronizer":
    flop = middle(7)
    renamed = flop.replace("$", ".stage1$", 1) if "$" in flop else flop + ".stage1"
    count = 0
    for index, line in enumerate(lines):
        line, found = re.subn(r"(?<=[-(] )" + re.escape(flop) + r"(?= )", lambda match: renamed, line)
        lines[index] = line
        count += found
    if count < 3:
        raise SystemExit(f"scan_chain_case: {flop} found {count} times")
    print(f"{flop} of chain 7 renamed {renamed} ({count} places)")

# SCAN ENABLE
# SE pins taken off the buffer tree onto the port's own net, which is left one pin over the limit.
if args.case == "fanout":
    port = [index for index in nets if lines[index].lstrip().startswith("- scan_en ( PIN scan_en )")]
    if len(port) != 1:
        raise SystemExit(f"scan_chain_case: {len(port)} nets of the scan_en port")

    def loads():
        return len(re.findall(r"\( (?!PIN )\S+ \S+ \)", lines[port[0]]))

    pins = [instance for index in nets if index != port[0] for instance in re.findall(r"\( (\S+) SE \)", lines[index])]
    moved = pins[:SCAN_ENABLE_FANOUT + 1 - loads()]
    for instance in moved:
        take(instance, "SE")
        add(port[0], instance, "SE")
    print(f"{len(moved)} SE pins moved onto the scan_en port's net, which now drives {loads()} pins")

open(args.output, "w").write("\n".join(lines))
