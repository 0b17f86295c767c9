#!/usr/bin/env python3
"""Stimulus, SRAM image, SPI script and expected lines of one top-level case."""

import argparse
import json
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from dbf_model import chain, library, params, spi  # noqa: E402
from dbf_model.code8b10b import decode_stream  # noqa: E402
from dbf_model.lane import SYM_TRAIN, Header, LaneTransmitter, comma_positions, deframe, serialize  # noqa: E402
from dbf_model.line import LineTransmitter  # noqa: E402
from dbf_model.secded import SRAM_CODE  # noqa: E402
from dbf_model.sram_image import GROUP_WORDS, INDEX_BASE, LIBRARY_DATA, channel_base  # noqa: E402

SYMBOL_NS = 1e9 / 48e6
LEAD_IDLE = 16
SIDES = ((0, 1, 2, 3), (4, 5, 6, 7))
PULSE_BASE = 1000
SPI_FRAME_NS = 14_700
LINE_NS_PER_BYTE = 12.5         # two pairs at 400 Mb/s, 10 bits a byte
LOST_READ_NS = 120
HEADER_SYMBOLS = 14             # start of header, 12 header bytes, start of data
CAPTURE_DOMAINS = ("capture_left", "capture_right")
FLAG_CLEAR_MARGIN_NS = 10_000
# on-chip RAM upsets of a case, by the flag that a double sets in its line
RAM_DOUBLE_FLAGS = {"weight_store": chain.Flag.STORE_DOUBLE, "output_fifo": chain.Flag.LINE_DOUBLE}


def echoes(rng, chirp, window):
    """A steered echo of the replica's chirp on eight channels, with noise."""
    samples = np.zeros((params.CHANNELS, window), dtype=complex)
    delay = int(rng.integers(0, max(1, window // 2)))
    part = np.asarray(chirp[:window - delay])
    for channel in range(params.CHANNELS):
        echo = part * 0.4 * np.exp(2j * math.pi * 0.13 * channel)
        samples[channel, delay:delay + len(part)] = np.floor(echo.real + 0.5) + 1j * np.floor(echo.imag + 0.5)
        samples[channel] += rng.integers(-6, 7, window) + 1j * rng.integers(-6, 7, window)
    return samples


def fake_frame(transmitter):
    """A whole frame with a good header CRC, as a bit error in the gap could make."""
    header = Header(77, 10, 11, 0, 0)
    items = [(0xFB, True)] + [(b, False) for b in header.to_bytes()] + [(0x5C, True)]
    items += [(0x11, False)] * 30 + [(0xFD, True)]
    transmitter.symbols += transmitter.encoder.symbols(items)


def code_error(symbols, position):
    """Put a symbol that no encoder sends at position, leaving the running disparity as
    the sent symbol leaves it and making no comma with its neighbours."""
    around = symbols[position - 8:position + 8]
    commas = len(comma_positions(serialize(symbols[position - 1:position + 2])))
    for candidate in range(1024):
        trial = around[:8] + [candidate] + around[9:]
        _, _, errors, disparity_errors = decode_stream(trial)
        found = comma_positions(serialize(trial[7:10]))
        if errors[8] and not errors[9:].any() and not disparity_errors[9:].any() \
                and len(found) == commas and (found % 10 == 0).all():
            symbols[position] = candidate
            return
    raise SystemExit(f"make_case: no code error fits in place of symbol {symbols[position]:03x}")


def starved_lanes(item):
    """Model options of an interval whose side is cut in its window or whose passes run dry."""
    options = {}
    if "side_cut" in item:
        options["lost_side"] = item["side_cut"]["side"]
    if "reader_hold" in item:
        options["dry_channels"] = [c for p in item["reader_hold"]["dry_passes"] for c in (p, p + 4)]
    return options


def pad(transmitter, end):
    count = end - len(transmitter.symbols)
    if count < 0:
        raise SystemExit("make_case: an interval does not fit its period")
    transmitter.idle(count)


def build(case, out):
    rng = np.random.default_rng(case["seed"])
    built = library.load(case["path"].parent / case["library"])
    image = built.image()
    replicas = {r.number: r for r in built.replicas}
    period = case["period_symbols"]
    training = case["training_symbols"]
    intervals = case["intervals"]

    # lane streams
    transmitters = [LaneTransmitter() for _ in range(params.CHANNELS)]
    for transmitter in transmitters:
        transmitter.idle(LEAD_IDLE)
        transmitter.symbols += transmitter.encoder.symbols([(SYM_TRAIN, False)] * case["lead_training_symbols"])
    base = LEAD_IDLE + case["lead_training_symbols"]
    slots = [base + k * period for k in range(len(intervals) + 1)]
    soh = []
    for k, item in enumerate(intervals):
        header = Header(PULSE_BASE + k, item["window"], item["log2n"], item["replica"], item["weight_set"])
        # a header that names an absent replica is sent the echo of another
        samples = echoes(rng, replicas[item.get("echo_replica", item["replica"])].chirp, item["window"])
        stall_max = item.get("stall_max", case["stall_max"])
        following = intervals[k + 1] if k + 1 < len(intervals) else {}
        fake = following.get("false_soh")
        positions = []
        for lane, transmitter in enumerate(transmitters):
            # lanes 0 and 4 never stall, so every start stays on the 500 us grid
            before, after = (0, 0) if lane in (0, 4) else rng.integers(0, stall_max + 1, 2)
            transmitter.idle(int(before))
            positions.append(transmitter.interval(header, samples[lane].real.astype(np.int64),
                                                  samples[lane].imag.astype(np.int64),
                                                  training=training, idle=8 + int(after)))
            if item.get("header_code_error", {}).get("lane") == lane:
                code_error(transmitter.symbols, positions[-1] + 1 + item["header_code_error"]["byte"])
            if fake and fake["lane"] == lane:
                pad(transmitter, slots[k + 1] - fake["symbols_before"])
                fake_frame(transmitter)
            pad(transmitter, slots[k + 1])
        soh.append(positions)
    for transmitter in transmitters:
        transmitter.idle(64)
    symbols = [t.symbols for t in transmitters]

    # model: frames of a lost side's interval are gone, and its lanes are not counted
    frames = [deframe(s, [10 * n for n in range(len(s))]) for s in symbols]
    lost = {}
    for k, item in enumerate(intervals):
        loss = item.get("side_loss") or item.get("side_held")
        if loss:
            side = SIDES[loss["side"]]
            lost[PULSE_BASE + k] = set(side)
            for lane in side:
                frames[lane] = [f for f in frames[lane] if not 10 * slots[k] <= f.start < 10 * slots[k + 1]]
    starts = chain.vote(frames, [True] * params.CHANNELS)
    model = chain.Chain(image)
    results = []
    upsets = {}
    for number, start in enumerate(starts):
        start.disagreeing -= lost.get(start.header.pulse_count, set())
        k = start.header.pulse_count - PULSE_BASE
        item = intervals[k] if 0 <= k < len(intervals) else {}
        # A control reset starts the halves again from 0, unless the interval it met
        # has yet to depart, which keeps its half, so the next one takes the other.
        if k > 0 and intervals[k - 1].get("reset", {}).get("domain") == "control":
            if soh[k][0] >= soh[k - 1][0] + chain.START_DEPART * 48 // 100:
                model.intervals = 0
        words = []
        if "sram_upset" in item:
            upset = item["sram_upset"]
            if upset["group"] >= (item["window"] + 7) // 8:
                raise SystemExit("make_case: upset group beyond the window")
            half = model.intervals % 2
            address = channel_base(half, upset["channel"]) + GROUP_WORDS * upset["group"] + upset["word"]
            words = [(address, sum(1 << b for b in upset["bits"]))]
            upsets[number] = (k, words[0])
        results.append((k, item, model.interval(start, words, **starved_lanes(item))))
    if [k for k, _, _ in results] != list(range(len(intervals))):
        raise SystemExit(f"make_case: the model accepts intervals {[k for k, _, _ in results]}")

    # Lines in flight at a processing reset never leave. Lines near an SRAM reset
    # may be lost or flagged, which the specification leaves open, and so may the line
    # whose window a capture side's reset cuts.
    gone, optional = set(), set()
    for k, item in enumerate(intervals):
        reset = item.get("reset")
        if not reset:
            continue
        moment = soh[k][0] + reset["after_soh_us"] * 48
        for number, (j, other, _) in enumerate(results):
            start, depart = soh[j][0], soh[j][0] + chain.START_DEPART * 48 // 100
            window_end = start + HEADER_SYMBOLS + 3 * other["window"] + 64
            if reset["domain"] == "processing" and start <= moment < depart:
                gone.add(number)
            if reset["domain"] == "sram" and start <= moment + reset["duration_us"] * 48 and moment < depart:
                optional.add(number)
            if reset["domain"] in CAPTURE_DOMAINS and start <= moment + reset["duration_us"] * 48 \
                    and moment < window_end:
                optional.add(number)

    # On-chip RAM upsets go to the bench's injector. Each must land on a word that its
    # interval's line reads before anything rewrites it: a single counts once in
    # RAM_CORRECTED, and a double once in RAM_UNCORRECTABLE and flags the line. A
    # double in two check bits leaves the data bits as they were, so the samples
    # still match the model.
    ram_upsets, ram_corrected, ram_uncorrectable = [], 0, 0
    for number, (k, item, result) in enumerate(results):
        for upset in item.get("ram_upsets", []):
            if upset["ram"] not in RAM_DOUBLE_FLAGS or len(upset["bits"]) not in (1, 2):
                raise SystemExit(f"make_case: unsupported RAM upset {upset}")
            ram_upsets.append(f"{len(ram_upsets) + 1} {upset['ram']} {k} {int(upset['after_us'] * 1000)} "
                              f"{upset['target']} {upset['word']} {','.join(str(b) for b in upset['bits'])}")
            if len(upset["bits"]) == 1:
                ram_corrected += 1
            else:
                ram_uncorrectable += 1
                result.line.flags |= 1 << int(RAM_DOUBLE_FLAGS[upset["ram"]])

    # A pointer upset may spoil the lines that the specification names for it, and
    # each of them must then carry a flag.
    spoiled = {k + offset for k, item in enumerate(intervals)
               for offset in item.get("pointer_upset", {}).get("spoils", [])}
    # An upset with a "flag" makes its spoiled lines required, and each must leave
    # with that flag in its trailer. A link word's data bit reaches the SRAM as a
    # single error, which the lane reader corrects and counts.
    flagged = {}
    for k, item in enumerate(intervals):
        upset = item.get("pointer_upset", {})
        if "flag" in upset:
            for offset in upset["spoils"]:
                mask = 1 << int(chain.Flag[upset["flag"].upper()])
                if results[k + offset][2].line.flags & mask:
                    raise SystemExit(f"make_case: line {k + offset} carries the {upset['flag']} flag already")
                flagged[k + offset] = flagged.get(k + offset, 0) | mask
    optional |= spoiled - set(flagged)
    pointer_corrected = sum(item.get("pointer_upset", {}).get("corrected", 0) for item in intervals)

    # lane files: symbol in bits 9-0, and the line number plus one at each agreeing start of header
    marks = [dict() for _ in range(params.CHANNELS)]
    for number, (_, _, result) in enumerate(results):
        for lane, frame in result.start.frames.items():
            marks[lane][frame.start // 10] = number + 1
    for lane, stream in enumerate(symbols):
        with open(out / f"lane{lane}.hex", "w") as handle:
            for index, symbol in enumerate(stream):
                handle.write(f"{marks[lane].get(index, 0) << 10 | symbol:06x}\n")

    # SPI loads the index entries in use, the SRAM model gets the rest directly
    loaded = sorted(a for a, d in image.items() if a < LIBRARY_DATA and d)
    with open(out / "sram_image.hex", "w") as handle:
        handle.write(f"# Generated by tb/top/make_case.py from {case['path'].name}\n")
        for address, data in sorted(image.items()):
            if address not in loaded:
                handle.write(f"{address:05x} {SRAM_CODE.encode(data):018x}\n")

    cases = [item["name"] for number, (_, item, _) in enumerate(results) if number not in gone]
    if any("false_soh" in item for item in intervals):
        cases.append("false_soh_rejected")
    cases += ["line_count", "departure_offset", "spi_identification", "spi_library_readback", "spi_status",
              "spi_counters"]
    if "sram_peak_limit" in case:
        cases.append("sram_peak")
    if "capture_fifo_limit" in case:
        cases.append("capture_fifo_margin")
    if case.get("prefetch_check"):
        cases.append("prefetch_dry")
    if case.get("read_window_check"):
        cases.append("read_windows")

    # header-invalid lines must leave at the departure of the valid lines
    invalid = 1 << int(chain.Flag.HEADER_INVALID)
    departure_match = {number for number, (_, _, r) in enumerate(results)
                       if "departure_match_ns" in case and r.line.flags & invalid and number not in gone}
    if "departure_match_ns" in case and not departure_match:
        raise SystemExit("make_case: departure_match_ns without a header-invalid line")
    cases += [f"departure_{results[number][1]['name']}" for number in sorted(departure_match)]

    # A control reset clears the counters. It comes before the passes and the
    # departure of its own interval, so that interval still counts.
    counted = [(k, r) for number, (k, _, r) in enumerate(results) if number not in gone]
    for k, item in enumerate(intervals):
        if item.get("reset", {}).get("domain") == "control":
            counted = [(j, r) for j, r in counted if j >= k]
    corrected = sum(r.corrected for _, r in counted) + pointer_corrected
    uncorrectable = sum(r.uncorrectable for _, r in counted)

    # Lines cut by an SRAM reset may leave with the count flag or without it, so
    # FLAGGED_LINES is cleared once the line of the reset's own interval has left and
    # counts only the lines after it.
    cleared = max((k for k, item in enumerate(intervals) if item.get("reset", {}).get("domain") == "sram"),
                  default=-1)
    flagged_lines = sum(1 for k, r in counted if k > cleared and (r.line.flags or k in spoiled))
    # a line that a reset may cut counts if it leaves flagged, which the model cannot tell
    kept = {k for k, _ in counted}
    cut = sum(1 for number, (k, _, r) in enumerate(results)
              if number in optional and k in kept and k > cleared and not (r.line.flags or k in spoiled))
    script = ["wait_ns 5000",
              f"R {spi.IDENTIFICATION:04x} {spi.IDENTIFICATION_VALUE:08x} ffffffff spi_identification",
              f"R {spi.VERSION:04x} {spi.VERSION_VALUE:08x} ffffffff spi_identification"]
    scrub = case.get("scrub_registers")
    if scrub:
        script += [f"S {spi.SCRUB_ADDRESS:04x} address spi_scrub_address",
                   f"S {spi.SCRUB_PASSES:04x} passes spi_scrub_passes"]
        cases += ["spi_scrub_address", "spi_scrub_passes"]
    for transaction in spi.library_transactions([(a, image[a]) for a in loaded]):
        script.append(f"W {transaction.address:04x} {transaction.data:08x}")
    script += ["delay_ns 2000"] + [f"peek {a:05x} {SRAM_CODE.encode(image[a]):018x} spi_library_load" for a in loaded]
    cases.append("spi_library_load")
    check = INDEX_BASE + intervals[0]["replica"]
    script += [f"W {spi.LIBRARY_ADDRESS:04x} {check:08x}", f"W {spi.LIBRARY_READ:04x} 00000000",
               f"R {spi.LIBRARY_READ_LOW:04x} {image[check] & 0xFFFFFFFF:08x} ffffffff spi_library_readback",
               f"R {spi.LIBRARY_READ_HIGH:04x} {image[check] >> 32:08x} ffffffff spi_library_readback",
               f"R {spi.LIBRARY_STATUS:04x} 00000000 0000000e spi_library_readback"]
    load_frames = len([line for line in script if line[0] in "RWS"])

    # Resets come from the SPI script, so that a held reset can start or end at a
    # chosen moment of an SPI frame. The SRAM reset starts LOST_READ_NS after the last
    # clock edge of a library read strobe, after the request is taken and before the
    # word is back, and ends at the last clock edge of another. The control reset
    # ends where CS# falls. That frame may be ignored or answered, because the port
    # sees CS# through its synchronizer.
    for k, item in enumerate(intervals):
        reset = item.get("reset")
        if not reset:
            continue
        script += [f"wait_symbol 0 {soh[k][0]}", f"delay_ns {int(reset['after_soh_us'] * 1000)}"]
        cases.append(f"reset_{reset['domain']}")
        if reset["domain"] in CAPTURE_DOMAINS + ("sram",):
            cases += [name for name in ("reset_pointers", "reset_capture_access") if name not in cases]
        if reset["domain"] == "sram":
            script += [f"reset sram last_edge {LOST_READ_NS}",
                       f"W {spi.LIBRARY_READ:04x} 00000000",
                       f"R {spi.LIBRARY_STATUS:04x} 00000020 0000003e sram_reset_lost",
                       f"W {spi.LIBRARY_READ:04x} 00000000",
                       f"R {spi.LIBRARY_STATUS:04x} 00000008 00000008 sram_reset_dropped",
                       f"W {spi.LIBRARY_STATUS:04x} 00000000",
                       "release sram last_edge",
                       f"W {spi.LIBRARY_READ:04x} 00000000",
                       f"R {spi.LIBRARY_READ_LOW:04x} {image[check] & 0xFFFFFFFF:08x} ffffffff sram_reset_access",
                       f"R {spi.LIBRARY_READ_HIGH:04x} {image[check] >> 32:08x} ffffffff sram_reset_access",
                       f"R {spi.LIBRARY_STATUS:04x} 00000000 0000003e sram_reset_access"]
            if k + 1 == len(intervals):
                raise SystemExit("make_case: an SRAM reset needs an interval after it")
            gone_ns = (chain.START_DEPART * 10 + len(results[k][2].line.to_bytes()) * LINE_NS_PER_BYTE
                       + FLAG_CLEAR_MARGIN_NS)
            script += [f"wait_symbol 0 {soh[k][0] + int(gone_ns / SYMBOL_NS)}",
                       f"W {spi.FLAGGED_LINES:04x} 00000000"]
            cases += ["sram_reset_lost", "sram_reset_dropped", "sram_reset_access"]
        elif reset["domain"] == "control":
            script += ["reset control", "delay_ns 2000", "release control cs_fall",
                       f"E {spi.IDENTIFICATION:04x} {spi.IDENTIFICATION_VALUE:08x} control_reset_access",
                       f"R {spi.IDENTIFICATION:04x} {spi.IDENTIFICATION_VALUE:08x} ffffffff control_reset_access"]
            cases.append("control_reset_access")
        else:
            script.append(f"reset {reset['domain']} {int(reset['duration_us'] * 1000)}")

    required = len(results) - len(gone | optional)
    script += [f"wait_lines {required}",
               f"R {spi.STATUS:04x} ffff0000 ffff0003 spi_status",
               f"R {spi.SRAM_CORRECTED:04x} {corrected:08x} ffffffff spi_counters",
               f"R {spi.SRAM_UNCORRECTABLE:04x} {uncorrectable:08x} ffffffff spi_counters",
               f"R {spi.RAM_CORRECTED:04x} {ram_corrected:08x} ffffffff spi_counters",
               f"R {spi.RAM_UNCORRECTABLE:04x} {ram_uncorrectable:08x} ffffffff spi_counters",
               f"R {spi.VOTER_REPAIRS:04x} 00000000 ffffffff spi_counters",
               (f"B {spi.FLAGGED_LINES:04x} {flagged_lines:08x} {flagged_lines + cut:08x} spi_counters" if cut
                else f"R {spi.FLAGGED_LINES:04x} {flagged_lines:08x} ffffffff spi_counters")]
    # a read below the library is refused, sets bit 4 and leaves the word read before it
    script += [f"W {spi.LIBRARY_ADDRESS:04x} {check:08x}", f"W {spi.LIBRARY_READ:04x} 00000000",
               f"W {spi.LIBRARY_ADDRESS:04x} 0000ffff", f"W {spi.LIBRARY_READ:04x} 00000000",
               f"R {spi.LIBRARY_READ_LOW:04x} {image[check] & 0xFFFFFFFF:08x} ffffffff spi_library_refused",
               f"R {spi.LIBRARY_STATUS:04x} 00000010 0000003e spi_library_refused"]
    cases.append("spi_library_refused")

    # Each deposit puts the scrubber near the end of the library, so that it wraps
    # within tens of microseconds, and both registers are read before and after.
    scrub_ns = 0
    if scrub:
        script.append("# a deposit stands for the scrubber's walk up to its word, tens of milliseconds")
    for count, word in enumerate(scrub["deposits"] if scrub else [], 1):
        script += [f"scrub_deposit {word} spi_scrub_passes",
                   f"S {spi.SCRUB_ADDRESS:04x} address spi_scrub_address",
                   f"S {spi.SCRUB_PASSES:04x} passes spi_scrub_passes",
                   f"wait_scrub_passes {count} {scrub['wrap_limit_us']} spi_scrub_passes",
                   f"S {spi.SCRUB_PASSES:04x} passes spi_scrub_passes",
                   f"S {spi.SCRUB_ADDRESS:04x} address spi_scrub_address"]
        scrub_ns += 4 * SPI_FRAME_NS + scrub["wrap_limit_us"] * 1000
    if load_frames * SPI_FRAME_NS + 5000 > (slots[0] + training) * SYMBOL_NS:
        raise SystemExit("make_case: the SPI load does not end before the first start")
    (out / "spi.txt").write_text(f"# Generated by tb/top/make_case.py from {case['path'].name}\n"
                                 + "\n".join(script) + "\n")

    # events: SRAM upsets armed at the start of their interval's slot, clock stops
    events = [f"# Generated by tb/top/make_case.py from {case['path'].name}"]
    for number, (k, (address, bits)) in sorted(upsets.items()):
        events.append(f"upset 0 {slots[k]} {address:05x} {bits:018x} {intervals[k]['name']}")
    for k, item in enumerate(intervals):
        if "pointer_upset" in item:
            upset = item["pointer_upset"]
            events.append(f"pointer {upset['target']} 0 {soh[k][0]} {int(upset['after_soh_us'] * 1000)} "
                          f"{upset['bit']} {item['name']}")
        if "side_loss" in item:
            loss = item["side_loss"]
            lane = SIDES[loss["side"]][0]
            events.append(f"stop {loss['side']} {lane} {soh[k][lane]} {loss['after_soh_ns']} "
                          f"{int(loss['duration_us'] * 1000)}")
        if "side_cut" in item:
            cut = item["side_cut"]
            lane = SIDES[cut["side"]][0]
            events.append(f"stop {cut['side']} {lane} {soh[k][lane] + HEADER_SYMBOLS} "
                          f"{int(cut['after_window_us'] * 1000)} {int(cut['duration_us'] * 1000)}")
    (out / "events.txt").write_text("\n".join(events) + "\n")

    # Reader holds start at a symbol of lane 0 and run one after another in the bench,
    # so each must end before the next starts.
    holds, free = [], 0
    for k, item in enumerate(intervals):
        if "reader_hold" in item:
            hold = item["reader_hold"]
            symbol = soh[k][0] + int(hold["after_soh_us"] * 48)
            if symbol < free:
                raise SystemExit(f"make_case: the reader hold of interval {k} starts before the last one ends")
            free = symbol + int(hold["duration_us"] * 48) + 1
            holds.append(f"hold {symbol} {int(hold['duration_us'] * 1000)} {item['name']}")
    if holds:
        (out / "holds.txt").write_text(f"# Generated by tb/top/make_case.py from {case['path'].name}\n"
                                       + "\n".join(holds) + "\n")
        cases.append("reader_hold")

    # expected lines, sixteen bytes a row
    with open(out / "expected.txt", "w") as handle:
        handle.write(f"# Generated by tb/top/make_case.py from {case['path'].name}\n")
        for number, (k, item, result) in enumerate(results):
            if number in gone:
                continue
            names = [item["name"]]
            if "false_soh" in item:
                names.append("false_soh_rejected")
            data = result.line.to_bytes()
            attributes = " optional" if number in optional else ""
            if number in flagged:
                attributes += f" flagged {flagged[number]:04x}"
            if number in departure_match:
                attributes += " departure_match"
            handle.write(f"line {number} {len(data)} {','.join(names)}{attributes}\n")
            for offset in range(0, len(data), 16):
                handle.write(" ".join(f"{b:02x}" for b in data[offset:offset + 16]) + "\n")
    (out / "cases.txt").write_text("\n".join(cases) + "\n")

    # symbol pairs of every line from negative disparity, for a loopback stand-in of the device
    with open(out / "loopback.txt", "w") as handle:
        for number, (_, _, result) in enumerate(results):
            transmitter = LineTransmitter()
            transmitter.line(result.line)
            handle.write(f"line {number} {len(transmitter.symbols[0])}\n")
            for even, odd in zip(*transmitter.symbols):
                handle.write(f"{even:03x} {odd:03x}\n")

    # simulator arguments
    last_line = max(len(r.line.to_bytes()) for _, _, r in results)
    end_ns = ((slots[-2] + training + 800) * SYMBOL_NS + chain.START_DEPART * 10
              + last_line * LINE_NS_PER_BYTE + 16 * SPI_FRAME_NS + scrub_ns)
    arguments = [f"+case={out}", f"+tolerance_ns={case['departure_tolerance_ns']}", f"+end_ns={int(end_ns)}"]
    arguments += [f"+skew{lane}={ps}" for lane, ps in enumerate(case["skew_ps"])]
    for side in range(2):
        arguments += [f"+ppm{side}={case['ppm'][side]}", f"+drift{side}={case['drift_ps'][side]}",
                      f"+drift_period{side}={case['drift_period_us'][side] * 1000}"]
    if "sram_peak_limit" in case:
        arguments.append(f"+sram_peak_limit={case['sram_peak_limit']}")
    if "capture_fifo_limit" in case:
        arguments.append(f"+capture_fifo_limit={case['capture_fifo_limit']}")
    if case.get("prefetch_check"):
        arguments.append("+prefetch_check")
    if case.get("read_window_check"):
        arguments.append("+read_window_check")
    if departure_match:
        arguments.append(f"+departure_match_ns={case['departure_match_ns']}")
    if ram_upsets:
        (out / "upsets.txt").write_text(f"# Generated by tb/top/make_case.py from {case['path'].name}\n"
                                        + "\n".join(ram_upsets) + "\n")
        arguments.append(f"+upsets={out}/upsets.txt")
    (out / "args.txt").write_text(" ".join(arguments) + "\n")

    flags = [f"{r.line.header_flags:04x}/{r.line.flags:04x}" for _, _, r in results]
    print(f"{case['path'].name}: {len(results)} lines, header/trailer flags {' '.join(flags)}, "
          f"{corrected} corrected, {uncorrectable} uncorrectable, {len(ram_upsets)} on-chip RAM upsets, simulated time {end_ns / 1e6:.2f} ms")


def stop_name(offset):
    if offset == 0:
        return "stop_at_strobe"
    return f"stop_{'before' if offset < 0 else 'after'}_{abs(offset)}"


def build_reference_stops(case, out):
    """Library writes with clk_ref stopped around their strobe, and no lane traffic."""
    stops = case["reference_stops"]
    rng = np.random.default_rng(case["seed"])
    source = f"# Generated by tb/top/make_case.py from {case['path'].name}\n"
    trials = [(stop_name(offset), offset, stops["stop_ns"], "either") for offset in stops["offsets_ns"]]
    during = stops["during"]
    trials.append(("strobe_in_stop", -during["before_ns"], during["stop_ns"], "dropped"))
    trials.append(("write_after_stops", None, 0, "landed"))

    # every write goes to a word of its own with known old data
    words, image, script = [], [], ["wait_ns 5000",
                                    f"R {spi.IDENTIFICATION:04x} {spi.IDENTIFICATION_VALUE:08x} ffffffff spi_identification",
                                    f"R {spi.LIBRARY_STATUS:04x} 00000000 0000ff3e library_idle"]
    frames = 2
    wait_ns = 5000
    for number, (name, offset, stop_ns, rule) in enumerate(trials):
        word = int(stops["first_word"], 16) + number * stops["word_step"]
        # the two halves of the new word both differ from the old, so a mix shows
        halves = [int(v) for v in rng.integers(0, 1 << 32, 4, dtype=np.uint64)]
        old, new = halves[0] << 32 | halves[1], halves[2] << 32 | halves[3]
        if word < LIBRARY_DATA or halves[0] == halves[2] or halves[1] == halves[3]:
            raise SystemExit(f"make_case: word {word:05x} of {name} is unusable")
        words.append(word)
        image.append(f"{word:05x} {SRAM_CODE.encode(old):018x}")
        script += [f"W {spi.LIBRARY_ADDRESS:04x} {word:08x}", f"W {spi.LIBRARY_DATA_LOW:04x} {new & 0xFFFFFFFF:08x}"]
        if offset is not None:
            script.append(f"stop_reference {offset} {stop_ns}")
        script.append(f"W {spi.LIBRARY_DATA_HIGH:04x} {new >> 32:08x}")
        # A write strobed in the stop is read back while PLL 0 is still unlocked, and its
        # word is looked at only after the design has locked again.
        if rule == "dropped":
            script += [f"library_outcome {word:05x} {rule} {name}", f"delay_ns {during['settle_ns']}"]
            wait_ns += during["settle_ns"]
        else:
            script += [f"delay_ns {stops['settle_ns']}", f"library_outcome {word:05x} {rule} {name}"]
            wait_ns += stops["settle_ns"]
        script += [f"library_word {word:05x} {SRAM_CODE.encode(old):018x} {SRAM_CODE.encode(new):018x} {name}",
                   f"W {spi.LIBRARY_STATUS:04x} 00000000"]
        frames += 6
    script.append("library_final library_words")
    if len(set(words)) != len(words):
        raise SystemExit("make_case: two writes share a word")

    (out / "spi.txt").write_text(source + "\n".join(script) + "\n")
    (out / "sram_image.hex").write_text(source + "\n".join(image) + "\n")
    (out / "events.txt").write_text(source)
    (out / "expected.txt").write_text(source)
    checks = ["spi_identification", "library_idle"] + [name for name, _, _, _ in trials] + ["library_words"]
    (out / "cases.txt").write_text("\n".join(checks) + "\n")
    end_ns = 2 * (frames * SPI_FRAME_NS + wait_ns)
    (out / "args.txt").write_text(f"+case={out} +end_ns={end_ns} +no_lanes\n")
    print(f"{case['path'].name}: {len(trials)} library writes, no lane traffic, "
          f"about {(frames * SPI_FRAME_NS + wait_ns) / 1e6:.2f} ms of SPI script")


def plant(path):
    """Flip the low bit of one sample byte of the first expected line."""
    lines = path.read_text().split("\n")
    header = next(i for i, line in enumerate(lines) if line.startswith("line "))
    row = header + 3
    values = lines[row].split()
    original = int(values[5], 16)
    values[5] = f"{original ^ 0x01:02x}"
    lines[row] = " ".join(values)
    path.write_text("\n".join(lines))

    # the testbench's report of exactly this byte
    print(f"  line {lines[header].split()[1]} byte {(row - header - 1) * 16 + 5}: "
          f"received {original:02x}, expected {values[5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=Path, nargs="?", help="case description in tests/cases/top")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--plant", type=Path, help="expected file to corrupt instead")
    args = parser.parse_args()
    if args.plant:
        plant(args.plant)
        return 0
    if not args.case or not args.out:
        parser.error("give a case and --out")
    case = json.loads(args.case.read_text())
    case["path"] = args.case
    args.out.mkdir(parents=True, exist_ok=True)
    if "reference_stops" in case:
        build_reference_stops(case, args.out)
    else:
        build(case, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
