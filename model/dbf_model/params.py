"""Sizes of the compression arithmetic, kept equal to rtl/pkg/dbf_pkg.sv."""

from dataclasses import dataclass, field, replace

CHANNELS = 8
LANES = 2
PASSES = 4
SAMPLE_BITS = 12
WINDOW_MAX = 6600
WINDOW_MAX_TESTED = 6000
LOG2N_MAX = 13
N_MAX = 1 << LOG2N_MAX
LOG2N_MODES = (11, 12, 13)

# compression lane arithmetic
ROUND_HALF_EVEN = True
FFT_WIDTH = 19
FFT_INPUT_FRAC = 3
TWIDDLE_WIDTH = 18
TWIDDLE_FRAC = 16
BFP_TARGET = 15
REPLICA_WIDTH = 16
REPLICA_SHIFT = 14
EXPONENT_BITS = 6
IFFT_IN_WIDTH = 20

# IFFT input: samples aligned to one exponent per block of this many
ALIGN_BLOCK = 1024

# FFT stage k (1..13): right shift after the butterfly, 8,192-point mode only
FFT_SHIFT_8192 = (0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0)

# IFFT stage k (1..13), index 0 is stage 1
IFFT_WIDTH = (21, 21, 22, 22, 23, 23, 24, 24, 25, 25, 25, 25, 25)
IFFT_SHIFT = (0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 1, 1)
IFFT_OUT_WIDTH = 25

# normalizer, weights and beam
WEIGHT_WIDTH = 18
WEIGHT_FRAC = 16
NORM_WIDTH = 24
BEAM_FRAC = 8
BEAM_WIDTH = 16 + 1 + BEAM_FRAC
OUTPUT_BITS = 16


# widths that the quantization report varies, fft_shift per mode from 2,048 points up
@dataclass(frozen=True)
class Arithmetic:
    fft_width: int = FFT_WIDTH
    bfp_target: int = BFP_TARGET
    replica_shift: int = REPLICA_SHIFT
    fft_input_frac: int = FFT_INPUT_FRAC
    fft_shift: tuple = ((0,) * 13, (0,) * 13, FFT_SHIFT_8192)
    ifft_in_width: int = IFFT_IN_WIDTH
    align_block: int = ALIGN_BLOCK
    ifft_width: tuple = field(default=IFFT_WIDTH)
    ifft_shift: tuple = field(default=IFFT_SHIFT)
    norm_width: int = NORM_WIDTH
    beam_frac: int = BEAM_FRAC

    @property
    def beam_width(self):
        return OUTPUT_BITS + 1 + self.beam_frac

    def with_changes(self, **changes):
        return replace(self, **changes)


DEFAULT = Arithmetic()
