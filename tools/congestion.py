#!/usr/bin/env python3
"""Summarize router2 congestion heatmaps against a placed nextpnr-ecp5 netlist."""
import argparse
import collections
import csv
import json
import re
import sys

BLOCK = 8


def top_unit(cell_name):
    parts = cell_name.split(".")
    if parts[0] == "compression_unit" and len(parts) > 1:
        return "lanes." + re.sub(r"\[\d+\]", "", parts[1])
    return re.sub(r"\[\d+\]", "", parts[0])


parser = argparse.ArgumentParser()
parser.add_argument("placed", help="placed or routed JSON from nextpnr --write")
parser.add_argument("heatmap", help="prefix and iteration given to router2, e.g. build/x/h_12")
parser.add_argument("--blocks", type=int, default=8, help="hottest 8 x 8 tile blocks to list")
parser.add_argument("--long", type=int, default=50, help="span in tiles from which a net counts as long")
args = parser.parse_args()

prefix, _, iteration = args.heatmap.rpartition("_")
paths = {kind: f"{prefix}_{kind}_{iteration}.csv"
         for kind in ("congestion_by_wiretype", "congestion_by_coordinate")}

design = json.load(open(args.placed))
cells = next(module for module in design["modules"].values() if "settings" in module)["cells"]

# slice occupancy
slices = collections.defaultdict(lambda: [0, 0])
block_units = collections.defaultdict(collections.Counter)
for name, cell in cells.items():
    bel = cell["attributes"].get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/SLICE(\w)", bel)
    if not match:
        continue
    slot = slices[(match[1], match[2], match[3])]
    if cell["type"] == "TRELLIS_COMB":
        slot[0] += 1
        block_units[(int(match[1]) // BLOCK, int(match[2]) // BLOCK)][top_unit(name)] += 1
    elif cell["type"] == "TRELLIS_FF":
        slot[1] += 1
if not slices:
    sys.exit(f"{args.placed}: no placed slices")
print(f"slices holding a cell: {len(slices)}")
print(f"slices with both LUTs used: {sum(1 for comb, _ in slices.values() if comb == 2)}")

# overuse by wire type; the columns count wires bound to 0, 1, 2 ... nets
print(f"\n{'wire type':<20}{'wires':>10}{'used':>10}{'overused':>10}")
total_over = 0
with open(paths["congestion_by_wiretype"]) as table:
    rows = list(csv.reader(table))
if not rows or not rows[0] or rows[0][0] != "type":
    sys.exit(f"{paths['congestion_by_wiretype']}: no header line")
for row in rows[1:]:
    counts = [int(value) for value in row[1:] if value != ""]
    if len(counts) < 2:
        sys.exit(f"{paths['congestion_by_wiretype']}: cannot read '{','.join(row)}'")
    over = sum(counts[2:])
    total_over += over
    if over:
        print(f"{row[0]:<20}{sum(counts):>10}{sum(counts[1:]):>10}{over:>10}")
print(f"{'total':<20}{'':>10}{'':>10}{total_over:>10}")

# hottest blocks and what the placer put there
heat = collections.Counter()
with open(paths["congestion_by_coordinate"]) as table:
    for x, line in enumerate(table):
        for y, value in enumerate(line.strip().strip(",").split(",")):
            if value:
                heat[(x // BLOCK, y // BLOCK)] += int(value)
if not heat:
    sys.exit(f"{paths['congestion_by_coordinate']}: empty")
print(f"\nhottest {BLOCK} x {BLOCK} blocks of {sum(heat.values())} overused wire-tiles")
for (bx, by), value in heat.most_common(args.blocks):
    units = ", ".join(f"{unit} {count}" for unit, count in block_units[(bx, by)].most_common(3))
    print(f"  X{bx * BLOCK:>3} Y{by * BLOCK:>3}  {value:>5}  {units}")

# placed wirelength (half perimeter) and the share of long nets
locations = {}
for name, cell in cells.items():
    match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
    if match:
        locations[name] = (int(match[1]), int(match[2]))
pins = collections.defaultdict(list)
for name, cell in cells.items():
    if name in locations:
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append(locations[name])
netnames = next(module for module in design["modules"].values() if "settings" in module)["netnames"]
bit_name = {}
for net, info in netnames.items():
    for bit in info["bits"]:
        if isinstance(bit, int) and (bit not in bit_name or len(net) < len(bit_name[bit])):
            bit_name[bit] = net
total = 0
long_groups = collections.Counter()
for bit, points in pins.items():
    name = bit_name.get(bit, "")
    if len(points) < 2 or name.startswith("$glbnet"):
        continue
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    span = max(xs) - min(xs) + max(ys) - min(ys)
    total += span
    if span >= args.long:
        long_groups[".".join(re.sub(r"\[\d+\]", "", name).split(".")[:3])] += span
long_total = sum(long_groups.values())
print(f"\nplaced wirelength {total}, of which {long_total} ({100 * long_total / total:.0f} %) "
      f"in nets spanning {args.long} tiles or more")
for group, span in long_groups.most_common(6):
    print(f"  {span:>7}  {group}")
