"""SRAM map: interval halves, index entries, replica and weight words, and the image file."""

from dataclasses import dataclass

import numpy as np

from .secded import SRAM_CODE

ADDRESS_BITS = 20
HALF_WORDS = 0x8000
CHANNEL_WORDS = 0x1000
INDEX_BASE = 0x10000
WEIGHT_INDEX = 0x10100
MODE_TABLE = 0x10200
LIBRARY_DATA = 0x10400
LIBRARY_END = 1 << ADDRESS_BITS
INDEX_ENTRIES = 256
GROUP_SAMPLES = 8
GROUP_WORDS = 3
DATA_MASK = (1 << 64) - 1


def _field(value, bits, name):
    if not 0 <= value < 1 << bits:
        raise ValueError(f"{name} {value} does not fit {bits} bits")
    return value


@dataclass(frozen=True)
class ReplicaEntry:
    address: int
    length: int
    log2n: int
    norm_exponent: int

    def word(self):
        exponent = self.norm_exponent
        if not -128 <= exponent < 128:
            raise ValueError(f"norm exponent {exponent} does not fit 8 bits")
        return (_field(self.log2n, 4, "log2 N") << 52 | (exponent & 0xFF) << 44
                | _field(self.length, 14, "length") << 30 | _field(self.address, 20, "address") << 10)

    @classmethod
    def from_word(cls, word):
        exponent = word >> 44 & 0xFF
        return cls(address=word >> 10 & 0xFFFFF, length=word >> 30 & 0x3FFF, log2n=word >> 52 & 0xF,
                   norm_exponent=exponent - 256 if exponent >= 128 else exponent)

    @property
    def present(self):
        return self.length != 0


@dataclass(frozen=True)
class WeightEntry:
    address: int
    breakpoints: int
    spacing_log2: int

    def word(self):
        return (_field(self.spacing_log2, 4, "spacing") << 32 | _field(self.breakpoints, 12, "breakpoints") << 20
                | _field(self.address, 20, "address"))

    @classmethod
    def from_word(cls, word):
        return cls(address=word & 0xFFFFF, breakpoints=word >> 20 & 0xFFF, spacing_log2=word >> 32 & 0xF)

    @property
    def present(self):
        return self.breakpoints != 0


def _unsigned(values, bits):
    return np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)


def _signed(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def replica_words(re, im):
    """N/2 words, bin 2k in bits 31-0 and bin 2k+1 in bits 63-32, each {I[15:0], Q[15:0]}."""
    bins = (_unsigned(re, 16) << 16) | _unsigned(im, 16)
    if len(bins) % 2:
        raise ValueError("a replica has an even number of bins")
    return [int(low) | int(high) << 32 for low, high in zip(bins[0::2], bins[1::2])]


def replica_from_words(words):
    words = np.array([int(w) for w in words], dtype=np.uint64)
    bins = np.empty(2 * len(words), dtype=np.int64)
    bins[0::2] = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
    bins[1::2] = (words >> np.uint64(32)).astype(np.int64)
    return _signed(bins >> 16, 16), _signed(bins, 16)


def weight_words(re, im):
    """Each channel in turn, its breakpoints one a word, {I[17:0], Q[17:0]} in bits 35-0."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    if re.min(initial=0) < -(1 << 17) or re.max(initial=0) >= 1 << 17 or \
            im.min(initial=0) < -(1 << 17) or im.max(initial=0) >= 1 << 17:
        raise ValueError("a weight does not fit 18 bits")
    return [int(w) for w in ((_unsigned(re, 18) << 18) | _unsigned(im, 18)).ravel()]


def weights_from_words(words, channels, breakpoints):
    words = np.array([int(w) for w in words], dtype=np.int64).reshape(channels, breakpoints)
    return _signed(words >> 18, 18), _signed(words, 18)


def group_words(i_values, q_values):
    """Three words of one group of eight samples, {s7, ..., s0} with each sample {I, Q}."""
    group = 0
    for index, (i_value, q_value) in enumerate(zip(i_values, q_values)):
        group |= ((int(i_value) & 0xFFF) << 12 | (int(q_value) & 0xFFF)) << (24 * index)
    return [group >> (64 * j) & DATA_MASK for j in range(GROUP_WORDS)]


def samples_from_group(words):
    group = sum(int(w) << (64 * j) for j, w in enumerate(words))
    samples = [group >> (24 * index) & 0xFFFFFF for index in range(GROUP_SAMPLES)]
    return _signed([s >> 12 for s in samples], 12), _signed([s & 0xFFF for s in samples], 12)


def channel_base(half, channel):
    return half * HALF_WORDS + channel * CHANNEL_WORDS


class Sram:
    """Word store of 72-bit codewords behind the (72,64) code. Unwritten words read as zero."""

    def __init__(self):
        self.words = {}

    def write(self, address, data):
        self.words[_field(address, ADDRESS_BITS, "address")] = SRAM_CODE.encode(data & DATA_MASK)

    def read(self, address):
        return SRAM_CODE.decode(self.words.get(address, 0))

    def data(self, address):
        return self.read(address).data

    def upset(self, address, mask):
        self.words[address] = self.words.get(address, 0) ^ mask

    def scrub(self, address):
        """One scrub visit: a single error is written back corrected, a double error stays."""
        result = self.read(address)
        if result.corrected:
            self.words[address] = SRAM_CODE.encode(result.data)
        return result

    def load(self, image):
        for address, data in image.items():
            self.write(address, data)

    def write_channel(self, half, channel, i_values, q_values):
        base = channel_base(half, channel)
        count = len(i_values)
        for group in range((count + GROUP_SAMPLES - 1) // GROUP_SAMPLES):
            part = slice(GROUP_SAMPLES * group, GROUP_SAMPLES * (group + 1))
            for j, word in enumerate(group_words(i_values[part], q_values[part])):
                self.write(base + GROUP_WORDS * group + j, word)

    def read_channel(self, half, channel, count):
        """Samples and the read results of every word they came from."""
        base = channel_base(half, channel)
        i_values, q_values, results = [], [], []
        for group in range((count + GROUP_SAMPLES - 1) // GROUP_SAMPLES):
            reads = [self.read(base + GROUP_WORDS * group + j) for j in range(GROUP_WORDS)]
            results += reads
            group_i, group_q = samples_from_group([r.data for r in reads])
            i_values += list(group_i)
            q_values += list(group_q)
        return np.array(i_values[:count], dtype=np.int64), np.array(q_values[:count], dtype=np.int64), results


def write_image(image, path, source):
    lines = [f"# Generated by tools/dbf-library from {source}", "# word address, 64-bit data"]
    lines += [f"{address:05X} {data:016X}" for address, data in sorted(image.items())]
    path.write_text("\n".join(lines) + "\n")


def read_image(text):
    image = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"image line {number}: expected an address and a data word")
        address, data = int(parts[0], 16), int(parts[1], 16)
        if address >= LIBRARY_END or data > DATA_MASK:
            raise ValueError(f"image line {number}: value out of range")
        if address in image:
            raise ValueError(f"image line {number}: address {address:05X} given twice")
        image[address] = data
    return image
