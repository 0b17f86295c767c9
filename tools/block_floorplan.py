# Block RAM and multiplier floorplan, a nextpnr-ecp5 --pre-place script
#
# The device has its multipliers in three rows and its block RAM in four, each row
# spanning the full width. Left to the placer, the twelve multipliers of one rotator
# ended up spread over the whole width of the die, and their coefficient and product
# nets were the longest of the design. This script gives every group of hard blocks
# (the multipliers of one rotator, replica product or beam lane, the block RAMs of
# one memory) a run of neighbouring sites and fixes the cells there with the BEL
# attribute, so that the placer brings the logic to them.
#
# Each group goes as close as it can to its anchor, the mean position of the logic
# around the group in an earlier placement, and larger groups choose first. The
# anchors are read from constraints/block_anchors.json, or from the file named by
# BLOCK_ANCHORS. Run alone, the script writes that file from a placed netlist:
#   python3 tools/block_floorplan.py PLACED.json constraints/block_anchors.json [SOURCE]
import json
import os
import re
import sys

ROW_WEIGHT = 1.0

MULTIPLIER_GROUP = re.compile(r"^(compression_unit\.g_i?fft\[\d+\]\.g_rotate\.rotator"
                              r"|compression_unit\.replica|beam\.g_lane\[\d+\])\.")
RAM_SUFFIX = re.compile(r"\.(?:table_)?memory\.\d+\.\d+$")


def group_of(name, cell_type):
    if cell_type == "MULT18X18D":
        match = MULTIPLIER_GROUP.match(name)
        return "multiplier " + (match.group(1) if match else name)
    return "ram " + RAM_SUFFIX.sub("", name)


def anchors_from(path):
    """Mean position of the logic cells that share a net with each group, from a placed netlist."""
    design = json.load(open(path))
    top = [module for module in design["modules"].values() if "settings" in module][0]
    location = {}
    for name, cell in top["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
        if match:
            location[name] = (int(match.group(1)), int(match.group(2)))
    hard = {name: group_of(name, cell["type"]) for name, cell in top["cells"].items()
            if cell["type"] in ("MULT18X18D", "DP16KD")}
    cells_on = {}
    for name, cell in top["cells"].items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    cells_on.setdefault(bit, set()).add(name)
    totals = {}
    for name, group in hard.items():
        for bits in top["cells"][name]["connections"].values():
            for bit in bits:
                if not isinstance(bit, int) or len(cells_on[bit]) > 64:
                    continue
                for other in cells_on[bit]:
                    if other not in hard and other in location:
                        x, y = location[other]
                        total = totals.setdefault(group, [0.0, 0.0, 0])
                        total[0] += x
                        total[1] += y
                        total[2] += 1
    return {group: (x / count, y / count) for group, (x, y, count) in totals.items()}


def sites(cell_type):
    """Free sites of a cell type, by row and in column order."""
    by_row = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == cell_type and ctx.checkBelAvail(bel):
            location = ctx.getBelLocation(bel)
            by_row.setdefault(location.y, []).append((location.x, bel))
    return {row: sorted(entries) for row, entries in by_row.items()}


def assign(groups, free, anchors, centre):
    """Give each group a run of neighbouring free sites, or the nearest free ones."""
    placed = {}
    for group in sorted(groups, key=lambda name: (-len(groups[name]), name)):
        cells = sorted(groups[group])
        anchor_x, anchor_y = anchors.get(group, centre)
        best = None
        for row, entries in free.items():
            for start in range(len(entries) - len(cells) + 1):
                run = entries[start:start + len(cells)]
                if any(bel is None for _, bel in run):
                    continue
                middle = (run[0][0] + run[-1][0]) / 2
                cost = abs(middle - anchor_x) + ROW_WEIGHT * abs(row - anchor_y)
                if best is None or cost < best[0]:
                    best = (cost, row, start)
        if best is None:
            choices = sorted((abs(x - anchor_x) + ROW_WEIGHT * abs(row - anchor_y), row, index)
                             for row, entries in free.items()
                             for index, (x, bel) in enumerate(entries) if bel is not None)
            if len(choices) < len(cells):
                raise RuntimeError(f"block_floorplan: no room for {group}")
            slots = [(row, index) for _, row, index in choices[:len(cells)]]
        else:
            _, row, start = best
            slots = [(row, start + offset) for offset in range(len(cells))]
        for cell, (row, index) in zip(cells, slots):
            x, bel = free[row][index]
            placed[cell] = bel
            free[row][index] = (x, None)
    return placed


def floorplan(anchor_path):
    anchors = json.load(open(anchor_path))["anchors"]
    for cell_type in ("MULT18X18D", "DP16KD"):
        groups = {}
        for name, cell in ctx.cells:
            if str(cell.type) == cell_type and not cell.bel:
                groups.setdefault(group_of(str(name), cell_type), []).append(str(name))
        known = [anchors[group] for group in groups if group in anchors]
        if not known:
            raise RuntimeError(f"block_floorplan: no {cell_type} group has an anchor in {anchor_path}")
        centre = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))
        placed = assign(groups, sites(cell_type), anchors, centre)
        for name, bel in placed.items():
            ctx.cells[name].setAttr("BEL", bel)
        missing = sum(group not in anchors for group in groups)
        print(f"block_floorplan: {len(placed)} {cell_type} cells in {len(groups)} groups, "
              f"{missing} groups without an anchor")


if "ctx" in globals():
    floorplan(os.environ.get("BLOCK_ANCHORS", "constraints/block_anchors.json"))
elif __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: block_floorplan.py PLACED.json ANCHORS.json [SOURCE]")
    source = sys.argv[3] if len(sys.argv) == 4 else os.path.basename(sys.argv[1])
    table = {group: [round(x, 1), round(y, 1)] for group, (x, y) in sorted(anchors_from(sys.argv[1]).items())}
    with open(sys.argv[2], "w") as handle:
        json.dump({"note": "written by tools/block_floorplan.py from " + source,
                   "anchors": table}, handle, indent=1)
        handle.write("\n")
    print(f"{len(table)} anchors")
