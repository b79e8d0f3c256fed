#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--register", required=True, help="start of the register names to aim at")
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
cells = list(re.finditer(r"^ (\w+) (\\\S+|\S+) +\((.*?)\);", text, re.M | re.S))


def pins(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}


# Data inputs of the registers aimed at
data_nets = {}
for cell in cells:
    master, name, body = cell.groups()
    if re.match(r"S?DFF|SDFH", master) and name.lstrip("\\").startswith(args.register):
        net = pins(body).get("D")
        if net:
            data_nets[net] = name.lstrip("\\")

for cell in cells:
    master, name, body = cell.groups()
    if master.startswith("AND2x") and pins(body).get("Y") in data_nets:
        swapped = master.replace("AND2", "OR2", 1)
        start = cell.start(1)
        text = text[:start] + swapped + text[start + len(master):]
        open(args.output, "w").write(text)
        print(f"{name} ({master} to {swapped}) drives D of {data_nets[pins(body)['Y']]}")
        sys.exit(0)

sys.exit(f"no AND2 drives the D pin of a register named {args.register}*")
