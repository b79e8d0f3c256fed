#!/usr/bin/env python3
"""Global-route overflow, read from laypnr's log of the flow's global route step.

laypnr prints a final congestion report (GRT-0096) after the first route, whose Total row ends with
the edges over the adjusted capacity, and GRT-9010 after any route that leaves edges over it: the
first route and each incremental route after a repair. No GRT-9010 line means no overflow. A log
without the report, or with a line of either kind that this script cannot read, fails the check.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
args = parser.parse_args()

try:
    text = open(args.log).read()
except OSError as error:
    print(f"MISS global route log readable ({error})")
    print("1 misses")
    sys.exit(1)

misses = 0
report = re.search(r"^\[INFO GRT-0096\] Final congestion report:\n(.*?)^\[INFO", text, re.M | re.S)
total = report and re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", report.group(1), re.M)
if not total:
    print("MISS final congestion report of the first route found and read")
    print("1 misses")
    sys.exit(1)
first = int(total.group(1))

over = []
for line in text.splitlines():
    if "GRT-9010" in line:
        found = re.match(r"^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", line)
        if not found:
            print(f"MISS GRT-9010 line read: {line}")
            misses += 1
            continue
        over.append((int(found.group(1)), int(found.group(2))))

last = over[-1] if over else (0, 0)
print(f"Global route overflow: {first} edges in the first route's report, "
      f"{len(over)} routes over the adjusted capacity, last {last[0]} edges by {last[1]} tracks")
ok = first == 0 and not over
print(f"{'PASS' if ok else 'MISS'} no gcell edge over the adjusted capacity in any route of the step")
misses += 0 if ok else 1
print(f"{misses} misses")
sys.exit(1 if misses else 0)
