# Whole-design floorplan, a nextpnr-ecp5 --pre-place and --pre-route script
#
# Before placement the script fixes the hard blocks by the plan of
# constraints/floorplan.json. The compression stages are laid along a serpentine path
# through the die in pipeline order, each stage taking a length of path in proportion
# to its cells, and the block RAMs and multipliers of a stage go to the sites nearest
# the middle of its length, so that the placer brings the stage's logic to them. Other
# hard-block groups go to the anchors of the plan.
#
# The static placer does not honour regions while it spreads the cells, and with
# region constraints its legalizer did not finish in 25 minutes, nor did the heap
# placer's first iteration. FLOORPLAN_ANCHOR_STEP=N also fixes one flip-flop of each
# unit in every N by N tiles of its rectangle, but the static placer then stopped on
# an assertion (slot == nullptr) at the start of its refinement on every seed, so the
# default is 0 and the units are not held to their rectangles (runs/whole-design).
# FLOORPLAN_REPAIR=1 moves every control copy and voter cell that lies outside its
# rectangle to a free legal bel inside before routing; with the units not held, no
# such bel was free, so it is off by default and tools/check_tmr_placement.py reports
# the copies' placement. FLOORPLAN_COPY_REGIONS=1 constrains the control copies and
# their voters, and nothing else, to their rectangles, which the heap placer honours
# while it places. Before routing the script also gives every clock net the
# target that the packer derived in the placement run (PLACE_LOG), because a placed
# netlist loaded with --no-pack has none.
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__))))
import block_floorplan  # noqa: E402
import tmr_regions  # noqa: E402

PLAN = os.environ.get("FLOORPLAN", "constraints/floorplan.json")
LANE_PREFIX = "compression_unit."
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
ANCHOR_STEP = int(os.environ.get("FLOORPLAN_ANCHOR_STEP", "0"))
REPAIR = os.environ.get("FLOORPLAN_REPAIR", "0") != "0"
COPY_REGIONS = os.environ.get("FLOORPLAN_COPY_REGIONS", "0") != "0"


TWIDDLE = re.compile(r"^compression_unit\.g_twiddle\[(\d+)\]\.")


def all_cells():
    return [(item.first, item.second) for item in list(ctx.cells)]


def load_plan():
    plan = json.load(open(PLAN))
    areas = {name: tuple(region["area"]) for name, region in plan["regions"].items()}
    units = {name: re.compile(region["cells"]) for name, region in plan["regions"].items()
             if "cells" in region}
    return plan, areas, units


def unit_of(name, units):
    for region, pattern in units.items():
        if pattern.match(name):
            return region
    return None


def stage_of(name, stages, aliases={}):
    """Lane stage of a cell or hard-block group name; a twiddle table goes with its FFT stage."""
    name = name.split(" ", 1)[-1]
    for prefix, stage in aliases.items():
        if name == prefix or name.startswith(prefix + "."):
            return stage
    twiddle = TWIDDLE.match(name)
    if twiddle:
        return f"g_fft[{twiddle.group(1)}]"
    if not name.startswith(LANE_PREFIX):
        return None
    rest = name[len(LANE_PREFIX):]
    for stage in stages:
        if rest == stage or rest.startswith(stage + "."):
            return stage
    return None


def lane_anchors(plan, cells):
    """Middle of each stage's length of the serpentine path, in proportion to its cells."""
    stages = plan["lane_stages"]
    size = dict.fromkeys(stages, 0)
    for name in cells:
        stage = stage_of(name, stages)
        if stage is not None:
            size[stage] += 1
    empty = [stage for stage, count in size.items() if count == 0]
    if empty:
        raise RuntimeError(f"floorplan: no cells in lane stages {empty}")

    passes = plan["lane_path"]
    length = sum(abs(step["to"] - step["from"]) for step in passes)
    total = sum(size.values())
    anchors, start = {}, 0.0
    for stage in stages:
        middle = (start + size[stage] / 2) / total * length
        start += size[stage]
        for step in passes:
            span = abs(step["to"] - step["from"])
            if middle <= span:
                direction = 1 if step["to"] > step["from"] else -1
                anchors[stage] = (step["from"] + direction * middle, sum(step["rows"]) / 2)
                break
            middle -= span
        else:
            anchors[stage] = (passes[-1]["to"], sum(passes[-1]["rows"]) / 2)
    return anchors


def place_hard_blocks(plan):
    stages = plan["lane_stages"]
    stage_anchor = lane_anchors(plan, [str(name) for name, _ in all_cells()])
    fixed = {group: tuple(anchor) for group, anchor in plan["anchors"].items()}
    for cell_type in ("MULT18X18D", "DP16KD"):
        groups = {}
        for name, cell in all_cells():
            if str(cell.type) == cell_type and not cell.bel:
                groups.setdefault(block_floorplan.group_of(str(name), cell_type), []).append(str(name))
        anchors, missing = {}, []
        for group in groups:
            stage = stage_of(group, stages, plan.get("stage_of_group", {}))
            prefix = [key for key in fixed if key == group or group.startswith(key + ".")]
            if prefix:
                anchors[group] = fixed[prefix[0]]
            elif stage is not None:
                anchors[group] = stage_anchor[stage]
            else:
                missing.append(group)
        if missing:
            raise RuntimeError(f"floorplan: no anchor for {missing}")
        placed = block_floorplan.assign(groups, block_floorplan.sites(cell_type), anchors, (63, 48))
        for name, bel in placed.items():
            ctx.cells[name].setAttr("BEL", bel)
        print(f"floorplan: {len(placed)} {cell_type} cells in {len(groups)} groups")
    for stage in stages:
        x, y = stage_anchor[stage]
        print(f"floorplan: lane stage {stage} at X{x:.0f}/Y{y:.0f}")


def count_units(areas, units):
    counts = dict.fromkeys(units, 0)
    for name, cell in all_cells():
        if str(cell.type) not in LOGIC_TYPES or cell.bel:
            continue
        region = unit_of(str(name), units)
        if region is not None:
            counts[region] += 1
    for region, count in counts.items():
        x0, y0, x1, y1 = areas[region]
        print(f"floorplan: {region} ({x0},{y0})-({x1},{y1}) holds {count} cells")
        if count == 0:
            raise RuntimeError(f"floorplan: no cell matched region {region}")


def anchor_units(areas, register_inputs, units):
    """Fix one flip-flop of each unit in every ANCHOR_STEP by ANCHOR_STEP tiles of its
    rectangle. The static placer ignores regions while it spreads the cells, and its
    legalizer then searches for a long time for bels inside a region far from where a
    cell was put; the fixed flip-flops keep each unit near its rectangle."""
    members = {name: [] for name in areas}
    for name, cell in all_cells():
        if str(cell.type) != "TRELLIS_FF" or cell.bel:
            continue
        region = tmr_regions.constrained_region(str(name), cell, register_inputs)
        if region is None:
            region = unit_of(str(name), units)
        if region is not None:
            members[region].append(str(name))
    free = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "TRELLIS_FF" and ctx.checkBelAvail(bel):
            location = ctx.getBelLocation(bel)
            free.setdefault((location.x, location.y), []).append(bel)
    for region, (x0, y0, x1, y1) in areas.items():
        step = max(2, ANCHOR_STEP - 1) if region.startswith("tmr_copy") else ANCHOR_STEP
        tiles = [(x, y) for y in range(y0 + step // 2, y1 + 1, step)
                 for x in range(x0 + step // 2, x1 + 1, step) if free.get((x, y))]
        cells = sorted(members[region])
        if not cells or not tiles:
            continue
        stride = max(1, len(cells) // len(tiles))
        chosen = cells[::stride][:len(tiles)]
        for name, tile in zip(chosen, tiles):
            ctx.cells[name].setAttr("BEL", sorted(free[tile], key=str)[0])
        print(f"floorplan: {region} anchored by {len(chosen)} of {len(cells)} flip-flops")


def keep_out_of_copies():
    """Constrain every other logic cell to the fabric outside the copy and voter
    rectangles. Without it the heap placer's legalizer fills the rectangles with other
    logic first, and a copy cell then finds no bel."""
    areas = tmr_regions.REGIONS.values()
    left = min(area[0] for area in areas) - 1
    logic = []
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) in LOGIC_TYPES:
            logic.append((bel, ctx.getBelLocation(bel)))
    ctx.createRectangularRegion("fabric", 0, 0, left, max(location.y for _, location in logic))
    outside = 0
    for bel, location in logic:
        if location.x <= left:
            outside += 1
        elif not any(tmr_regions.inside(area, location.x, location.y) for area in areas):
            ctx.addBelToRegion("fabric", bel)
            outside += 1
    kept = 0
    for name, cell in all_cells():
        if str(cell.type) in LOGIC_TYPES and not cell.bel and tmr_regions.region_of(str(name)) is None:
            ctx.constrainCellToRegion(name, "fabric")
            kept += 1
    print(f"floorplan: {kept} cells kept to the {outside} logic bels outside the copy rectangles")


def constrained_cells(units, register_inputs):
    placed = []
    for name, cell in all_cells():
        if cell.bel is None:
            continue
        region = tmr_regions.constrained_region(str(name), cell, register_inputs)
        if region is not None:
            placed.append((cell, region))
    return placed


def restore_clocks():
    log = open(os.environ["PLACE_LOG"]).read()
    targets = {net: float(mhz) for mhz, net in
               re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", log)}
    targets.update({net: float(mhz) for net, mhz in
                    re.findall(r"constraining clock net '([^']+)' to ([\d.]+) MHz", log)})
    if not targets:
        raise RuntimeError(f"floorplan: no clock target in {os.environ['PLACE_LOG']}")
    nets = {str(item.first) for item in list(ctx.nets)}
    for net, mhz in sorted(targets.items()):
        names = [name for name in (net, f"$glbnet${net}", f"$glbnet${net}$TRELLIS_IO_IN") if name in nets]
        if not names:
            raise RuntimeError(f"floorplan: clock net {net} not in the placed design")
        for name in names:
            ctx.addClock(name, mhz)
            print(f"floorplan: clock {name} at {mhz:.2f} MHz")


if "ctx" in globals():
    block_floorplan.ctx = ctx
    # names that nextpnr gives the script alone, for the modules it imports
    tmr_regions.STRENGTH_WEAK = STRENGTH_WEAK  # noqa: F821
    plan, areas, units = load_plan()
    tmr_regions.REGIONS = {name: area for name, area in areas.items() if name.startswith("tmr_")}
    register_inputs = tmr_regions.copy_register_inputs(ctx)
    placed = constrained_cells(units, register_inputs)
    if placed:
        if REPAIR:
            tmr_regions.REGIONS = areas
            tmr_regions.repair(ctx, placed)
        restore_clocks()
    else:
        count_units(areas, units)
        place_hard_blocks(plan)
        if ANCHOR_STEP > 0:
            anchor_units(areas, register_inputs, units)
        if COPY_REGIONS:
            tmr_regions.constrain(ctx, register_inputs)
            keep_out_of_copies()


def table(placed_path):
    """Each region's cells against its capacity, from a placed or routed netlist."""
    plan, areas, units = load_plan()
    tmr_regions.REGIONS = {name: area for name, area in areas.items() if name.startswith("tmr_")}
    design = json.load(open(placed_path))
    top = [module for module in design["modules"].values() if "settings" in module][0]
    logic_rows = {y for y in range(2, 94)} - {10, 22, 34, 46, 58, 70, 82}
    print(f"{'region':<15}{'area':>20}{'tiles':>7}{'LUT':>8}{'FF':>8}{'LUT fill':>10}{'FF fill':>9}{'outside':>9}")
    for region, (x0, y0, x1, y1) in areas.items():
        tiles = (x1 - x0 + 1) * len([y for y in range(y0, y1 + 1) if y in logic_rows])
        count = {"TRELLIS_COMB": 0, "TRELLIS_FF": 0}
        outside = 0
        for name, cell in top["cells"].items():
            if cell["type"] not in count:
                continue
            owner = tmr_regions.region_of(name) if region.startswith("tmr_") else unit_of(name, units)
            if owner != region:
                continue
            count[cell["type"]] += 1
            match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
            if match and not (x0 <= int(match.group(1)) <= x1 and y0 <= int(match.group(2)) <= y1):
                outside += 1
        luts, flops = count["TRELLIS_COMB"], count["TRELLIS_FF"]
        print(f"{region:<15}{str((x0, y0, x1, y1)):>20}{tiles:>7}{luts:>8}{flops:>8}"
              f"{luts / (8 * tiles):>10.0%}{flops / (8 * tiles):>9.0%}{outside:>9}")


if __name__ == "__main__" and "ctx" not in globals():
    if len(sys.argv) != 2:
        sys.exit("usage: floorplan.py PLACED.json")
    table(sys.argv[1])
