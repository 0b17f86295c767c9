#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: achieved clocks, hold, utilization and worst paths."""
import json
import re
import sys

report_path, log_path = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))
log = open(log_path).read()

if "fmax" not in report or not report["fmax"]:
    sys.exit(f"{report_path}: no fmax section")

# Targets that the packer derives from the LPF and the PLLs. A placed netlist routed
# with --no-pack has lost them, and nextpnr then reports its default, so a clock is
# judged by this table wherever the design has it.
TARGETS = {
    "processing_clock": 100.0,
    "sram_clock": 150.0,
    "sram_capture_clock": 150.0,
    "control_clock": 55.0,
    "capture_clock[0]": 120.0,
    "capture_clock[1]": 120.0,
    "out_word_clock": 100.0,
    "out_edge_clock": 200.0,
    "left_clk$TRELLIS_IO_IN": 240.0,
    "right_clk$TRELLIS_IO_IN": 240.0,
}

failed = False
print(f"{'clock':<40}{'achieved MHz':>14}{'target MHz':>12}")
for clock, figures in sorted(report["fmax"].items()):
    achieved = figures["achieved"]
    target = TARGETS.get(clock.removeprefix("$glbnet$"), figures["constraint"])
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
