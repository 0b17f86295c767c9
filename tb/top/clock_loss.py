#!/usr/bin/env python3
"""Stimulus of a top-level case in which one side's forwarded clock stops and returns."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_case  # noqa: E402

# Figures of the clock supervisor and the capture start, in us. A side is lost
# 64 control cycles after its clock stops and is released from reset 100 us
# after it returns, plus the synchronizers and the edge clock start.
RETURN_HOLD_US = 100.0
RELEASE_SPREAD_US = 2.0
FRAME_DRAIN_US = 20.0
TRAINING_MARGIN_US = 5.0
START_PS = (2_000_000, 2_000_333)
LANE_HALF_PS = 1e12 / 240e6 / 2


def symbol_time_us(case, side, symbol):
    """Launch of a symbol on the side's lanes, without the phase wander."""
    half_ps = LANE_HALF_PS / (1.0 + case["ppm"][side] * 1e-6)
    return (START_PS[side] + 10 * symbol * half_ps) / 1e6


def schedule(case):
    """Stops as (side, start us, end us), and the intervals each side misses."""
    period = case["period_symbols"]
    training = case["training_symbols"]
    base = make_case.LEAD_IDLE + case["lead_training_symbols"]
    stall = case["stall_max"]

    stops = []
    for stop in case["clock_stops"]:
        side = stop["side"]
        if "after_return_us" in stop:
            previous = [s for s in stops if s[0] == side]
            if not previous:
                raise SystemExit("clock_loss: after_return_us with no stop before it")
            start = previous[-1][2] + stop["after_return_us"]
        else:
            start = symbol_time_us(case, side, base + stop["interval"] * period + stop["at_symbol"])
        stops.append((side, start, start + stop["duration_us"]))

    missed = {0: set(), 1: set()}
    for k, item in enumerate(case["intervals"]):
        for side in (0, 1):
            gap = symbol_time_us(case, side, base + k * period)
            soh = symbol_time_us(case, side, base + k * period + training + 8)
            end = symbol_time_us(case, side, base + k * period + training + 8 + stall + 15 + 3 * item["window"])
            for stop_side, start, back in stops:
                if stop_side != side:
                    continue
                release = back + RETURN_HOLD_US
                if soh <= start <= end + FRAME_DRAIN_US:
                    raise SystemExit(f"clock_loss: a stop at {start:.1f} us cuts the frame of interval {k}")
                if gap - TRAINING_MARGIN_US <= release + RELEASE_SPREAD_US and release <= soh:
                    raise SystemExit(f"clock_loss: the release near {release:.1f} us meets the training of interval {k}")
                # the side misses interval k when it is held in reset over the start of its training
                if start < end and release > gap:
                    missed[side].add(k)
    return stops, missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=Path, help="case description in tests/cases/top")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    case = json.loads(args.case.read_text())
    case["path"] = args.case
    args.out.mkdir(parents=True, exist_ok=True)

    stops, missed = schedule(case)
    for side in (0, 1):
        if 0 in missed[side]:
            raise SystemExit("clock_loss: the first interval must have both sides")
        for k in sorted(missed[side]):
            if "side_loss" in case["intervals"][k]:
                raise SystemExit(f"clock_loss: interval {k} already loses a side")
            case["intervals"][k]["side_loss"] = {"side": side, "after_soh_ns": 0, "duration_us": 0}
    make_case.build(case, args.out)

    # the stops replace those that make_case derives from each missed interval
    events = [line for line in (args.out / "events.txt").read_text().splitlines() if not line.startswith("stop ")]
    period_ns = {side: LANE_HALF_PS / (1.0 + case["ppm"][side] * 1e-6) * 10 / 1000 for side in (0, 1)}
    for side, start, back in stops:
        lane = make_case.SIDES[side][0]
        symbol = int((start * 1e6 - START_PS[side]) / 1000 / period_ns[side])
        events.append(f"stop {side} {lane} {symbol} 0 {int(round((back - start) * 1000))}")
    (args.out / "events.txt").write_text("\n".join(events) + "\n")

    checks = ["side_resync"]
    lines = [f"resync {side} {case['resync_limit_intervals']} side_resync"
             for side in (0, 1) if any(s[0] == side for s in stops)]
    (args.out / "clock_loss.txt").write_text("\n".join(lines) + "\n")
    with open(args.out / "cases.txt", "a") as handle:
        handle.write("\n".join(checks) + "\n")

    for side, start, back in stops:
        print(f"{args.case.name}: side {side} clock stopped {start:.1f} to {back:.1f} us")
    for side in (0, 1):
        if missed[side]:
            print(f"{args.case.name}: side {side} misses intervals {' '.join(str(k) for k in sorted(missed[side]))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
