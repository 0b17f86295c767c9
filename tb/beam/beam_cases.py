"""Stimulus for the beam unit testbench, and the check of its line words against the model."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

import numpy as np

from dbf_model import beam, chain, params

KIND_SAMPLE, KIND_HEADER, KIND_TRAILER = 0, 1, 2
FLAG_SATURATED, FLAG_LINE_DOUBLE, FLAG_HEADER_INVALID = 10, 8, 11
DEPARTURE_MASK = chain.mask(chain.DEPARTURE_FLAGS)
INJECT_NONE, INJECT_SINGLE, INJECT_DOUBLE = 0, 1, 2

ROOT = Path(__file__).resolve().parents[2]
PLAN_FILE = ROOT / "tests/cases/beam/beam_lines.json"
INJECTIONS = {"none": INJECT_NONE, "single": INJECT_SINGLE, "double": INJECT_DOUBLE}


def rtl_arithmetic():
    """The model's arithmetic at the widths that rtl/pkg/dbf_pkg.sv gives the unit."""
    text = (ROOT / "rtl/pkg/dbf_pkg.sv").read_text()
    sizes = {}
    for name in ("NORM_WIDTH", "BEAM_FRAC", "WEIGHT_WIDTH", "WEIGHT_FRAC"):
        found = re.search(rf"localparam int {name}\s*=\s*(\d+);", text)
        if not found:
            raise ValueError(f"{name} not found in dbf_pkg.sv")
        sizes[name] = int(found.group(1))
    if (sizes["WEIGHT_WIDTH"], sizes["WEIGHT_FRAC"]) != (params.WEIGHT_WIDTH, params.WEIGHT_FRAC):
        raise ValueError("the model's weight format differs from dbf_pkg.sv")
    return params.DEFAULT.with_changes(norm_width=sizes["NORM_WIDTH"], beam_frac=sizes["BEAM_FRAC"])


def make_line(rng, number, window, spacing, spread, shift, bits, inject, reset_during=None, reset_before=None,
              early_depart=None, header_invalid=False, log2n=None):
    """Commands and expected words of one line. A header-invalid line takes the same
    lane words and leaves as W zero samples with a largest exponent of 0. A given
    log2n is the header's byte, which its line header must carry whole."""
    middle = 30
    exponents = [middle + rng.randint(-spread, spread) for _ in range(params.CHANNELS)]
    norm_exponent = middle + shift
    limit = 1 << (bits - 1)
    bins = window + 4
    lines = []
    for channel in range(params.CHANNELS):
        real = [rng.randint(-limit, limit - 1) for _ in range(bins)]
        imag = [rng.randint(-limit, limit - 1) for _ in range(bins)]
        lines.append((np.array(real), np.array(imag), exponents[channel]))
    breakpoints = ((window - 1) >> spacing) + 2
    weight_limit = 1 << (params.WEIGHT_WIDTH - 1)
    weights = []
    for channel in range(params.CHANNELS):
        weights.append(np.array([complex(rng.randint(-weight_limit, weight_limit - 1),
                                         rng.randint(-weight_limit, weight_limit - 1))
                                 for _ in range(breakpoints)]))
    result = beam.beam_line(lines, weights, spacing, norm_exponent, window, rtl_arithmetic())

    descriptor = dict(pulse=rng.getrandbits(32), window=window, log2n=rng.choice((11, 12, 13)),
                      replica=rng.getrandbits(8), weight_set=rng.getrandbits(8),
                      live=rng.getrandbits(8), flags=rng.getrandbits(16) & 0x00FF,
                      norm_exponent=norm_exponent, spacing=spacing)
    if log2n is not None:
        descriptor["log2n"] = log2n
    if header_invalid:
        descriptor["flags"] |= 1 << FLAG_HEADER_INVALID
    lane_flags = (1 << rng.choice((5, 6)), 1 << rng.choice((1, 2)))

    commands = []
    if reset_before == "sram":
        commands.append("X S 3")
    for channel in range(params.CHANNELS):
        for index, weight in enumerate(weights[channel]):
            word = ((int(weight.real) & 0x3FFFF) << 18) | (int(weight.imag) & 0x3FFFF)
            commands.append(f"W {channel * 512 + index:03x} {word:09x}")
    if reset_before == "processing":
        commands.append("X P 3")
    if number == 0:
        # upset weight 3 of channel A (odd bank of lane 0, word 1), which the
        # read must correct and the scrubber must repair
        commands.append("E 1 1 20")
    commands.append("S " + " ".join(f"{descriptor[key] & 0xFFFFFFFF:x}" for key in
                                    ("pulse", "window", "log2n", "replica", "weight_set", "live",
                                     "flags", "norm_exponent", "spacing")))
    for pass_number in range(params.PASSES):
        lane0, lane1 = beam.pass_channels(pass_number)
        if early_depart is not None and pass_number == params.PASSES - 1:
            commands.append("R")
        for index in range(bins):
            if early_depart is not None and pass_number == params.PASSES - 1:
                # depart while the last pass is still writing, then hold that pass
                # long enough for a reader that does not follow it to run ahead
                if index == early_depart:
                    commands.append("P")
                if index == early_depart + 10:
                    commands.append("G 200")
            if rng.random() < 0.1:
                commands.append(f"G {rng.randint(1, 3)}")
            fields = []
            for lane, channel in enumerate((lane0, lane1)):
                real, imag, exponent = lines[channel]
                flags = lane_flags[lane] if (pass_number == 2 and index == 7) else 0
                fields += [f"{int(real[index]) & 0xFFFFFFFF:x}", f"{int(imag[index]) & 0xFFFFFFFF:x}",
                           f"{exponent:x}", f"{flags:x}"]
            commands.append(f"D {pass_number} {index:x} " + " ".join(fields))
        commands.append("G 24")
    if number == 0:
        commands.append("C 1 1")
    if early_depart is None:
        commands.append("R")
        commands.append("P")
    inject_bin = window - 20
    if inject:
        commands.append(f"I {inject} {inject_bin:x} 300")
    if reset_during == "output":
        commands.append("G 300")
        commands.append("X O 3")

    trailer_flags = descriptor["flags"] | (lane_flags[0] | lane_flags[1] if bins > 7 else 0)
    header_flags = descriptor["flags"] & DEPARTURE_MASK
    samples = [((int(i) & 0xFFFF) >> 8 << 24) | ((int(q) & 0xFFFF) >> 8 << 16)
               | ((int(i) & 0xFF) << 8) | (int(q) & 0xFF)
               for i, q in zip(result["out_i"], result["out_q"])]
    largest = max(exponents)
    if header_invalid:
        samples, largest = [0] * window, 0
    else:
        if any(result["saturation"].values()):
            trailer_flags |= 1 << FLAG_SATURATED
        if inject == INJECT_DOUBLE:
            trailer_flags |= 1 << FLAG_LINE_DOUBLE
    expected = dict(
        number=number,
        header=[descriptor["pulse"],
                (window << 16) | (descriptor["log2n"] << 8) | descriptor["replica"],
                (descriptor["weight_set"] << 24) | (descriptor["live"] << 16) | header_flags, 0],
        samples=samples,
        trailer=[(largest << 24) | trailer_flags, 0],
        loose_bin=inject_bin if inject == INJECT_DOUBLE and not header_invalid else None,
        disturbed=reset_during is not None,
        same_lead=header_invalid,
        saturation=result["saturation"])
    return commands, expected


def make(args):
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    commands, expected = [], []
    plan = json.loads(PLAN_FILE.read_text())
    for number, case in enumerate(plan):
        case = dict(case, inject=INJECTIONS[case["inject"]])
        line_commands, line_expected = make_line(rng, number, **case)
        # a processing reset before a line's start cuts off the line still leaving
        if case.get("reset_before") == "processing" and expected:
            expected[-1]["disturbed"] = True
        commands += line_commands
        expected.append(line_expected)
    commands.append("R")
    (out / "commands.txt").write_text("\n".join(commands) + "\n")
    (out / "expected.json").write_text(json.dumps(expected, indent=1))


def read_hex(path, fields):
    """Signed fields of a vector file, first field in the top bits."""
    rows = []
    for text in Path(path).read_text().split():
        value = int(text, 16)
        row = []
        for bits in reversed(fields):
            field = value & ((1 << bits) - 1)
            row.append(field - (1 << bits) if field >> (bits - 1) else field)
            value >>= bits
        rows.append(tuple(reversed(row)))
    return rows


def from_vectors(args):
    """Commands and expected words for one line of the model's beam vectors."""
    source = Path(args.vectors)
    readme = (source / "README").read_text()
    found = {key: re.search(rf"{key} (-?\d+)", readme) for key in
             ("log2n", "window", "spacing_log2", "norm exponent", "saturated")}
    if not all(found.values()):
        raise ValueError(f"README of {source} lacks a field")
    log2n, window, spacing, norm_exponent, saturated = (int(found[key].group(1)) for key in found)
    width = params.IFFT_OUT_WIDTH
    text = (ROOT / "rtl/pkg/dbf_pkg.sv").read_text()
    found_width = re.search(r"localparam int IFFT_OUT_WIDTH\s*=\s*(\d+);", text)
    if not found_width or int(found_width.group(1)) != width:
        raise ValueError("the vectors' IFFT_OUT_WIDTH differs from dbf_pkg.sv")

    lanes = [read_hex(source / f"lane_{name}.hex", (width, width)) for name in "ABCDEFGH"]
    exponents = [row[0] & 0xFF for row in read_hex(source / "exponents.hex", (8,))]
    weights = Path(source / "weights.hex").read_text().split()
    outputs = read_hex(source / "output.hex", (16, 16))
    per_channel = len(weights) // params.CHANNELS

    commands = [f"W {channel * 512 + index:03x} {weights[channel * per_channel + index]}"
                for channel in range(params.CHANNELS) for index in range(per_channel)]
    rng = random.Random(args.seed)
    pulse, replica, weight_set = rng.getrandbits(32), rng.getrandbits(8), rng.getrandbits(8)
    commands.append(f"S {pulse:x} {window:x} {log2n:x} {replica:x} {weight_set:x} ff 0 "
                    f"{norm_exponent & 0xFF:x} {spacing:x}")
    for pass_number in range(params.PASSES):
        lane0, lane1 = beam.pass_channels(pass_number)
        for index in range(1 << log2n):
            fields = []
            for channel in (lane0, lane1):
                real, imag = lanes[channel][index]
                fields += [f"{real & 0xFFFFFFFF:x}", f"{imag & 0xFFFFFFFF:x}", f"{exponents[channel]:x}", "0"]
            commands.append(f"D {pass_number} {index:x} " + " ".join(fields))
        commands.append("G 24")
    commands += ["R", "P", "R"]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "commands.txt").write_text("\n".join(commands) + "\n")
    samples = [((i & 0xFFFF) >> 8 << 24) | ((q & 0xFFFF) >> 8 << 16) | ((i & 0xFF) << 8) | (q & 0xFF)
               for i, q in outputs]
    flags = (1 << FLAG_SATURATED) if saturated else 0
    expected = [dict(number=0, header=[pulse, (window << 16) | (log2n << 8) | replica,
                                       (weight_set << 24) | (0xFF << 16) | flags, 0],
                     samples=samples, trailer=[(max(exponents) << 24) | flags, 0],
                     loose_bin=None, loose_flags=flags)]
    (out / "expected.json").write_text(json.dumps(expected, indent=1))


def check(args):
    expected = json.loads(Path(args.expected).read_text())
    leads = []
    if args.log:
        leads = [int(found) for found in re.findall(r"line lead (\d+) cycles", Path(args.log).read_text())]
    words = []
    for number, text in enumerate(Path(args.words).read_text().splitlines()):
        fields = text.split()
        if len(fields) != 3:
            raise ValueError(f"words line {number + 1}: {text!r}")
        words.append((int(fields[0]), int(fields[1], 16), int(fields[2])))

    failures = 0
    position = 0
    for number, want in enumerate(expected):
        if want.get("disturbed"):
            # a reset cut this line short: only the next line's header must follow
            following = expected[number + 1]["header"][0] if number + 1 < len(expected) else None
            start = position
            while position < len(words) and not (words[position][0] == KIND_HEADER
                                                 and words[position][1] == following):
                position += 1
            print(f"line {want['number']}: cut by a reset, {position - start} words skipped")
            continue
        problems = []
        count = 4 + len(want["samples"]) + 2
        got = words[position:position + count]
        position += count
        kinds = [KIND_HEADER] * 4 + [KIND_SAMPLE] * len(want["samples"]) + [KIND_TRAILER] * 2
        if len(got) != count:
            problems.append(f"{len(got)} words, expected {count}")
        else:
            if [kind for kind, _, _ in got] != kinds:
                problems.append("word kinds out of order")
            if any(error for _, _, error in got):
                problems.append("uncorrectable word out of the crossing")
            values = [value for _, value, _ in got]
            names = ([f"header {i}" for i in range(4)] + [f"bin {i}" for i in range(len(want["samples"]))]
                     + [f"trailer {i}" for i in range(2)])
            loose = want.get("loose_flags", 0)
            for name, value, wanted in zip(names, values, want["header"] + want["samples"] + want["trailer"]):
                if name in ("header 2", "trailer 0"):
                    value, wanted = value & ~loose, wanted & ~loose
                if value != wanted and name != f"bin {want['loose_bin']}":
                    problems.append(f"{name}: {value:08x}, expected {wanted:08x}")
        # a header-invalid line must start on the timing of a computed one
        if want.get("same_lead"):
            if len(leads) != len(expected):
                problems.append(f"{len(leads)} line leads in the log, expected {len(expected)}")
            elif leads[number] != leads[0]:
                problems.append(f"lead {leads[number]} cycles, line 0 took {leads[0]}")
        status = "ok" if not problems else "FAIL: " + "; ".join(problems[:4])
        print(f"line {want['number']}: {len(want['samples'])} bins: {status}")
        failures += bool(problems)
    if position != len(words):
        print(f"FAIL: {len(words) - position} words beyond the expected lines")
        failures += 1
    checked = sum(1 for want in expected if not want.get("disturbed"))
    print(f"{checked - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("make")
    making.add_argument("--seed", type=int, default=1)
    making.add_argument("--out", required=True)
    converting = commands.add_parser("vectors")
    converting.add_argument("--vectors", required=True)
    converting.add_argument("--seed", type=int, default=1)
    converting.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--words", required=True)
    checking.add_argument("--expected", required=True)
    checking.add_argument("--log", help="simulation log with the lead of every departure")
    args = parser.parse_args()
    if args.command == "make":
        make(args)
        return 0
    if args.command == "vectors":
        from_vectors(args)
        return 0
    try:
        return check(args)
    except (ValueError, OSError) as error:
        print(f"FAIL: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
