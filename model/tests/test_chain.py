import json
import re
from pathlib import Path

import numpy as np
import pytest

from dbf_model import beam, chain, compress, library
from dbf_model.chain import Flag
from dbf_model.lane import Header, align, serialize
from dbf_model.line import receive
from dbf_model.sram_image import channel_base

ROOT = Path(__file__).resolve().parents[2]
PERIOD = 24_000          # symbols, 500 us at 48 Msymbol/s
WINDOW = 200


@pytest.fixture(scope="module")
def built():
    return library.load(ROOT / "tests" / "cases" / "library" / "example.json")


@pytest.fixture(scope="module")
def image(built):
    return built.image()


def echoes(built, seed, window=WINDOW):
    generator = np.random.default_rng(seed)
    chirp = built.replicas[0].chirp
    samples = np.zeros((8, window), dtype=complex)
    for channel in range(8):
        delay = 10 + 3 * channel
        samples[channel, delay:delay + 100] = np.round(chirp[:100] * 0.4)
        samples[channel] += generator.integers(-4, 5, window) + 1j * generator.integers(-4, 5, window)
    return samples


def expected_line(built, header, samples, live=(True,) * 8):
    entry = next(r for r in built.replicas if r.number == header.replica)
    weights = next(w for w in built.weight_sets if w.number == header.weight_set)
    lines = [compress.compress_line(samples[c] if live[c] else np.zeros(header.window), entry.bins, header.log2n)
             for c in range(8)]
    formed = beam.beam_line(lines, weights.weights, weights.spacing_log2, entry.norm_exponent, header.window)
    return formed["out_i"], formed["out_q"], max(e for _, _, e in lines)


def intervals(built, count, window=WINDOW, replica=0, weight_set=3, log2n=11):
    return [(Header(k, window, log2n, replica, weight_set), echoes(built, k, window)) for k in range(count)]


def test_constants_match_the_package():
    text = (ROOT / "rtl" / "pkg" / "dbf_pkg.sv").read_text()
    value = lambda name: int(re.search(rf"\b{name}\s*=\s*([\d_]+)", text).group(1).replace("_", ""))
    assert value("MIN_START_SPACING") == chain.MIN_START_SPACING
    assert value("START_DEPART") == chain.START_DEPART
    assert value("PROC_HZ") == chain.PROC_HZ
    for flag in Flag:
        assert value(f"FLAG_{flag.name}") == flag.value
    for name, symbol in [("IDLE", 0xBC), ("SOH", 0xFB), ("SOD", 0x5C), ("EOF", 0xFD), ("TRAIN", 0xB5)]:
        assert re.search(rf"SYM_{name}\s*=\s*8'h{symbol:02X}", text)


def test_clean_run_bit_exact_with_skew(built, image):
    sent = intervals(built, 3)
    symbols = chain.transmit(sent, PERIOD)
    results = chain.run_bits([serialize(s, skew=7 * lane) for lane, s in enumerate(symbols)], image)
    assert [r.line.pulse_count for r in results] == [0, 1, 2]
    for k, (result, (header, samples)) in enumerate(zip(results, sent)):
        out_i, out_q, largest = expected_line(built, header, samples)
        assert np.array_equal(result.line.out_i, out_i) and np.array_equal(result.line.out_q, out_q)
        assert result.line.flags == 0 and result.line.live_mask == 0xFF
        assert result.line.largest_exponent == largest
        assert result.start.time == (16 + 64 + 8 + k * PERIOD) * 10
        assert result.departure - result.start.time == 456_000
    assert np.abs(results[0].line.out_i).max() > 300

    pairs = chain.output_symbols(results)
    received = receive(*[align(serialize(p, skew=3))[0] for p in pairs])
    assert [r.crc_ok for r in received] == [True] * 3
    assert [r.parse() for r in received] == [r.line for r in results]


def corrupt_header(symbols, lane_symbols_index, interval):
    """Replace the replica byte of one lane's header with another valid data symbol."""
    position = 16 + interval * PERIOD + 64 + 8 + 1 + 7
    stream = list(symbols[lane_symbols_index])
    stream[position] = 0x155 if stream[position] != 0x155 else 0x2AA
    symbols[lane_symbols_index] = stream


def test_one_bad_header_is_outvoted(built, image):
    sent = intervals(built, 1)
    symbols = chain.transmit(sent, PERIOD)
    corrupt_header(symbols, 2, 0)
    results = chain.run_symbols(symbols, image)
    assert len(results) == 1
    line = results[0].line
    assert line.live_mask == 0xFB
    assert line.header_flags == 1 << Flag.LANE_DISAGREE
    out_i, _, _ = expected_line(built, *sent[0], live=[c != 2 for c in range(8)])
    assert np.array_equal(line.out_i, out_i)


@pytest.mark.parametrize("bad, accepted", [(4, True), (5, False)])
def test_four_agreeing_lanes_are_needed(built, image, bad, accepted):
    symbols = chain.transmit(intervals(built, 1), PERIOD)
    for lane in range(bad):
        corrupt_header(symbols, lane, 0)
    assert len(chain.run_symbols(symbols, image)) == (1 if accepted else 0)


def test_split_vote_is_rejected(built, image):
    header = Header(0, WINDOW, 11, 0, 3)
    other = Header(9, WINDOW, 11, 0, 3)
    left = chain.transmit([(header, echoes(built, 0))], PERIOD)
    right = chain.transmit([(other, echoes(built, 0))], PERIOD)
    assert chain.run_symbols(left[:4] + right[4:], image) == []


def test_starts_closer_than_495_us_are_ignored(built, image):
    symbols = chain.transmit(intervals(built, 3), PERIOD - 500)   # 489.6 us apart
    results = chain.run_symbols(symbols, image)
    assert [r.line.pulse_count for r in results] == [0, 2]


def test_false_start_on_one_lane(built, image):
    sent = intervals(built, 2)
    symbols = chain.transmit(sent, PERIOD)
    # a whole valid frame on lane 5 in the gap, 200 us before the second start
    fake = chain.transmit([(Header(77, 10, 11, 0, 3), np.zeros((8, 10)))], 200)[5]
    position = 16 + PERIOD - 9_600
    symbols[5] = list(symbols[5][:position]) + list(fake[16:]) + list(symbols[5][position + len(fake) - 16:])
    results = chain.run_symbols(symbols, image)
    assert [r.line.pulse_count for r in results] == [0, 1]
    assert results[1].start.time == (16 + 64 + 8 + PERIOD) * 10


def test_lost_side(built, image):
    sent = intervals(built, 1)
    symbols = chain.transmit(sent, PERIOD)
    results = chain.run_symbols([None] * 4 + symbols[4:], image)
    line = results[0].line
    assert line.live_mask == 0xF0
    assert line.header_flags == 1 << Flag.LEFT_LOST
    out_i, out_q, _ = expected_line(built, *sent[0], live=[c >= 4 for c in range(8)])
    assert np.array_equal(line.out_i, out_i) and np.array_equal(line.out_q, out_q)


@pytest.mark.parametrize("window, wrapped", [(1793, False), (1794, True)])
def test_wrap_flag(built, image, window, wrapped):
    # replica 0 has L = 256 at N = 2048, so W + L - 1 > N from W = 1794
    symbols = chain.transmit(intervals(built, 1, window=window), PERIOD)
    line = chain.run_symbols(symbols, image)[0].line
    assert bool(line.header_flags & 1 << Flag.WRAP) == wrapped
    assert bool(line.flags & 1 << Flag.WRAP) == wrapped


@pytest.mark.parametrize("replica, log2n", [(7, 11), (0, 12)])
def test_invalid_header(built, image, replica, log2n):
    symbols = chain.transmit(intervals(built, 1, replica=replica, log2n=log2n), PERIOD)
    line = chain.run_symbols(symbols, image)[0].line
    assert line.header_flags == 1 << Flag.HEADER_INVALID
    assert not line.out_i.any() and not line.out_q.any()


@pytest.mark.parametrize("window, log2n, replica, flags", [
    (3000, 11, 0, 0x0801),      # W > N, and W + L - 1 > N with L = 256
    (2100, 11, 7, 0x0801),      # W > N, and an absent replica counts as L = 0
    (100, 10, 0, 0x0800),
    (0, 11, 0, 0x0800),
    (100, 16, 0, 0x0800),       # N = 65,536, where the low four bits alone would give N = 1
    (2000, 27, 0, 0x0800),      # the low four bits alone would read as N = 2,048 and wrap
])
def test_header_fault_leaves_w_zero_samples(image, window, log2n, replica, flags):
    symbols = chain.transmit([(Header(0, window, log2n, replica, 3), np.zeros((8, window)))], PERIOD)
    line = chain.run_symbols(symbols, image)[0].line
    assert line.to_bytes()[6] == log2n
    assert line.header_flags == flags and line.flags == flags
    assert line.window == window and len(line.out_i) == len(line.out_q) == window
    assert not line.out_i.any() and not line.out_q.any() and line.largest_exponent == 0


def test_window_above_the_longest(tmp_path):
    description = {"replicas": [{"number": 0, "log2n": 13, "chirp": {"length": 1593, "bandwidth": 0.7}}],
                   "weight_sets": [{"number": 3, "spacing_log2": 6, "window": 6600,
                                    "steering": {"start_deg": 0.0, "end_deg": 5.0}}]}
    path = tmp_path / "library.json"
    path.write_text(json.dumps(description))
    header = Header(0, 6601, 13, 0, 3)
    symbols = chain.transmit([(header, np.zeros((8, 6601)))], PERIOD)
    line = chain.run_symbols(symbols, library.load(path).image())[0].line
    # capture keeps 6,600 samples, so the count flag joins the departure flags in the trailer
    assert line.header_flags == 0x0801 and line.flags == 0x0881
    assert line.window == 6601 and len(line.out_i) == 6601
    assert not line.out_i.any() and not line.out_q.any()


HEADER_INVALID = 1 << Flag.HEADER_INVALID
WRAP = 1 << Flag.WRAP
COUNT = 1 << Flag.COUNT


# replica 0 has L = 256 at N = 2048 and replica 1 L = 1000 at N = 4096; replica 5
# and weight set 1 are absent
@pytest.mark.parametrize("window, log2n, replica, weight_set, header_flags, flags", [
    (3000, 11, 0, 3, HEADER_INVALID | WRAP, HEADER_INVALID | WRAP),
    (100, 10, 0, 3, HEADER_INVALID, HEADER_INVALID),
    (6601, 12, 1, 3, HEADER_INVALID | WRAP, HEADER_INVALID | WRAP | COUNT),
    (1500, 11, 5, 3, HEADER_INVALID, HEADER_INVALID),
    (150, 11, 0, 1, HEADER_INVALID, HEADER_INVALID),
    (0, 11, 0, 3, HEADER_INVALID, HEADER_INVALID),
])
def test_header_fault_then_valid(built, image, window, log2n, replica, weight_set, header_flags, flags):
    faulty = (Header(0, window, log2n, replica, weight_set), echoes(built, 0, max(window, WINDOW))[:, :window])
    valid = intervals(built, 2)[1]
    results = chain.run_symbols(chain.transmit([faulty, valid], PERIOD), image)
    line = results[0].line
    assert (line.header_flags, line.flags, line.largest_exponent) == (header_flags, flags, 0)
    assert line.window == window and len(line.out_i) == window
    assert not line.out_i.any() and not line.out_q.any()
    out_i, out_q, largest = expected_line(built, *valid)
    after = results[1].line
    assert after.header_flags == 0 and after.flags == 0 and after.largest_exponent == largest
    assert np.array_equal(after.out_i, out_i) and np.array_equal(after.out_q, out_q)


def test_sram_upsets(built, image):
    sent = intervals(built, 2)
    symbols = chain.transmit(sent, PERIOD)
    clean = chain.run_symbols(symbols, image)
    word = channel_base(1, 3) + 10
    results = chain.run_symbols(symbols, image, sram_upsets={0: [(channel_base(0, 1) + 4, 1 << 17)],
                                                             1: [(word, 1 << 70 | 1 << 2)]})
    assert results[0].line == clean[0].line and results[0].corrected == 1
    assert results[1].line.flags == 1 << Flag.SRAM_DOUBLE
    assert results[1].line.header_flags == 0


def test_line_buffer_upsets(built, image):
    symbols = chain.transmit(intervals(built, 2), PERIOD)
    clean = chain.run_symbols(symbols, image)
    results = chain.run_symbols(symbols, image, line_upsets={0: [(50, 1 << 30)], 1: [(60, 1 << 40 | 1 << 3)]})
    assert results[0].line == clean[0].line
    assert results[1].line.flags == 1 << Flag.LINE_DOUBLE
    assert results[1].line.header_flags == 0


def test_symbol_error_in_window_sets_parity(built, image):
    symbols = chain.transmit(intervals(built, 1), PERIOD)
    stream = list(symbols[6])
    stream[16 + 64 + 8 + 1 + 12 + 1 + 30] = 0
    symbols[6] = stream
    line = chain.run_symbols(symbols, image)[0].line
    assert line.flags == 1 << Flag.PARITY and line.header_flags == 0


def test_short_window_sets_count(built, image):
    header = Header(0, WINDOW, 11, 0, 3)
    samples = echoes(built, 0)
    symbols = chain.transmit([(header, samples)], PERIOD)
    short = chain.transmit([(header, samples[:, :WINDOW - 1])], PERIOD)
    symbols[1] = short[1]
    line = chain.run_symbols(symbols, image)[0].line
    assert line.flags == 1 << Flag.COUNT


def test_side_offset_holds_the_start_when_one_side_goes_quiet(built, image):
    sent = intervals(built, 2)
    symbols = chain.transmit(sent, PERIOD)
    lead = chain.transmit([], 0, lead_symbols=30)[0]
    for lane in range(4):
        symbols[lane] = lead + symbols[lane]          # left side 300 bits late
    for lane in range(4, 8):
        stream = list(symbols[lane])
        stream[16 + PERIOD:] = [0x17C] * (len(stream) - 16 - PERIOD)   # right side loses its frames
        symbols[lane] = stream
    results = chain.run_symbols(symbols, image)
    assert [r.start.time for r in results] == [(16 + 64 + 8) * 10, (16 + 64 + 8 + PERIOD) * 10]
    assert results[0].line.header_flags == 0
    assert results[1].line.header_flags == 1 << Flag.RIGHT_LOST
    assert results[1].line.live_mask == 0x0F


def test_lane_without_a_header_is_left_out_unflagged(built, image):
    # Only a lane that delivered a header can disagree, so a lost header shows in the
    # live mask alone.
    symbols = chain.transmit(intervals(built, 1), PERIOD)
    stream = list(symbols[3])
    stream[16 + 64 + 8] = 0x17C                      # SOH lost to an idle
    symbols[3] = stream
    line = chain.run_symbols(symbols, image)[0].line
    assert line.live_mask == 0xF7
    assert line.header_flags == 0


def starts_of(symbols):
    frames = [chain.deframe(s, [10 * k for k in range(len(s))]) for s in symbols]
    return chain.vote(frames, [True] * 8)


def test_side_lost_in_the_window_zeroes_its_channels(built, image):
    sent = intervals(built, 1)
    symbols = chain.transmit(sent, PERIOD)
    start = starts_of(symbols)[0]
    result = chain.Chain(image).interval(start, lost_side=1)
    line = result.line
    assert line.live_mask == 0xFF and line.header_flags == 0
    assert line.flags == 1 << Flag.COUNT | 1 << Flag.RIGHT_LOST
    out_i, out_q, largest = expected_line(built, *sent[0], live=[c < 4 for c in range(8)])
    assert np.array_equal(line.out_i, out_i) and np.array_equal(line.out_q, out_q)
    assert line.largest_exponent == largest


def test_dry_passes_enter_as_zeros_with_the_count_flag(built, image):
    sent = intervals(built, 2)
    symbols = chain.transmit(sent, PERIOD)
    starts = starts_of(symbols)
    model = chain.Chain(image)
    line = model.interval(starts[0], dry_channels=(0, 1, 4, 5)).line
    assert line.live_mask == 0xFF and line.header_flags == 0 and line.flags == 1 << Flag.COUNT
    out_i, out_q, _ = expected_line(built, *sent[0], live=[c % 4 > 1 for c in range(8)])
    assert np.array_equal(line.out_i, out_i) and np.array_equal(line.out_q, out_q)
    assert model.interval(starts[1]).line == chain.run_symbols(symbols, image)[1].line


def test_a_side_lost_before_the_start_keeps_its_header_flag(built, image):
    symbols = chain.transmit(intervals(built, 1), PERIOD)
    start = starts_of([s if lane < 4 else [] for lane, s in enumerate(symbols)])[0]
    line = chain.Chain(image).interval(start, lost_side=1).line
    assert line.live_mask == 0x0F and line.header_flags == 1 << Flag.RIGHT_LOST
