"""Quantization loss of the bit-exact chain against double precision.

Run as `python3 -m dbf_model.quantization --out DIR`, or with --quick for CI.
"""

import argparse
import math
import os
import subprocess
import sys
import time
from dataclasses import dataclass

import numpy as np

from . import beam, compress, fixed, ideal, params, replica, transform

AMPLITUDE = (1 << (params.SAMPLE_BITS - 1)) - 1
NOISE_RMS = 1.0
BANDWIDTH = 0.8
MAIN_LOBE = 1
SPACING_LOG2 = 6
TARGET_DB = 0.3


def chirp(length, bandwidth=BANDWIDTH):
    """Unit linear chirp sweeping -B/2 to +B/2 of the sample rate."""
    k = np.arange(length)
    return np.exp(1j * np.pi * bandwidth * (k * k / length - k))


@dataclass(frozen=True)
class Case:
    log2n: int
    window: int
    length: int
    weights: str
    seed: int = 1

    @property
    def label(self):
        return f"N={1 << self.log2n} W={self.window} L={self.length} {self.weights}"


def weight_breakpoints(kind, window, spacing_log2, rng):
    """Unit-magnitude breakpoints (8, count), unrounded, in units of 2^-16."""
    count = ((window - 1) >> spacing_log2) + 2
    position = np.arange(count) * (1 << spacing_log2) / window
    channel = np.arange(params.CHANNELS)[:, None]
    if kind == "uniform":
        phase = np.zeros((params.CHANNELS, count))
    elif kind == "taper":
        phase = channel * (0.3 + 1.9 * position[None, :])
    elif kind == "steep":
        phase = channel * (np.pi * (0.9 - 0.6 * position[None, :]))
    elif kind == "random":
        phase = rng.uniform(-np.pi, np.pi, (params.CHANNELS, count))
    else:
        raise ValueError(kind)
    return np.exp(1j * phase) * (1 << params.WEIGHT_FRAC)


def round_weights(breakpoints):
    top = (1 << (params.WEIGHT_WIDTH - 1)) - 1
    real = np.clip(np.floor(breakpoints.real + 0.5), -top - 1, top)
    imag = np.clip(np.floor(breakpoints.imag + 0.5), -top - 1, top)
    return real + 1j * imag


def quantize_samples(clean, rng):
    top = AMPLITUDE
    noisy = clean + NOISE_RMS * (rng.standard_normal(clean.shape) + 1j * rng.standard_normal(clean.shape))
    real = np.clip(np.floor(noisy.real + 0.5), -top - 1, top)
    imag = np.clip(np.floor(noisy.imag + 0.5), -top - 1, top)
    return real + 1j * imag


def psnr(beam_values, reference, peak_bin, window):
    """Peak power over the mean power of (beam - reference) outside the main lobe."""
    bins = np.arange(window)
    outside = np.abs(bins - peak_bin) > MAIN_LOBE
    noise = np.mean(np.abs(beam_values[outside] - reference[outside]) ** 2)
    lobe = slice(max(peak_bin - MAIN_LOBE, 0), peak_bin + MAIN_LOBE + 1)
    peak = np.max(np.abs(beam_values[lobe]) ** 2)
    return peak, noise


def sidelobes(beam_values, peak_bin):
    """Peak and integrated sidelobe level in dB."""
    power = np.abs(beam_values) ** 2
    bins = np.arange(power.size)
    lobe = np.abs(bins - peak_bin) <= MAIN_LOBE
    psl = 10 * math.log10(power[~lobe].max() / power[peak_bin])
    isl = 10 * math.log10(power[~lobe].sum() / power[lobe].sum())
    return psl, isl


def run_case(case, arithmetic=params.DEFAULT):
    rng = np.random.default_rng(case.seed)
    log2n, window, length = case.log2n, case.window, case.length
    if window + length - 1 > (1 << log2n) or length > window:
        raise ValueError(f"{case.label}: echo does not fit")
    pulse = chirp(length)
    bins = replica.replica_spectrum(pulse, log2n)
    bins_ideal = replica.replica_ideal(pulse, log2n)
    norm_exponent = replica.norm_exponent(bins, log2n, window, arithmetic=arithmetic)

    # steer the echo so the weights add it coherently at its range bin
    delay = int(rng.integers(0, window - length + 1))
    breakpoints = weight_breakpoints(case.weights, window, SPACING_LOG2, rng)
    weights = round_weights(breakpoints)
    steering = np.array([ideal.interpolate_weights(breakpoints[c], SPACING_LOG2, window)[delay]
                         for c in range(params.CHANNELS)])
    steering = np.conj(steering) / np.abs(steering)

    lines_fixed, lines_float, lines_clean = [], [], []
    for channel in range(params.CHANNELS):
        clean = np.zeros(window, dtype=np.complex128)
        clean[delay:delay + length] = AMPLITUDE * pulse * steering[channel]
        samples = quantize_samples(clean, rng)
        lines_fixed.append(compress.compress_line(samples, bins, log2n, arithmetic))
        lines_float.append(ideal.compress_line(samples, bins_ideal, log2n, arithmetic.replica_shift,
                                               arithmetic.fft_input_frac))
        lines_clean.append(ideal.compress_line(clean, bins_ideal, log2n, arithmetic.replica_shift,
                                               arithmetic.fft_input_frac))

    fixed_beam = beam.beam_line(lines_fixed, weights, SPACING_LOG2, norm_exponent, window, arithmetic)
    float_beam = ideal.beam_line(lines_float, breakpoints, SPACING_LOG2, norm_exponent, window)
    clean_beam = ideal.beam_line(lines_clean, breakpoints, SPACING_LOG2, norm_exponent, window)

    frac = float(1 << arithmetic.beam_frac)
    beam_fixed = (fixed_beam["acc_re"] + 1j * fixed_beam["acc_im"]) / frac
    beam_output = fixed_beam["out_i"].astype(np.float64) + 1j * fixed_beam["out_q"]
    beam_float = float_beam / frac
    beam_clean = clean_beam / frac

    peak_fixed, noise_fixed = psnr(beam_fixed, beam_clean, delay, window)
    peak_float, noise_float = psnr(beam_float, beam_clean, delay, window)
    peak_output, noise_output = psnr(beam_output, beam_clean, delay, window)
    float_psnr = peak_float / noise_float

    # per-channel loss at the normalizer output, before the weights
    channel_loss = []
    for channel in range(params.CHANNELS):
        line_fixed = (fixed_beam["norm_re"][channel] + 1j * fixed_beam["norm_im"][channel]) / frac
        line_float = ideal.normalize(lines_float[channel], norm_exponent, window) / frac
        line_clean = ideal.normalize(lines_clean[channel], norm_exponent, window) / frac
        peak_a, noise_a = psnr(line_fixed, line_clean, delay, window)
        peak_b, noise_b = psnr(line_float, line_clean, delay, window)
        channel_loss.append(10 * math.log10((peak_b / noise_b) / (peak_a / noise_a)))

    psl_fixed, isl_fixed = sidelobes(beam_fixed, delay)
    psl_float, isl_float = sidelobes(beam_float, delay)
    return {
        "case": case,
        "norm_exponent": norm_exponent,
        "peak_output_lsb": math.sqrt(peak_fixed),
        "psnr_float_db": 10 * math.log10(float_psnr),
        "loss_db": 10 * math.log10(float_psnr / (peak_fixed / noise_fixed)),
        "output_loss_db": 10 * math.log10(float_psnr / (peak_output / noise_output)),
        "channel_loss_db": max(channel_loss),
        "psl_fixed": psl_fixed, "psl_float": psl_float,
        "isl_fixed": isl_fixed, "isl_float": isl_float,
        "saturated": fixed_beam["saturated"],
    }


# sweep

LENGTHS = {13: (64, 512, 1500, 2193), 12: (64, 512, 1024, 2048), 11: (64, 256, 512, 1024)}
WEIGHT_KINDS = ("uniform", "taper", "steep", "random")
QUICK_CASES = (
    Case(13, 6000, 2193, "uniform"), Case(13, 6000, 1500, "random"),
    Case(12, 2049, 2048, "uniform"), Case(12, 3073, 1024, "taper"),
    Case(11, 1025, 1024, "uniform"), Case(11, 1537, 512, "steep"),
)


def largest_window(log2n, length):
    return min(params.WINDOW_MAX_TESTED, (1 << log2n) - length + 1)


def sweep_cases(seeds):
    cases = []
    for log2n in (13, 12, 11):
        for length in LENGTHS[log2n]:
            for kind in WEIGHT_KINDS:
                for seed in seeds:
                    cases.append(Case(log2n, largest_window(log2n, length), length, kind, seed))
    # the longest window of the later 6,600-sample change
    for kind in WEIGHT_KINDS:
        for seed in seeds:
            cases.append(Case(13, params.WINDOW_MAX, (1 << 13) - params.WINDOW_MAX + 1, kind, seed))
    return cases


PLAN = params.DEFAULT.with_changes(
    replica_shift=15, fft_width=17, fft_input_frac=0, bfp_target=13, fft_shift=((0,) * 13,) * 3, ifft_in_width=17,
    ifft_shift=(1,) * 10 + (0, 0, 0), ifft_width=(17,) * 10 + (18, 19, 20), norm_width=20, beam_frac=4)
DRAFT = params.DEFAULT.with_changes(
    replica_shift=15, fft_width=17, fft_input_frac=0, bfp_target=13, fft_shift=((0,) * 13,) * 3, ifft_in_width=17,
    ifft_shift=(1, 1, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1),
    ifft_width=(17, 17, 17, 18, 18, 19, 19, 20, 20, 21, 21, 22, 22), beam_frac=6)


def _fft18():
    return params.DEFAULT.with_changes(fft_width=18, bfp_target=14, fft_input_frac=2)


def _with_bounds(arithmetic):
    widths = transform.required_widths(arithmetic)
    return arithmetic.with_changes(ifft_in_width=widths["ifft_in"], ifft_width=widths["ifft"])


VARIANTS = (
    ("plan: 17-bit FFT and IFFT to stage 10, 20 bits after, BEAM_FRAC 4, half-up", PLAN, False),
    ("draft package: 17-bit FFT, IFFT 17 to 22, BEAM_FRAC 6, half-up", DRAFT, False),
    ("chosen widths, half-up rounding", params.DEFAULT, False),
    ("chosen, FFT 18 bits (target 14, 2 input fraction bits)", None, True),
    ("chosen, no FFT input fraction bits", params.DEFAULT.with_changes(
        fft_input_frac=0, fft_shift=((0,) * 13,) * 3), True),
    ("chosen, IFFT shifts 1,1,0,1,0,1,0,1,0,1,0,1,1, one bit narrower", None, True),
    ("chosen, replica product rounded by 15 bits, IFFT one bit narrower", None, True),
    ("chosen, BEAM_FRAC 4", params.DEFAULT.with_changes(beam_frac=4, norm_width=20), True),
    ("chosen, BEAM_FRAC 6", params.DEFAULT.with_changes(beam_frac=6, norm_width=22), True),
    ("chosen, BEAM_FRAC 7", params.DEFAULT.with_changes(beam_frac=7, norm_width=23), True),
    ("chosen, no look-ahead, every IFFT stage aligns", params.DEFAULT.with_changes(align_block=0), True),
    ("chosen, look-ahead over 512 samples", params.DEFAULT.with_changes(align_block=512), True),
    ("chosen", params.DEFAULT, True),
)


def variant_arithmetic(index):
    label, arithmetic, half_even = VARIANTS[index]
    if arithmetic is None and "FFT 18" in label:
        arithmetic = _with_bounds(_fft18())
    elif arithmetic is None and "replica" in label:
        arithmetic = _with_bounds(params.DEFAULT.with_changes(replica_shift=15))
    elif arithmetic is None:
        arithmetic = _with_bounds(params.DEFAULT.with_changes(ifft_shift=(1, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1)))
    return label, arithmetic, half_even


def _run(job):
    case, variant = job
    if variant is None:
        fixed.HALF_EVEN = True
        return run_case(case)
    _, arithmetic, half_even = variant_arithmetic(variant)
    fixed.HALF_EVEN = half_even
    try:
        return run_case(case, arithmetic)
    except OverflowError as error:
        return {"case": case, "error": str(error)}
    finally:
        fixed.HALF_EVEN = True


def git_describe():
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    result = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=root,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0 or not result.stdout.strip():
        raise RuntimeError("git describe failed: " + result.stderr.strip())
    return result.stdout.strip()


def _table(rows, header):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    return "\n".join(lines)


def write_report(path, results, variants, describe, quick, elapsed):
    worst = max(results, key=lambda r: r["loss_db"])
    worst_channel = max(results, key=lambda r: r["channel_loss_db"])
    failed = [r for r in results if r["loss_db"] > TARGET_DB or r["saturated"]]
    a = params.DEFAULT
    text = []
    text.append("# Quantization report\n")
    command = "python3 -m dbf_model.quantization" + (" --quick" if quick else "")
    text.append(f"Generated by `{command}` on tree `{describe}`, {len(results)} cases in {elapsed:.0f} s.\n")
    text.append(
        "Both chains take the same 12-bit samples of a full-scale linear chirp (amplitude 2,047, "
        f"bandwidth {BANDWIDTH} of the sample rate) on all eight channels, with receiver noise of "
        "1 LSB rms per component. The echo lies inside the window and is steered so that the "
        "weights add it coherently. Loss is the drop in peak signal to noise ratio of the beam "
        "before the 16-bit output rounding, against the unrounded double-precision beam at the same "
        "scale. Noise is the mean power, over the bins outside the main lobe "
        f"(more than {MAIN_LOBE} bin from the peak), of a beam minus the noise-free double-precision beam. "
        f"The target is {TARGET_DB} dB in every case (0.5 dB less 0.2 dB in hand).\n")
    text.append(f"Result: worst loss {worst['loss_db']:.3f} dB ({worst['case'].label}, seed {worst['case'].seed}), "
                f"worst per-channel loss before the weights {worst_channel['channel_loss_db']:.3f} dB, "
                f"{len(failed)} cases over the target or saturated.\n")

    text.append("## Worst case by transform length\n")
    rows = []
    for log2n in (13, 12, 11):
        group = [r for r in results if r["case"].log2n == log2n]
        if not group:
            continue
        rows.append((str(1 << log2n), str(len(group)),
                     f"{max(r['loss_db'] for r in group):.3f}",
                     f"{max(r['channel_loss_db'] for r in group):.3f}",
                     f"{max(r['output_loss_db'] for r in group):.2f}",
                     f"{max(abs(r['psl_fixed'] - r['psl_float']) for r in group):.4f}",
                     f"{max(abs(r['isl_fixed'] - r['isl_float']) for r in group):.4f}"))
    text.append(_table(rows, ("N", "cases", "beam loss dB", "channel loss dB", "with 16-bit rounding dB",
                              "PSL difference dB", "ISL difference dB")) + "\n")

    text.append("## Widths fixed by this report\n")
    rows = [
        ("Rounding", "ties to even", "half up", "half-up bias adds coherently over channels"),
        ("FFT mantissa", f"{a.fft_width} bits", "17 bits", "17 and 18 bits miss the target"),
        ("FFT input fraction bits", f"{a.fft_input_frac}", "0", "the first twiddle rounding falls below the sample LSB"),
        ("BFP target", f"{a.bfp_target} bits", "13 bits", "follows the mantissa"),
        ("FFT fixed shift", "stage 4, 8,192 points", "none", "keeps 19 bits with 3 fraction bits"),
        ("Replica product shift", f"{a.replica_shift}", "15", "one more bit into the IFFT, no more block RAM"),
        ("IFFT input", f"{a.ifft_in_width} bits", "17 bits", "product of a 19-bit FFT output"),
        ("IFFT look-ahead block", f"{a.align_block} samples", "none",
         f"only IFFT stages {a.align_block.bit_length()} to 13 align, by at most "
         f"{transform.align_distance_max(a)} bits"),
        ("IFFT stages 1 to 13", " ".join(str(w) for w in a.ifft_width), "17 to stage 10, then 18 19 20",
         "proven by bound arithmetic for the shifts " + "".join(str(s) for s in a.ifft_shift)),
        ("NORM_WIDTH", f"{a.norm_width} bits", "20 bits", "one channel can reach full output scale"),
        ("BEAM_FRAC", f"{a.beam_frac}", "4", "beam noise is 0.07 output LSB rms at 108 dB"),
        ("BEAM_WIDTH", f"{a.beam_width} bits", "21 bits", "16 + 1 + BEAM_FRAC"),
    ]
    text.append(_table(rows, ("Quantity", "Chosen", "Plan", "Reason")) + "\n")

    if variants:
        text.append("## Alternatives on the worst cases\n")
        labels = [c.label for c in QUICK_CASES]
        rows = []
        for label, values in variants:
            rows.append([label] + values)
        text.append(_table(rows, ["Arithmetic"] + labels) + "\n")
        text.append("Figures are the beam loss in dB. A dash marks a case that overflowed.\n")

    text.append("## Every case, worst over the noise seeds\n")
    groups = {}
    for r in results:
        c = r["case"]
        groups.setdefault((c.log2n, c.window, c.length, c.weights), []).append(r)
    rows = []
    for (log2n, window, length, weights), group in groups.items():
        first = group[0]
        rows.append((str(1 << log2n), str(window), str(length), weights, str(len(group)),
                     str(first["norm_exponent"]), f"{first['peak_output_lsb']:.0f}",
                     f"{first['psnr_float_db']:.1f}",
                     f"{np.mean([r['loss_db'] for r in group]):.3f}",
                     f"{max(r['loss_db'] for r in group):.3f}",
                     f"{max(r['channel_loss_db'] for r in group):.3f}",
                     f"{max(r['output_loss_db'] for r in group):.2f}",
                     f"{first['psl_fixed']:.2f} / {first['psl_float']:.2f}",
                     f"{first['isl_fixed']:.2f} / {first['isl_float']:.2f}",
                     "yes" if any(r["saturated"] for r in group) else "no"))
    text.append(_table(rows, ("N", "W", "L", "weights", "seeds", "E_norm", "peak LSB", "PSNR float dB",
                              "mean loss dB", "worst loss dB", "channel loss dB", "with 16-bit rounding dB",
                              "PSL fixed / float dB", "ISL fixed / float dB", "saturated")) + "\n")
    text.append("E_norm, peak, PSNR and sidelobe levels are those of the first seed. ")
    text[-1] += ("The column with 16-bit rounding is the loss of the rounded output against the same "
                "unrounded double-precision beam. It is not part of the target, because the beam's "
                "receiver noise lies below one output LSB.\n")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return failed


def run_jobs(work, jobs):
    if jobs > 1:
        import multiprocessing
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            return pool.map(_run, work, chunksize=1)
    return [_run(job) for job in work]


def sweep_variant(index, seeds, jobs, describe, started):
    cases = sweep_cases(range(1, seeds + 1))
    results = run_jobs([(case, index) for case in cases], jobs)

    overflowed = [r for r in results if "error" in r]
    finished = [r for r in results if "error" not in r]
    over = [r for r in finished if r["loss_db"] > TARGET_DB or r["saturated"]]
    label = variant_arithmetic(index)[0]
    print(f"variant {index} ({label}) on tree {describe}: {len(results)} cases in {time.time() - started:.0f} s")
    if finished:
        worst = max(finished, key=lambda r: r["loss_db"])
        print(f"worst loss {worst['loss_db']:.3f} dB ({worst['case']}), {len(over)} over the target, "
              f"{len(overflowed)} overflowed")
    else:
        print("every case overflowed")
    return 1 if over or overflowed or not finished else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dbf_model.quantization")
    parser.add_argument("--out", required=True)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--variant", type=int,
                        help="run the whole sweep in one of the alternative arithmetics and print its worst loss")
    args = parser.parse_args(argv)
    started = time.time()
    describe = git_describe()

    if args.variant is not None:
        if not 0 <= args.variant < len(VARIANTS):
            parser.error(f"--variant must be 0 to {len(VARIANTS) - 1}")
        return sweep_variant(args.variant, args.seeds, args.jobs, describe, started)

    cases = list(QUICK_CASES) if args.quick else sweep_cases(range(1, args.seeds + 1))
    jobs = [(case, None) for case in cases]
    if not args.quick:
        jobs += [(case, index) for index in range(len(VARIANTS)) for case in QUICK_CASES]
    outcome = run_jobs(jobs, args.jobs)

    results = outcome[:len(cases)]
    variants = []
    for index in range(len(VARIANTS) if not args.quick else 0):
        chunk = outcome[len(cases) + index * len(QUICK_CASES):len(cases) + (index + 1) * len(QUICK_CASES)]
        values = ["-" if "error" in r else f"{r['loss_db']:.3f}" for r in chunk]
        variants.append((variant_arithmetic(index)[0], values))

    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "quantization.md")
    failed = write_report(report, results, variants, describe, args.quick, time.time() - started)
    worst = max(r["loss_db"] for r in results)
    print(f"{report}: {len(results)} cases, worst loss {worst:.3f} dB, {len(failed)} failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
