#!/usr/bin/env python3
"""Merge the coverage data of the instrumented runs and report the line coverage of rtl/."""
import argparse
import collections
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
LEFT_OUT = ("rtl/golden/", "rtl/ecp5/")


def counted(path):
    return path.startswith("rtl/") and path.endswith(".sv") and not path.startswith(LEFT_OUT)


def relative(path):
    path = os.path.normpath(path)
    if os.path.isabs(path):
        real = os.path.realpath(path)
        if real.startswith(str(ROOT) + os.sep):
            return os.path.relpath(real, ROOT)
    return path


def read_info(path):
    """Line counts per file from an lcov file, the largest count where a line repeats."""
    lines = collections.defaultdict(dict)
    source = None
    for text in open(path):
        text = text.strip()
        if text.startswith("SF:"):
            source = relative(text[3:])
        elif text.startswith("DA:") and source is not None:
            number, count = text[3:].split(",")[:2]
            number, count = int(number), int(count)
            lines[source][number] = max(count, lines[source].get(number, 0))
        elif text == "end_of_record":
            source = None
    return lines


def read_exclusions(path, lines, errors):
    """Entries are "file:line | source text | reason"; each must still name an uncovered line."""
    excluded = collections.defaultdict(dict)
    for number, entry in enumerate(open(path), 1):
        entry = entry.strip()
        if not entry or entry.startswith("#"):
            continue
        # the source text may itself hold " | "
        fields = entry.split(" | ")
        where = f"{path}:{number}"
        if len(fields) < 3 or ":" not in fields[0]:
            errors.append(f"{where}: expected 'file:line | source text | reason'")
            continue
        location, text, reason = fields[0].strip(), " | ".join(fields[1:-1]).strip(), fields[-1].strip()
        if not text or not reason:
            errors.append(f"{where}: expected 'file:line | source text | reason'")
            continue
        source, line = location.rsplit(":", 1)
        if not line.isdigit():
            errors.append(f"{where}: bad line number in {location}")
            continue
        line = int(line)
        file = ROOT / source
        if not counted(source) or not file.is_file():
            errors.append(f"{where}: {source} is not a counted file of rtl/")
            continue
        content = file.read_text().splitlines()
        if line > len(content) or content[line - 1].strip() != text:
            errors.append(f"{where}: {location} no longer reads '{text}'")
            continue
        if line not in lines.get(source, {}):
            errors.append(f"{where}: {location} has no coverage point")
            continue
        if lines[source][line] > 0:
            errors.append(f"{where}: {location} is covered now, so its exclusion is stale")
            continue
        excluded[source][line] = reason
    return excluded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="folder with one subfolder of .dat files a run")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--threshold", type=float, default=90.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.threshold < 90.0:
        sys.exit("report.py: the threshold is 90 % or more")
    os.makedirs(args.out, exist_ok=True)
    errors = []

    # every run must have left data
    files = []
    for run in args.runs:
        folder = pathlib.Path(args.data) / run
        found = sorted(path for path in folder.glob("*.dat") if path.stat().st_size > 0) if folder.is_dir() else []
        if not found:
            errors.append(f"run {run} left no coverage data")
        print(f"run {run}: {len(found)} data files")
        files += [str(path) for path in found]
    if not files:
        for error in errors:
            print(f"FAIL coverage: {error}")
        sys.exit(1)

    merged = os.path.join(args.out, "merged.dat")
    info = os.path.join(args.out, "merged.info")
    for command in (["verilator_coverage", "--write", merged] + files,
                    ["verilator_coverage", "--write-info", info, merged],
                    ["verilator_coverage", "--annotate", os.path.join(args.out, "annotated"),
                     "--annotate-min", "1", merged]):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print(f"FAIL coverage: {command[0]} {command[1]} exited with {result.returncode}")
            sys.exit(1)

    lines = {source: counts for source, counts in read_info(info).items() if counted(source)}
    if not lines:
        print("FAIL coverage: no line of rtl/ in the merged data")
        sys.exit(1)
    excluded = read_exclusions(args.exclusions, lines, errors)

    # files of rtl/ that no build placed a point in
    present = {str(path.relative_to(ROOT)) for path in (ROOT / "rtl").rglob("*.sv")}
    without = sorted(path for path in present if counted(path) and path not in lines)

    total_hit = total_lines = 0
    missed = []
    print(f"{'file':<40} {'lines':>6} {'hit':>6} {'excluded':>8} {'coverage':>9}")
    for source in sorted(lines):
        counts = lines[source]
        kept = [line for line in counts if line not in excluded.get(source, {})]
        hit = sum(1 for line in kept if counts[line] > 0)
        total_hit += hit
        total_lines += len(kept)
        missed += [f"{source}:{line}" for line in sorted(kept) if counts[line] == 0]
        share = 100.0 * hit / len(kept) if kept else 100.0
        mark = "  below" if share < args.threshold else ""
        print(f"{source:<40} {len(kept):>6} {hit:>6} {len(excluded.get(source, {})):>8} {share:>8.1f}%{mark}")
    for source in without:
        print(f"{source:<40} {'no coverage point':>32}")
    total = 100.0 * total_hit / total_lines
    print(f"{'total':<40} {total_lines:>6} {total_hit:>6} {sum(map(len, excluded.values())):>8} {total:>8.1f}%")

    with open(os.path.join(args.out, "uncovered.txt"), "w") as handle:
        for location in missed:
            source, line = location.rsplit(":", 1)
            text = (ROOT / source).read_text().splitlines()[int(line) - 1].strip()
            handle.write(f"{location} | {text}\n")
    print(f"{len(missed)} uncovered lines listed in {args.out}/uncovered.txt")

    if total < args.threshold:
        errors.append(f"total line coverage {total:.1f} % is below {args.threshold:g} %")
    for error in errors:
        print(f"FAIL coverage: {error}")
    if errors:
        sys.exit(1)
    print(f"PASS coverage {total:.1f} %")


if __name__ == "__main__":
    main()
