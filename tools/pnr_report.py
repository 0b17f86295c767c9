#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: achieved clocks, hold, utilization and worst paths.

usage: pnr_report.py REPORT.json LOG [PLACE_LOG]

A placed netlist routed with --no-pack has lost the clock targets that the packer
derived from the LPF and the PLLs, and nextpnr then reports its default target. Given
the log of the placement run, every clock is judged by the target found there.
"""
import json
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__.splitlines()[2])
report_path, log_path = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))
log = open(log_path).read()

if "fmax" not in report or not report["fmax"]:
    sys.exit(f"{report_path}: no fmax section")

# The fmax section names a clock by its global copy, and an input clock by its
# I/O buffer output, so both decorations are taken off before the lookup.
targets = None
if len(sys.argv) == 4:
    place_log = open(sys.argv[3]).read()
    targets = {name: float(mhz) for mhz, name in
               re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", place_log)}
    targets.update({name: float(mhz) for name, mhz in
                    re.findall(r"constraining clock net '([^']+)' to ([\d.]+) MHz", place_log)})
    if not targets:
        sys.exit(f"{sys.argv[3]}: no clock constraints")


def target_of(clock, figures):
    if targets is None:
        return figures["constraint"]
    name = clock.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    if name not in targets:
        sys.exit(f"{sys.argv[3]}: no target for clock {clock}")
    return targets[name]


failed = False
print(f"{'clock':<40}{'achieved MHz':>14}{'target MHz':>12}")
for clock, figures in sorted(report["fmax"].items()):
    achieved = figures["achieved"]
    target = target_of(clock, figures)
    mark = "" if achieved >= target else "  FAIL"
    failed |= achieved < target
    print(f"{clock:<40}{achieved:>14.1f}{target:>12.1f}{mark}")

# nextpnr prints hold (min delay) checks only when it finds a violation
hold_lines = [line for line in log.splitlines() if re.search(r"Hold(/min)? time violation", line)]
print(f"hold violations: {len(hold_lines)}")
failed |= bool(hold_lines)

print("\nutilization")
for kind, figures in sorted(report.get("utilization", {}).items()):
    if figures["used"]:
        print(f"  {kind:<20}{figures['used']:>8}/{figures['available']}")

for path in report.get("critical_paths", [])[:4]:
    steps = path.get("path", [])
    delay = sum(step.get("delay", 0.0) for step in steps)
    print(f"\nworst path {path.get('from')} -> {path.get('to')}: {delay:.2f} ns, {len(steps)} steps")
    for step in steps[-6:]:
        print(f"  {step.get('type', ''):<8}{step.get('delay', 0.0):6.2f} ns  {step.get('to', {}).get('cell', '')}")

sys.exit(1 if failed else 0)
