#!/usr/bin/env python3
"""Disconnect the carry outputs of CCU2C cells that nothing reads, in a yosys JSON netlist.

nextpnr-ecp5 0.11 ends every carry chain whose last COUT is connected with a feed-out
CCU2C, even when no cell reads that carry. yosys leaves the last carry of an adder on
a net of its own, so each chain costs a CCU2C more than it needs. An output that
drives nothing is left unconnected here instead, which changes no logic.
"""
import collections
import json
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: strip_carry_out.py NETLIST.json [TOP]")

path = sys.argv[1]
design = json.load(open(path))
modules = design.get("modules", {})
if len(sys.argv) == 3:
    top = sys.argv[2]
else:
    # yosys writes the top attribute as a bit string
    tops = [name for name, module in modules.items()
            if "1" in str(module.get("attributes", {}).get("top", ""))]
    if len(tops) != 1:
        sys.exit(f"{path}: expected one top module, found {len(tops)}")
    top = tops[0]
if top not in modules:
    sys.exit(f"{path}: no module {top}")
module = modules[top]

readers = collections.Counter()
for cell in module["cells"].values():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) != "output":
            readers.update(bit for bit in bits if isinstance(bit, int))
for port in module["ports"].values():
    if port["direction"] != "input":
        readers.update(bit for bit in port["bits"] if isinstance(bit, int))

carries = stripped = 0
for cell in module["cells"].values():
    if cell["type"] != "CCU2C":
        continue
    carries += 1
    bits = cell["connections"].get("COUT", [])
    if len(bits) == 1 and isinstance(bits[0], int) and readers[bits[0]] == 0:
        cell["connections"]["COUT"] = ["x"]
        stripped += 1

json.dump(design, open(path, "w"))
print(f"{path}: {stripped} of {carries} CCU2C carry outputs read by nothing, disconnected")
