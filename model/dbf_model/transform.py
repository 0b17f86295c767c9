"""Radix-2^2 single-path delay feedback FFT and IFFT of the compression lane.

Both transforms are modelled on whole frames, one vectorized step per hardware
stage, in the stage order of the pipeline. The double-precision versions run
the same stages without rounding and are checked against numpy.fft.
"""

import numpy as np

from . import fixed, params

STAGES = params.LOG2N_MAX
BFP_STAGES = (4, 6, 8, 10, 12)
PAIR_ORDER = np.array([0, 2, 1, 3])


def fft_plan(log2n):
    """(stage, span, operation after the butterfly) for the stages that run."""
    plan = []
    for stage in range(STAGES + 1 - log2n, STAGES + 1):
        span = 1 << (STAGES - stage)
        if stage == STAGES:
            operation = None
        elif log2n == 12 and stage == 2:
            operation = "lone"
        elif stage % 2:
            operation = "minus_j"
        else:
            operation = "pair"
        plan.append((stage, span, operation))
    return plan


def ifft_plan(log2n):
    """(stage, span, operation before the butterfly) for the stages that run."""
    plan = []
    for stage in range(1, log2n + 1):
        span = 1 << (stage - 1)
        if stage == 1:
            operation = None
        elif log2n == 12 and stage == 12:
            operation = "lone"
        elif stage % 2:
            operation = "plus_j"
        else:
            operation = "pair"
        plan.append((stage, span, operation))
    return plan


def pair_exponents(span):
    """Twiddle exponents r * k of one block of 4 * span samples, shape (4, span)."""
    return PAIR_ORDER[:, None] * np.arange(span)[None, :]


def _butterfly(re, im, span):
    re = re.reshape(-1, 2, span)
    im = im.reshape(-1, 2, span)
    out_re = np.stack((re[:, 0] + re[:, 1], re[:, 0] - re[:, 1]), axis=1)
    out_im = np.stack((im[:, 0] + im[:, 1], im[:, 0] - im[:, 1]), axis=1)
    return out_re.reshape(-1), out_im.reshape(-1)


def _rotate_quarter(re, im, span, sign):
    """Multiply the last quarter of each block of 2 * span by sign * j."""
    re = re.reshape(-1, 2 * span).copy()
    im = im.reshape(-1, 2 * span).copy()
    quarter = slice(3 * span // 2, 2 * span)
    if sign < 0:
        re[:, quarter], im[:, quarter] = im[:, quarter].copy(), -re[:, quarter]
    else:
        re[:, quarter], im[:, quarter] = -im[:, quarter].copy(), re[:, quarter].copy()
    return re.reshape(-1), im.reshape(-1)


def _twiddle_table(operation, span, inverse):
    """Integer twiddles laid out over one block, and the block length."""
    if operation == "pair":
        size = 4 * span
        real, imag = fixed.twiddle(pair_exponents(span), size)
        real, imag = real.reshape(-1), imag.reshape(-1)
    else:
        size = 2 * span
        real, imag = fixed.twiddle(np.arange(span), size)
        real = np.concatenate((np.full(span, 1 << params.TWIDDLE_FRAC), real))
        imag = np.concatenate((np.zeros(span, dtype=np.int64), imag))
    if inverse:
        imag = -imag
    return real, imag, size


def _apply_twiddle(re, im, operation, span, inverse):
    real, imag, size = _twiddle_table(operation, span, inverse)
    re = re.reshape(-1, size)
    im = im.reshape(-1, size)
    out_re, out_im = fixed.complex_multiply_round(re, im, real, imag, params.TWIDDLE_FRAC)
    return out_re.reshape(-1), out_im.reshape(-1)


def _check(re, im, bits, where):
    if not (fixed.fits(re, bits) and fixed.fits(im, bits)):
        peak = int(max(np.abs(re).max(), np.abs(im).max()))
        raise OverflowError(f"{where}: {peak} does not fit {bits} bits")


def bfp_shift(re, im, block, target, width):
    """Shift of each sub-block of the given length, found from the OR of v ^ (v >>> (width - 1))."""
    sign = width - 1
    u = (re ^ (re >> sign)) | (im ^ (im >> sign))
    u = np.bitwise_or.reduce(u.reshape(-1, block), axis=1)
    return np.maximum(fixed.bit_length(u) - target, 0)


def fft_fixed(re, im, log2n, arithmetic=params.DEFAULT, trace=None):
    """Block floating point FFT. Returns mantissas and the exponent of every sample."""
    size = 1 << log2n
    re = np.asarray(re, dtype=np.int64).copy()
    im = np.asarray(im, dtype=np.int64).copy()
    assert re.shape == (size,) and im.shape == (size,)
    re <<= arithmetic.fft_input_frac
    im <<= arithmetic.fft_input_frac
    exponent = np.zeros(size, dtype=np.int64)
    width = arithmetic.fft_width
    shifts = arithmetic.fft_shift[log2n - 11]

    for stage, span, operation in fft_plan(log2n):
        re, im = _butterfly(re, im, span)
        if shifts[stage - 1]:
            re = fixed.round_shift(re, shifts[stage - 1])
            im = fixed.round_shift(im, shifts[stage - 1])
            exponent += shifts[stage - 1]
        _check(re, im, width, f"FFT stage {stage} butterfly")

        if operation == "minus_j":
            re, im = _rotate_quarter(re, im, span, -1)
        elif operation in ("pair", "lone"):
            re, im = _apply_twiddle(re, im, operation, span, inverse=False)
            _check(re, im, width, f"FFT stage {stage} twiddle")

        if stage in BFP_STAGES:
            block = 1 << (STAGES - stage)
            shift = bfp_shift(re, im, block, arithmetic.bfp_target, width)
            per_sample = np.repeat(shift, block)
            re = fixed.round_shift(re, per_sample)
            im = fixed.round_shift(im, per_sample)
            exponent += per_sample

        if trace is not None:
            trace.append(("fft", stage, re.copy(), im.copy(), exponent.copy()))
    return re, im, exponent


def align_distance_max(arithmetic=params.DEFAULT):
    """Largest exponent difference in the IFFT: every BFP step shifts by at most its headroom."""
    return len(BFP_STAGES) * (arithmetic.fft_width - 1 - arithmetic.bfp_target)


def _round_to(re, im, exponent, target, bound, where):
    difference = target - exponent
    if difference.min() < 0 or difference.max() > bound:
        raise ValueError(f"{where}: exponent difference {int(difference.max())} exceeds {bound}")
    return fixed.round_shift(re, difference), fixed.round_shift(im, difference)


def look_ahead(re, im, exponent, block, bound):
    """Rounds every sample to the largest exponent of its block of the given length."""
    largest = np.repeat(exponent.reshape(-1, block).max(axis=1), block)
    re, im = _round_to(re, im, exponent, largest, bound, "IFFT look-ahead")
    return re, im, largest


def ifft_fixed(re, im, exponent, log2n, arithmetic=params.DEFAULT, trace=None):
    """Block floating point IFFT with alignment and the fixed shift schedule."""
    size = 1 << log2n
    re = np.asarray(re, dtype=np.int64).copy()
    im = np.asarray(im, dtype=np.int64).copy()
    exponent = np.asarray(exponent, dtype=np.int64).copy()
    assert re.shape == (size,) and exponent.shape == (size,)
    input_width = arithmetic.ifft_in_width
    _check(re, im, input_width, "IFFT input")
    bound = align_distance_max(arithmetic)

    # Blocks up to align_block samples share one exponent from the start, so
    # the stages that merge them need no alignment.
    aligned = min(arithmetic.align_block, size)
    if aligned > 1:
        re, im, exponent = look_ahead(re, im, exponent, aligned, bound)
        _check(re, im, input_width, "IFFT look-ahead")

    for stage, span, operation in ifft_plan(log2n):
        if operation in ("pair", "lone"):
            re, im = _apply_twiddle(re, im, operation, span, inverse=True)
            _check(re, im, input_width, f"IFFT stage {stage} twiddle")
        elif operation == "plus_j":
            re, im = _rotate_quarter(re, im, span, +1)

        blocks = exponent.reshape(-1, 2, span)
        if np.any(blocks != blocks[:, :, :1]):
            raise ValueError(f"IFFT stage {stage}: exponent varies inside a block")
        larger = blocks[:, :, 0].max(axis=1)
        if 2 * span <= aligned or span == 1:
            if np.any(blocks[:, 0, 0] != blocks[:, 1, 0]):
                raise ValueError(f"IFFT stage {stage}: merged blocks differ in exponent")
        else:
            re, im = _round_to(re, im, exponent, np.repeat(larger, 2 * span), bound, f"IFFT stage {stage}")

        re, im = _butterfly(re, im, span)
        shift = arithmetic.ifft_shift[stage - 1]
        re = fixed.round_shift(re, shift)
        im = fixed.round_shift(im, shift)
        exponent = np.repeat(larger + shift, 2 * span)
        input_width = arithmetic.ifft_width[stage - 1]
        _check(re, im, input_width, f"IFFT stage {stage} output")

        if trace is not None:
            trace.append(("ifft", stage, re.copy(), im.copy(), exponent.copy()))
    return re, im, int(exponent[0])


def fft_structure(x, log2n):
    """The FFT stages in double precision, no rounding. Output in bit-reversed order."""
    x = np.asarray(x, dtype=np.complex128).copy()
    for stage, span, operation in fft_plan(log2n):
        blocks = x.reshape(-1, 2, span)
        x = np.stack((blocks[:, 0] + blocks[:, 1], blocks[:, 0] - blocks[:, 1]), axis=1)
        x = x.reshape(-1)
        if operation == "minus_j":
            blocks = x.reshape(-1, 2 * span)
            blocks[:, 3 * span // 2:] *= -1j
        elif operation in ("pair", "lone"):
            x = (x.reshape(-1, _block_length(operation, span)) * _ideal_twiddle(operation, span)).reshape(-1)
    return x


def ifft_structure(x, log2n):
    """The IFFT stages in double precision, unnormalized. Input in bit-reversed order."""
    x = np.asarray(x, dtype=np.complex128).copy()
    for stage, span, operation in ifft_plan(log2n):
        if operation in ("pair", "lone"):
            x = (x.reshape(-1, _block_length(operation, span)) * np.conj(_ideal_twiddle(operation, span))).reshape(-1)
        elif operation == "plus_j":
            blocks = x.reshape(-1, 2 * span)
            blocks[:, 3 * span // 2:] *= 1j
        blocks = x.reshape(-1, 2, span)
        x = np.stack((blocks[:, 0] + blocks[:, 1], blocks[:, 0] - blocks[:, 1]), axis=1).reshape(-1)
    return x


def _block_length(operation, span):
    return 4 * span if operation == "pair" else 2 * span


def _ideal_twiddle(operation, span):
    if operation == "pair":
        size = 4 * span
        return np.exp(-2j * np.pi * pair_exponents(span) / size).reshape(-1)
    size = 2 * span
    lower = np.exp(-2j * np.pi * np.arange(span) / size)
    return np.concatenate((np.ones(span), lower))



# bound arithmetic

ROUNDING = np.sqrt(0.5)


def twiddle_gain():
    """Largest magnitude of any integer twiddle, relative to 2^16."""
    largest = 0.0
    for log2m in range(1, STAGES + 1):
        real, imag = fixed.twiddle(np.arange(1 << log2m), 1 << log2m)
        largest = max(largest, float(np.sqrt(real.astype(float) ** 2 + imag.astype(float) ** 2).max()))
    return largest / (1 << params.TWIDDLE_FRAC)


def signed_bits(component):
    """Width of a signed word that holds every integer of magnitude <= component."""
    bits = 1
    while (1 << (bits - 1)) - 1 < component:
        bits += 1
    return bits


def _rotate_bound(component, magnitude, gain):
    component = max(component, np.floor(magnitude * gain + 0.5))
    return component, magnitude * gain + ROUNDING


def _shift_bound(component, magnitude, shift):
    if shift <= 0:
        return component, magnitude
    return np.floor(component / (1 << shift) + 0.5), magnitude / (1 << shift) + ROUNDING


def fft_bounds(log2n, arithmetic=params.DEFAULT):
    """Largest component after each FFT stage, and (component, magnitude) at the output."""
    gain = twiddle_gain()
    component = float(1 << (params.SAMPLE_BITS - 1 + arithmetic.fft_input_frac))
    magnitude = component * np.sqrt(2)
    shifts = arithmetic.fft_shift[log2n - 11]
    largest = {}
    for stage, span, operation in fft_plan(log2n):
        component, magnitude = 2 * component, 2 * magnitude
        component, magnitude = _shift_bound(component, magnitude, shifts[stage - 1])
        peak = component
        if operation in ("pair", "lone"):
            component, magnitude = _rotate_bound(component, magnitude, gain)
            peak = max(peak, component)
        if stage in BFP_STAGES:
            component = min(component, float(1 << arithmetic.bfp_target))
            magnitude = min(magnitude, component * np.sqrt(2))
        largest[stage] = peak
    return largest, (component, magnitude)


def product_bound(log2n, arithmetic=params.DEFAULT):
    """(component, magnitude) of the replica product for any 16-bit replica."""
    _, (component, magnitude) = fft_bounds(log2n, arithmetic)
    replica = float(1 << (params.REPLICA_WIDTH - 1))
    scale = float(1 << arithmetic.replica_shift)
    exact = min(2 * component * replica, magnitude * replica * np.sqrt(2))
    return np.floor(exact / scale + 0.5), magnitude * replica * np.sqrt(2) / scale + ROUNDING


def ifft_bounds(log2n, arithmetic=params.DEFAULT):
    """Largest component held by each IFFT stage: its output and the twiddle product formed from it."""
    gain = twiddle_gain()
    component, magnitude = product_bound(log2n, arithmetic)
    held = {0: component}
    for stage, span, operation in ifft_plan(log2n):
        if operation in ("pair", "lone"):
            component, magnitude = _rotate_bound(component, magnitude, gain)
            held[stage - 1] = max(held[stage - 1], component)
        component, magnitude = 2 * component, 2 * magnitude
        component, magnitude = _shift_bound(component, magnitude, arithmetic.ifft_shift[stage - 1])
        held[stage] = component
    return held


def required_widths(arithmetic=params.DEFAULT):
    """FFT width, IFFT input width and IFFT stage widths that no input can overflow."""
    fft_width = 0
    ifft_in = 0
    stages = [0] * STAGES
    for log2n in params.LOG2N_MODES:
        largest, _ = fft_bounds(log2n, arithmetic)
        fft_width = max(fft_width, max(signed_bits(v) for v in largest.values()))
        held = ifft_bounds(log2n, arithmetic)
        ifft_in = max(ifft_in, signed_bits(held[0]))
        for stage in range(1, log2n + 1):
            stages[stage - 1] = max(stages[stage - 1], signed_bits(held[stage]))
    return {"fft": fft_width, "ifft_in": ifft_in, "ifft": tuple(stages)}

