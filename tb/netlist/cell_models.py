#!/usr/bin/env python3
"""Name the simulation model of every cell type in a yosys JSON netlist of the ECP5."""
import argparse
import collections
import json
import pathlib
import re
import sys

# yosys internal cells that nextpnr absorbs into the pads, modelled in yosys's simcells.v
INTERNAL = {"$_TBUF_"}

# cells that cells_sim.v models in a form Verilator does not take, and ours replace
OWN_FIRST = {"TRELLIS_IO"}


def modules(path, seen=None):
    """Modules of a Verilog file and its includes, each with whether it is a black box."""
    seen = seen if seen is not None else set()
    found = {}
    text = path.read_text()
    for include in re.findall(r'^\s*`include\s+"([^"]+)"', text, re.M):
        child = path.parent / include
        if child not in seen:
            seen.add(child)
            found.update(modules(child, seen))
    for match in re.finditer(r"(\(\*[^*]*\*\)\s*)?^\s*module\s+(\\?\S+?)\s*[(#;]", text, re.M):
        attributes, name = match.group(1) or "", match.group(2).lstrip("\\")
        found[name] = "blackbox" in attributes
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cells", help="folder holding yosys's cells_sim.v and cells_bb.v")
    parser.add_argument("folders", nargs="+", help="folders of our own models, one file a cell")
    args = parser.parse_args()

    cells = pathlib.Path(args.cells)
    simulated = modules(cells / "cells_sim.v")
    declared = set(modules(cells / "cells_bb.v")) | set(simulated)
    design = json.load(open(args.netlist))["modules"]
    own = {name for name, module in design.items() if "blackbox" not in module.get("attributes", {})}

    used = collections.Counter()
    for name in own:
        for cell in design[name]["cells"].values():
            if cell["type"] not in own and cell["type"] != "$scopeinfo":
                used[cell["type"]] += 1

    files, errors = [], []
    for kind in sorted(used):
        own_models = [path for path in (pathlib.Path(folder) / f"{kind}.v" for folder in args.folders)
                      if path.is_file()]
        if kind in OWN_FIRST and own_models:
            source = str(own_models[0])
            files.append(source)
        elif kind in INTERNAL:
            source = "simcells.v"
        elif simulated.get(kind) is False:
            source = "cells_sim.v"
        else:
            if kind not in declared:
                errors.append(f"{kind} is not an ECP5 cell of cells_sim.v or cells_bb.v")
                continue
            if not own_models:
                errors.append(f"{kind} has no model in cells_sim.v or in {', '.join(args.folders)}")
                continue
            source = str(own_models[0])
            files.append(source)
        print(f"{kind:<16} {used[kind]:>7}  {source}", file=sys.stderr)
    for error in errors:
        print(f"cell_models.py: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)
    print(" ".join(files))


if __name__ == "__main__":
    main()
