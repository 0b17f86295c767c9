#!/usr/bin/env python3
"""Copy a placed nextpnr JSON netlist with router settings added to its top module."""
import json
import sys

if len(sys.argv) < 3:
    sys.exit("usage: route_settings.py PLACED.json OUT.json [key=value ...]")

source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(source))
tops = [module for module in design["modules"].values() if "settings" in module]
if len(tops) != 1:
    sys.exit(f"{source}: expected one module with nextpnr settings, found {len(tops)}")

settings = tops[0]["settings"]
if settings.get("place") is None:
    sys.exit(f"{source}: the netlist has not been placed")

# nextpnr reads a setting of all 0 and 1 digits as a bit vector, and a trailing
# space keeps a value such as 10 a string
for pair in pairs:
    key, _, value = pair.partition("=")
    if not key or not value:
        sys.exit(f"bad setting '{pair}'")
    settings[key] = value + " " if set(value) <= set("01") else value
    print(f"{key} = {value}")

json.dump(design, open(target, "w"))
