#!/usr/bin/env python3
"""Write a compression lane case that the model's vector writer cannot express.

The files follow the model's lane vectors (input.hex, replica.hex, ifft_out.hex,
exponent.hex), with the arithmetic sizes read from rtl/pkg/dbf_pkg.sv. The
options cover a full-scale window, a window of any length, a FIFO that runs
empty once, which the lane answers with a zero sample, a second lane's
echoes against the same replica, and a tone whose spectrum leaves the IFFT
blocks far apart in exponent.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from dbf_model import compress, params, replica  # noqa: E402


def package_arithmetic():
    text = (ROOT / "rtl" / "pkg" / "dbf_pkg.sv").read_text()

    def table(name):
        """Stages 1 to 13 of a per-stage function such as ifft_width(stage), or None."""
        match = re.search(rf"function automatic int {name.lower()}\(input int stage\);\s*case \(stage\)(.*?)endcase",
                          text, re.S)
        if not match:
            return None
        values, default = {}, None
        for labels, value in re.findall(r"([\w\s,]+):\s*return\s+(\d+);", match.group(1)):
            if labels.strip() == "default":
                default = int(value)
            else:
                values.update((int(label), int(value)) for label in labels.split(","))
        if default is None and len(values) < 13:
            sys.exit(f"dbf_pkg.sv gives {name} for only some stages")
        return tuple(values.get(stage, default) for stage in range(1, 14))

    def array(name):
        values = table(name)
        if values is None:
            sys.exit(f"dbf_pkg.sv has no {name}")
        return values

    def scalar(name):
        match = re.search(rf"localparam int {name}\s*=\s*(\d+);", text)
        if not match:
            sys.exit(f"dbf_pkg.sv has no {name}")
        return int(match.group(1))

    def optional_scalar(name, default):
        match = re.search(rf"localparam int {name}\s*=\s*(\d+);", text)
        return int(match.group(1)) if match else default

    def optional_array(name):
        return table(name) or (0,) * 13

    arithmetic = params.DEFAULT.with_changes(
        fft_input_frac=optional_scalar("FFT_INPUT_FRAC", 0),
        fft_shift=(optional_array("FFT_SHIFT_2048"), optional_array("FFT_SHIFT_4096"),
                   optional_array("FFT_SHIFT_8192")),
        fft_width=scalar("FFT_WIDTH"), bfp_target=scalar("BFP_TARGET"),
        replica_shift=scalar("REPLICA_SHIFT"), ifft_in_width=scalar("IFFT_IN_WIDTH"),
        ifft_width=array("IFFT_WIDTH"), ifft_shift=array("IFFT_SHIFT"))
    return arithmetic, scalar("IFFT_OUT_WIDTH")


def chirp(length, rng):
    time = np.arange(length) - length / 2
    rate = rng.uniform(0.3, 0.9) / length
    return np.exp(1j * np.pi * rate * time ** 2)


def echo_window(pulse, window, rng, full_scale):
    top = (1 << (params.SAMPLE_BITS - 1)) - 1
    frame = np.zeros(window, dtype=np.complex128)
    for _ in range(rng.integers(1, 5)):
        delay = int(rng.integers(0, max(1, window - len(pulse) // 2)))
        span = min(len(pulse), window - delay)
        frame[delay:delay + span] += pulse[:span] * rng.uniform(0.1, 1.0) * np.exp(2j * np.pi * rng.random())
    frame += (rng.normal(size=window) + 1j * rng.normal(size=window)) * rng.uniform(1, 30)
    largest = max(np.abs(frame.real).max(), np.abs(frame.imag).max(), 1e-9)
    frame *= (top if full_scale else rng.uniform(0.05, 1.0) * top) / largest
    real = np.clip(np.floor(frame.real + 0.5), -top - 1, top)
    imag = np.clip(np.floor(frame.imag + 0.5), -top - 1, top)
    return real + 1j * imag


def tone_window(window, frequency, size, rng):
    top = (1 << (params.SAMPLE_BITS - 1)) - 1
    time = np.arange(window)
    frame = 0.99 * top * np.exp(2j * np.pi * frequency * time / size)
    frame += rng.normal(size=window) + 1j * rng.normal(size=window)
    real = np.clip(np.floor(frame.real + 0.5), -top - 1, top)
    imag = np.clip(np.floor(frame.imag + 0.5), -top - 1, top)
    return real + 1j * imag


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log2n", type=int, required=True, choices=params.LOG2N_MODES)
    parser.add_argument("--window", type=int, required=True)
    parser.add_argument("--replica-length", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--echo-seed", type=int,
                        help="draw the echoes from this seed, keeping the replica of --seed")
    parser.add_argument("--full-scale", action="store_true")
    parser.add_argument("--empty-at", type=int, default=-1,
                        help="the FIFO runs empty once at this sample, so the lane pads a zero there")
    parser.add_argument("--tone", type=float,
                        help="a full-scale tone at this bin with one LSB of noise instead of echoes")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    size = 1 << args.log2n
    if args.window > size or args.replica_length > size:
        sys.exit("window and replica must fit the transform")
    rng = np.random.default_rng(args.seed)
    arithmetic, out_width = package_arithmetic()

    pulse = chirp(args.replica_length, rng)
    bins = replica.replica_spectrum(pulse, args.log2n)
    if args.echo_seed is not None:
        rng = np.random.default_rng(args.echo_seed)
    if args.tone is not None:
        samples = tone_window(args.window, args.tone, size, rng)
    else:
        samples = echo_window(pulse, args.window, rng, args.full_scale)
    seen = samples
    if args.empty_at >= 0:
        seen = np.concatenate((samples[:args.empty_at], [0], samples[args.empty_at:-1]))
    out_re, out_im, exponent = compress.compress_line(seen, bins, args.log2n, arithmetic)

    args.out.mkdir(parents=True, exist_ok=True)
    i_values = np.rint(samples.real).astype(np.int64) & 0xFFF
    q_values = np.rint(samples.imag).astype(np.int64) & 0xFFF
    (args.out / "input.hex").write_text("".join(f"{i << 12 | q:06x}\n" for i, q in zip(i_values, q_values)))
    bin_i = np.rint(bins.real).astype(np.int64) & 0xFFFF
    bin_q = np.rint(bins.imag).astype(np.int64) & 0xFFFF
    (args.out / "replica.hex").write_text("".join(f"{i << 16 | q:08x}\n" for i, q in zip(bin_i, bin_q)))
    mask = (1 << out_width) - 1
    digits = (2 * out_width + 3) // 4
    (args.out / "ifft_out.hex").write_text(
        "".join(f"{(int(r) & mask) << out_width | (int(i) & mask):0{digits}x}\n"
                for r, i in zip(out_re, out_im)))
    (args.out / "exponent.hex").write_text(f"{exponent:02x}\n")
    print(f"{args.out}: N={size} W={args.window} L={args.replica_length} exponent={exponent} "
          f"peak={int(max(np.abs(out_re).max(), np.abs(out_im).max()))}")


if __name__ == "__main__":
    main()
