#!/usr/bin/env python3
"""Copy a routed design with one schedule register wired straight to lane 0's start-of-header toggle."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: plant.py ROUTED.json PLANTED.json")
design = json.load(open(sys.argv[1]))
top = next(module for module in design["modules"].values() if module.get("cells"))
cells, nets = top["cells"], top["netnames"]

toggle = nets["lane_soh_toggle[0]"]["bits"][0]
victims = sorted(name for name, cell in cells.items()
                 if cell["type"] == "TRELLIS_FF" and "M" in cell["connections"]
                 and cell["attributes"].get("src", "").startswith("rtl/control/schedule.sv")
                 and "sync" not in name)
if not victims:
    sys.exit("no schedule register with a direct data input")
victim = victims[0]
cells[victim]["connections"]["M"] = [toggle]
json.dump(design, open(sys.argv[2], "w"))
print(f"{victim}.M")
