#!/usr/bin/env python3
"""Block outline from the first synthesis"""

import argparse
import math
import pathlib
import re
import sys

ROW = 0.27
SITE = 0.054
MARGIN = 1.08
STORE_HEIGHT = 46.8

parser = argparse.ArgumentParser()
parser.add_argument("stat", help="Yosys area report of the synthesized netlist")
parser.add_argument("output", help="make fragment with DIE_AREA and CORE_AREA")
parser.add_argument("--utilization", type=float, default=54.0, help="starting utilization, percent")
parser.add_argument("--aspect", type=float, default=1.5, help="width over height")
parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
args = parser.parse_args()


def lef_sizes(path):
    sizes = {}
    name = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = float(words[1]) * float(words[3])
    return sizes


# Read every LEF the flow may use
sizes = {}
for lef in sorted(pathlib.Path(args.platform, "lef").glob("*.lef")):
    sizes.update(lef_sizes(lef))

# Count the cells of the synthesized netlist
counts = {}
for line in pathlib.Path(args.stat).read_text().splitlines():
    match = re.match(r"\s+(\d+)\s+[\d.Ee+-]+\s+(\S+_ASAP7_\S+|fake\S+)\s*$", line)
    if match:
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
if not counts:
    sys.exit(f"outline: no cells found in {args.stat}")

# Price each DFFHQN at its scan twin, as the netlist will be after the swap
cell_area = 0.0
macro_area = 0.0
flops = 0
for name, count in sorted(counts.items()):
    scan = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", name)
    if scan != name:
        flops += count
    if scan not in sizes:
        sys.exit(f"outline: no LEF size for {scan}")
    if name.startswith("fake"):
        macro_area += count * sizes[scan]
    else:
        cell_area += count * sizes[scan]

# Size the core for the starting utilization and aspect ratio
core_area = (cell_area + macro_area) / (args.utilization / 100)
height = round(math.sqrt(core_area / args.aspect) / ROW) * ROW
width = round(args.aspect * height / SITE) * SITE
print(f"outline: {sum(counts.values())} cells, {flops} flip-flops priced as scan flip-flops")
print(f"outline: standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
print(f"outline: core {width:.3f} x {height:.3f} um ({width * height:.0f} um2) at {args.utilization}%"
      f" is {100 * (cell_area + macro_area) / (width * height):.2f}% used")

# Check that a column of three stores fits
column = 3 * STORE_HEIGHT + 2 * 0.81
if height < column:
    sys.exit(f"outline: FAILED, the core is {height:.2f} um tall and a column of three stores needs {column:.2f} um")

die_width = width + 2 * MARGIN
die_height = height + 2 * MARGIN
pathlib.Path(args.output).write_text(
    f"# Written by flow/outline.py from {args.stat}\n"
    f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + width:.3f} {MARGIN + height:.3f}\n"
    f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
    f"export RDOQ_UTILIZATION = {args.utilization}\n")
print(f"outline: die {die_width:.3f} x {die_height:.3f} um written to {args.output}")
