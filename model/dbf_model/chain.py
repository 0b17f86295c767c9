"""End-to-end model: eight lane streams and a library image in, one output line an interval out.

We deframe every lane, vote on the headers, write each interval to its SRAM half and
read it back channel by channel, then compress and form the beam with the DSP model
and frame the line. Times are lane bits (480 Mb/s) from the first bit of the
streams, which the model takes as common to all eight lanes.
"""

from dataclasses import dataclass, field
from enum import IntEnum

import numpy as np

from . import beam, compress, fixed, params
from .lane import HEADER_BYTES, LANE_BIT_RATE, Header, LaneTransmitter, deframe, frames_from_bits
from .line import Line, LineTransmitter
from .secded import line_code
from .sram_image import (INDEX_BASE, WEIGHT_INDEX, ReplicaEntry, Sram, WeightEntry, replica_from_words,
                         weights_from_words)

PROC_HZ = 100_000_000
MIN_START_SPACING = 49_500
START_DEPART = 95_000
MINIMUM_AGREEING = 4
COLLECT_BITS = 9_600            # 20 us
DESCRIPTOR_WINDOW_MAX = (1 << 13) - 1
WEIGHT_BREAKPOINTS_MAX = 512
SIDES = ((0, 1, 2, 3), (4, 5, 6, 7))


def cycles_to_bits(cycles):
    return cycles * int(LANE_BIT_RATE) // PROC_HZ


class Flag(IntEnum):
    WRAP = 0
    LEFT_LOST = 1
    RIGHT_LOST = 2
    LANE_DISAGREE = 3
    NOT_STAGED = 4
    SRAM_DOUBLE = 5
    PARITY = 6
    COUNT = 7
    LINE_DOUBLE = 8
    STORE_DOUBLE = 9
    SATURATED = 10
    HEADER_INVALID = 11


DEPARTURE_FLAGS = {Flag.WRAP, Flag.LEFT_LOST, Flag.RIGHT_LOST, Flag.LANE_DISAGREE, Flag.NOT_STAGED,
                   Flag.HEADER_INVALID}


def mask(flags):
    return sum(1 << int(f) for f in flags)


@dataclass
class Start:
    """An accepted interval start and the lanes that agreed on its header."""
    time: int
    header: Header
    frames: dict                  # lane -> frame, agreeing lanes only
    disagreeing: set


@dataclass
class Result:
    start: Start
    line: Line
    departure: int                # lane bits
    flags: set = field(default_factory=set)
    corrected: int = 0
    uncorrectable: int = 0


def vote(lane_frames, live):
    """Accepted starts in time order.

    The first header of a live lane opens a collection window of COLLECT_BITS, and
    the latest header of each live lane inside it counts. The largest group of equal
    CRC-passing headers wins with at least four lanes and more than half of the
    passing ones. The start is the group's earliest stamp, and when only one side
    agrees the side offset seen at the last start with both sides is applied. A start
    is accepted at least MIN_START_SPACING after the previous accepted one. A lane
    disagrees when it delivered a header in the window and is not in the group.
    """
    events = sorted((frame.start, lane, frame) for lane, frames in enumerate(lane_frames)
                    for frame in frames or [] if live[lane] and len(frame.header_bytes) == HEADER_BYTES)
    starts = []
    last = offset = None
    index = 0
    while index < len(events):
        opened = events[index][0]
        window = {}
        while index < len(events) and events[index][0] < opened + COLLECT_BITS:
            _, lane, frame = events[index]
            window[lane] = frame
            index += 1

        passing = {lane: frame for lane, frame in window.items() if frame.crc_ok}
        groups = {}
        for lane, frame in passing.items():
            groups.setdefault(bytes(frame.header_bytes), []).append(lane)
        best = max(groups.values(), key=len, default=[])
        if len(best) < MINIMUM_AGREEING or 2 * len(best) <= len(passing):
            continue

        agreeing = {lane: passing[lane] for lane in best}
        left, right = (min((f.start for lane, f in agreeing.items() if lane in side), default=None)
                       for side in SIDES)
        if left is not None and right is not None:
            start, offset = min(left, right), left - right
        elif left is not None:
            start = left - max(offset or 0, 0)
        else:
            start = right + min(offset or 0, 0)
        if last is not None and start - last < cycles_to_bits(MIN_START_SPACING):
            continue
        disagreeing = {lane for lane in window if lane not in agreeing}
        starts.append(Start(start, agreeing[best[0]].header, agreeing, disagreeing))
        last = start
    return starts


class Chain:
    """State that outlives an interval: the SRAM with the library and both halves."""

    def __init__(self, image, arithmetic=params.DEFAULT):
        self.sram = Sram()
        self.sram.load(image)
        self.arithmetic = arithmetic
        self.line_code = line_code(arithmetic.beam_width)
        self.intervals = 0

    def _read(self, address, result):
        read = self.sram.read(address)
        result.corrected += read.corrected
        result.uncorrectable += read.uncorrectable
        if read.uncorrectable:
            result.flags.add(Flag.SRAM_DOUBLE)
        return read.data

    def _library(self, header, window, result):
        """Replica and weights named by the header, or None when the header is invalid.

        Both index entries are read whatever the header holds, and the wrap flag is
        set from the replica entry's length for every header, valid or not.
        """
        size = 1 << header.log2n
        entry = ReplicaEntry.from_word(self._read(INDEX_BASE + header.replica, result))
        weights = WeightEntry.from_word(self._read(WEIGHT_INDEX + header.weight_set, result))
        if window + entry.length - 1 > size:
            result.flags.add(Flag.WRAP)
        if header.log2n not in params.LOG2N_MODES or not 1 <= header.window <= min(params.WINDOW_MAX, size):
            return None
        if not entry.present or entry.log2n != header.log2n or not weights.present:
            return None
        if weights.breakpoints > WEIGHT_BREAKPOINTS_MAX:
            return None
        if weights.breakpoints < ((header.window - 1) >> weights.spacing_log2) + 2:
            return None
        re, im = replica_from_words([self._read(entry.address + k, result) for k in range(size // 2)])
        count = params.CHANNELS * weights.breakpoints
        w_re, w_im = weights_from_words([self._read(weights.address + k, result) for k in range(count)],
                                        params.CHANNELS, weights.breakpoints)
        return entry, re + 1j * im, weights, w_re + 1j * w_im

    def _channel(self, frame, window, result):
        if frame is None:
            return np.zeros(window, dtype=np.int64), np.zeros(window, dtype=np.int64)
        # capture ends a window after its longest valid length
        i_values, q_values, poisoned = (values[:params.WINDOW_MAX] for values in frame.samples())
        if len(i_values) != window or not frame.whole:
            result.flags.add(Flag.COUNT)
        if poisoned[:window].any():
            result.flags.add(Flag.PARITY)
        i_out = np.zeros(window, dtype=np.int64)
        q_out = np.zeros(window, dtype=np.int64)
        count = min(window, len(i_values))
        i_out[:count], q_out[:count] = i_values[:count], q_values[:count]
        return i_out, q_out

    def interval(self, start, sram_upsets=(), line_upsets=(), dry_channels=(), lost_side=None):
        """Line of one accepted start.

        The line header carries only the flags known from the header and the vote. A
        header is invalid, and its line W zero samples with a largest exponent of 0, when
        log2 N or W is out of range or W > N, the replica entry is absent or of another
        length, or the weight set is absent, above 512 breakpoints a channel or too short
        for W. The descriptor holds W in 13 bits, so a longer window leaves as 8,191 zero
        samples. A window that is short or lacks its EOF sets FLAG_COUNT.

        dry_channels are read by a lane that finds its prefetch FIFO empty for the whole
        window, and lost_side (0 left, 1 right) loses its capture clock after the start
        is accepted. Either way the channels enter the beam as zeros without an SRAM
        read and the line carries FLAG_COUNT. A lost side also adds its lost flag to the
        trailer, while the header keeps the descriptor's live mask and flags.
        """
        header = start.header
        result = Result(start, None, start.time + cycles_to_bits(START_DEPART))
        window = min(header.window, DESCRIPTOR_WINDOW_MAX)
        half = self.intervals % 2
        self.intervals += 1

        # header checks
        for side, flag in zip(SIDES, (Flag.LEFT_LOST, Flag.RIGHT_LOST)):
            if not any(lane in start.frames for lane in side):
                result.flags.add(flag)
        if start.disagreeing:
            result.flags.add(Flag.LANE_DISAGREE)
        library = self._library(header, window, result)
        if library is None:
            result.flags.add(Flag.HEADER_INVALID)

        # capture into the SRAM half, then read back channel by channel
        live = [lane in start.frames for lane in range(params.CHANNELS)]
        for channel in range(params.CHANNELS):
            i_values, q_values = self._channel(start.frames.get(channel), window, result)
            self.sram.write_channel(half, channel, i_values, q_values)
        for address, bits in sram_upsets:
            self.sram.upset(address, bits)
        zeroed = set(dry_channels)
        if lost_side is not None:
            zeroed |= set(SIDES[lost_side])
            result.flags.add((Flag.LEFT_LOST, Flag.RIGHT_LOST)[lost_side])
        if zeroed and window:
            result.flags.add(Flag.COUNT)
        channels = []
        for channel in range(params.CHANNELS):
            if channel in zeroed:
                channels.append(np.zeros(window, dtype=complex))
                continue
            i_values, q_values, reads = self.sram.read_channel(half, channel, window)
            for read in reads:
                result.corrected += read.corrected
                result.uncorrectable += read.uncorrectable
                if read.uncorrectable:
                    result.flags.add(Flag.SRAM_DOUBLE)
            channels.append(i_values + 1j * q_values)

        # four passes and the beam
        largest = 0
        if library is None:
            out_i = np.zeros(window, dtype=np.int64)
            out_q = np.zeros(window, dtype=np.int64)
        else:
            entry, bins, weight_entry, weights = library
            lines = [compress.compress_line(samples, bins, header.log2n, self.arithmetic) for samples in channels]
            largest = max(exponent for _, _, exponent in lines)
            formed = beam.beam_line(lines, weights, weight_entry.spacing_log2, entry.norm_exponent, window,
                                    self.arithmetic)
            if formed["saturated"]:
                result.flags.add(Flag.SATURATED)
            out_i, out_q = self._line_buffer(formed, line_upsets, result)

        header_flags = {f for f in result.flags if f in DEPARTURE_FLAGS}
        if lost_side is not None and any(lane in start.frames for lane in SIDES[lost_side]):
            header_flags.discard((Flag.LEFT_LOST, Flag.RIGHT_LOST)[lost_side])
        result.line = Line(pulse_count=header.pulse_count, window=window, log2n=header.log2n,
                           replica=header.replica, weight_set=header.weight_set,
                           live_mask=sum(1 << c for c in range(params.CHANNELS) if live[c]),
                           header_flags=mask(header_flags), out_i=out_i, out_q=out_q,
                           largest_exponent=largest, flags=mask(result.flags))
        return result

    def _line_buffer(self, formed, upsets, result):
        """Output samples read through the line buffer code, {re, im} with re in the upper half."""
        if not upsets:
            return formed["out_i"], formed["out_q"]
        width = self.arithmetic.beam_width
        field_mask = (1 << width) - 1
        acc_re = np.array(formed["acc_re"], dtype=np.int64)
        acc_im = np.array(formed["acc_im"], dtype=np.int64)
        for bin_number, bits in upsets:
            word = self.line_code.encode((int(acc_re[bin_number]) & field_mask) << width
                                         | (int(acc_im[bin_number]) & field_mask))
            read = self.line_code.decode(word ^ bits)
            if read.uncorrectable:
                result.flags.add(Flag.LINE_DOUBLE)
            acc_re[bin_number] = _signed(read.data >> width, width)
            acc_im[bin_number] = _signed(read.data & field_mask, width)
        out_i, clipped_i = fixed.saturate(fixed.round_shift(acc_re, self.arithmetic.beam_frac), params.OUTPUT_BITS)
        out_q, clipped_q = fixed.saturate(fixed.round_shift(acc_im, self.arithmetic.beam_frac), params.OUTPUT_BITS)
        if clipped_i or clipped_q:
            result.flags.add(Flag.SATURATED)
        return out_i, out_q


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def run_frames(lane_frames, image, sram_upsets=None, line_upsets=None, arithmetic=params.DEFAULT):
    """Results of every accepted interval. A lane given as None has lost its side's clock.

    sram_upsets and line_upsets map an interval number to (address, bit mask) and
    (bin, bit mask) pairs, applied after capture and after the last pass.
    """
    live = [frames is not None for frames in lane_frames]
    chain = Chain(image, arithmetic)
    return [chain.interval(start, (sram_upsets or {}).get(number, ()), (line_upsets or {}).get(number, ()))
            for number, start in enumerate(vote(lane_frames, live))]


def run_bits(lane_bits, image, **options):
    return run_frames([None if bits is None else frames_from_bits(bits) for bits in lane_bits], image, **options)


def run_symbols(lane_symbols, image, **options):
    frames = [None if symbols is None else deframe(symbols, [10 * k for k in range(len(symbols))])
              for symbols in lane_symbols]
    return run_frames(frames, image, **options)


def transmit(intervals, period_symbols, lead_symbols=16):
    """Symbol streams of eight lanes. Each interval is (header, samples), samples (8, W) complex."""
    transmitters = [LaneTransmitter() for _ in range(params.CHANNELS)]
    for transmitter in transmitters:
        transmitter.idle(lead_symbols)
    for header, samples in intervals:
        for channel, transmitter in enumerate(transmitters):
            values = np.asarray(samples[channel])
            transmitter.interval(header, values.real.astype(np.int64), values.imag.astype(np.int64),
                                 length=period_symbols)
    return [t.symbols for t in transmitters]


def output_symbols(results, idle_symbols=8):
    """Symbols of both output pairs for a run of lines, idle between them."""
    transmitter = LineTransmitter()
    transmitter.idle(idle_symbols)
    for result in results:
        transmitter.line(result.line)
        transmitter.idle(idle_symbols)
    return transmitter.symbols
