import numpy as np
import pytest

from dbf_model import fixed, params, transform

MODES = params.LOG2N_MODES


def snr_db(reference, value):
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(value - reference) ** 2))


def random_samples(rng, size, bits=params.SAMPLE_BITS):
    top = 1 << (bits - 1)
    return rng.integers(-top, top, size), rng.integers(-top, top, size)


# rounding

def test_round_ties_to_even():
    values = np.array([-7, -6, -5, -3, -2, -1, 1, 2, 3, 5, 6, 7])
    assert fixed.round_shift(values, 1).tolist() == [-4, -3, -2, -2, -1, 0, 0, 1, 2, 2, 3, 4]
    assert fixed.round_shift(np.array([2, 6, 10, -2, -6, 5]), 2).tolist() == [0, 2, 2, 0, -2, 1]
    assert fixed.round_shift(np.array([3, -3]), np.array([0, -2])).tolist() == [3, -12]


def test_round_has_no_bias():
    values = np.arange(-4096, 4096)
    for shift in (1, 2, 5):
        assert fixed.round_shift(values, shift).sum() * (1 << shift) == values.sum()


# twiddles

def test_twiddle_values():
    real, imag = fixed.twiddle(np.arange(8), 8)
    assert real.tolist() == [65536, 46341, 0, -46341, -65536, -46341, 0, 46341]
    assert imag.tolist() == [0, -46341, -65536, -46341, 0, 46341, 65536, 46341]


def test_twiddle_table_is_library_independent():
    assert fixed.twiddle_margin() > 1e-6


# structure against numpy.fft

@pytest.mark.parametrize("log2n", MODES)
def test_fft_structure(log2n):
    size = 1 << log2n
    rng = np.random.default_rng(log2n)
    x = rng.standard_normal(size) + 1j * rng.standard_normal(size)
    reference = np.fft.fft(x)[fixed.bitrev(np.arange(size), log2n)]
    assert np.allclose(transform.fft_structure(x, log2n), reference, atol=1e-9)


@pytest.mark.parametrize("log2n", MODES)
def test_ifft_structure(log2n):
    size = 1 << log2n
    rng = np.random.default_rng(log2n + 10)
    x = rng.standard_normal(size) + 1j * rng.standard_normal(size)
    stream = x[fixed.bitrev(np.arange(size), log2n)]
    assert np.allclose(transform.ifft_structure(stream, log2n), size * np.fft.ifft(x), atol=1e-8)


# fixed point against numpy.fft

@pytest.mark.parametrize("log2n", MODES)
def test_fixed_fft_snr(log2n):
    size = 1 << log2n
    rng = np.random.default_rng(3)
    real, imag = random_samples(rng, size)
    out_re, out_im, exponent = transform.fft_fixed(real, imag, log2n)
    value = (out_re + 1j * out_im) * 2.0 ** (exponent - params.FFT_INPUT_FRAC)
    reference = np.fft.fft(real + 1j * imag)[fixed.bitrev(np.arange(size), log2n)]
    assert snr_db(reference, value) > 78.0


@pytest.mark.parametrize("log2n", MODES)
def test_fixed_ifft_snr(log2n):
    size = 1 << log2n
    rng = np.random.default_rng(4)
    real, imag = random_samples(rng, size, params.IFFT_IN_WIDTH - 2)
    exponent = np.repeat(rng.integers(0, 4, size // 2), 2)
    out_re, out_im, line_exponent = transform.ifft_fixed(real, imag, exponent, log2n)
    natural = np.zeros(size, dtype=complex)
    natural[fixed.bitrev(np.arange(size), log2n)] = (real + 1j * imag) * 2.0 ** exponent
    assert snr_db(size * np.fft.ifft(natural), (out_re + 1j * out_im) * 2.0 ** line_exponent) > 80.0


# look-ahead alignment

def test_look_ahead_rounds_to_the_block_exponent():
    rng = np.random.default_rng(6)
    size = 4096
    real, imag = random_samples(rng, size, params.IFFT_IN_WIDTH)
    exponent = np.repeat(rng.integers(0, 16, size // 2), 2)
    out_re, out_im, out_exponent = transform.look_ahead(real, imag, exponent, 1024, 15)
    largest = np.repeat(exponent.reshape(-1, 1024).max(axis=1), 1024)
    assert np.array_equal(out_exponent, largest)
    assert np.array_equal(out_re, fixed.round_shift(real, largest - exponent))
    assert np.array_equal(out_im, fixed.round_shift(imag, largest - exponent))


@pytest.mark.parametrize("log2n", MODES)
def test_look_ahead_changes_nothing_when_blocks_agree(log2n):
    size = 1 << log2n
    rng = np.random.default_rng(7)
    real, imag = random_samples(rng, size, params.IFFT_IN_WIDTH - 2)
    exponent = np.repeat(rng.integers(0, 16, size // params.ALIGN_BLOCK), params.ALIGN_BLOCK)
    every_stage = params.DEFAULT.with_changes(align_block=0)
    expected = transform.ifft_fixed(real, imag, exponent, log2n, every_stage)
    result = transform.ifft_fixed(real, imag, exponent, log2n)
    assert all(np.array_equal(a, b) for a, b in zip(expected, result))


def test_stages_inside_the_block_see_one_exponent():
    size = 1 << 13
    rng = np.random.default_rng(9)
    real, imag = random_samples(rng, size, params.IFFT_IN_WIDTH - 2)
    exponent = np.repeat(rng.integers(0, 16, size // 2), 2)
    trace = []
    transform.ifft_fixed(real, imag, exponent, 13, trace=trace)
    for _, stage, _, _, stage_exponent in trace:
        block = max(params.ALIGN_BLOCK, 1 << stage)
        assert np.all(stage_exponent.reshape(-1, block) == stage_exponent.reshape(-1, block)[:, :1])


def test_exponent_spread_is_bounded():
    assert transform.align_distance_max() == 15
    size = 1 << 13
    exponent = np.zeros(size, dtype=np.int64)
    exponent[:2] = 15
    transform.ifft_fixed(np.ones(size), np.zeros(size), exponent, 13)
    exponent[:2] = 16
    with pytest.raises(ValueError, match="exceeds 15"):
        transform.ifft_fixed(np.ones(size), np.zeros(size), exponent, 13)


def test_unequal_exponents_in_a_merge_are_refused(monkeypatch):
    size = 1 << 11
    with pytest.raises(ValueError, match="IFFT stage 1"):
        transform.ifft_fixed(np.ones(size), np.zeros(size), np.arange(size) % 2, 11,
                             params.DEFAULT.with_changes(align_block=0))
    monkeypatch.setattr(transform, "look_ahead", lambda re, im, exponent, block, bound: (re, im, exponent))
    with pytest.raises(ValueError, match="IFFT stage 2: merged blocks differ"):
        transform.ifft_fixed(np.ones(size), np.zeros(size), np.repeat(np.arange(size // 2) % 2, 2), 11)


@pytest.mark.parametrize("log2n", MODES)
def test_tone_spreads_exponents_within_the_bound(log2n):
    """A full-scale tone concentrates the spectrum and gives the widest spread of BFP shifts."""
    size = 1 << log2n
    k = np.arange(size)
    tone = 2047 * np.exp(2j * np.pi * 101 * k / size)
    _, _, exponent = transform.fft_fixed(np.round(tone.real), np.round(tone.imag), log2n)
    spread = int(exponent.max() - exponent.min())
    assert 8 <= spread <= transform.align_distance_max()


def test_fft_impulse_is_exact():
    size = 1 << 13
    real = np.zeros(size, dtype=np.int64)
    imag = np.zeros(size, dtype=np.int64)
    real[0] = 1
    out_re, out_im, exponent = transform.fft_fixed(real, imag, 13)
    assert np.all(exponent == sum(params.FFT_SHIFT_8192)) and np.all(out_im == 0)
    assert np.all(out_re << exponent == 1 << params.FFT_INPUT_FRAC)


def test_fft_full_scale_exponent_fits():
    rng = np.random.default_rng(8)
    for log2n in MODES:
        size = 1 << log2n
        real = np.full(size, -2048)
        imag = rng.choice([-2048, 2047], size)
        _, _, exponent = transform.fft_fixed(real, imag, log2n)
        _, _, line_exponent = transform.ifft_fixed(np.full(size, 1 << 16), np.zeros(size, dtype=np.int64),
                                                   exponent, log2n)
        assert line_exponent < 1 << params.EXPONENT_BITS


# bound arithmetic

def test_widths_are_the_proven_ones():
    widths = transform.required_widths()
    assert widths["fft"] == params.FFT_WIDTH
    assert widths["ifft_in"] == params.IFFT_IN_WIDTH
    assert widths["ifft"] == params.IFFT_WIDTH
    assert max(params.IFFT_WIDTH) == params.IFFT_OUT_WIDTH


def test_ifft_bound_is_reached():
    """A constant input of the largest product reaches every stage width."""
    size = 1 << 13
    _, (fft_component, _) = transform.fft_bounds(13)
    largest = int(2 * fft_component * (1 << 15)) >> params.REPLICA_SHIFT
    trace = []
    transform.ifft_fixed(np.full(size, largest), np.zeros(size, dtype=np.int64),
                         np.zeros(size, dtype=np.int64), 13, trace=trace)
    for _, stage, real, _, _ in trace:
        assert transform.signed_bits(int(np.abs(real).max())) == params.IFFT_WIDTH[stage - 1]


@pytest.mark.parametrize("stage", range(1, 14))
def test_one_bit_short_overflows(stage):
    size = 1 << 13
    widths = list(params.IFFT_WIDTH)
    widths[stage - 1] -= 1
    short = params.DEFAULT.with_changes(ifft_width=tuple(widths))
    _, (fft_component, _) = transform.fft_bounds(13)
    largest = int(2 * fft_component * (1 << 15)) >> params.REPLICA_SHIFT
    with pytest.raises(OverflowError):
        transform.ifft_fixed(np.full(size, largest), np.zeros(size, dtype=np.int64),
                             np.zeros(size, dtype=np.int64), 13, short)
