# Quantization loss and word widths

`make quantization` (`python3 -m dbf_model.quantization --out DIR`) compares the
bit-exact chain with double precision over 1,040 cases (52 scenarios with 20 noise
seeds each) on two cores in about four minutes. `quantization.md` beside this note is
the output of the latest run, with the widths now in `rtl/pkg/dbf_pkg.sv` and in the
specification and the IFFT look-ahead alignment over 1,024 samples. Its key lines:

    Result: worst loss 0.200 dB (N=4096 W=2049 L=2048 steep, seed 7), worst per-channel
    loss before the weights 0.185 dB, 0 cases over the target or saturated.
    | 8192 | 400 | 0.075 | 0.067 | 13.95 | 0.0002 | 0.0001 |
    | 4096 | 320 | 0.200 | 0.185 | 17.15 | 0.0002 | 0.0001 |
    | 2048 | 320 | 0.169 | 0.174 | 12.07 | 0.0002 | 0.0001 |

The run before it fixed the widths, with every IFFT stage from 2 on aligning its own
two blocks:

    Result: worst loss 0.196 dB (N=4096 W=2049 L=2048 uniform, seed 15), worst per-channel
    loss before the weights 0.190 dB, 0 cases over the target or saturated.
    | 8192 | 400 | 0.080 | 0.064 | 13.95 | 0.0002 | 0.0001 |
    | 4096 | 320 | 0.196 | 0.190 | 17.15 | 0.0002 | 0.0001 |
    | 2048 | 320 | 0.186 | 0.166 | 12.10 | 0.0002 | 0.0001 |

The widths of the plan missed the 0.3 dB target by tens of dB. We traced the loss to
four causes and fixed each in turn.

The 17-bit FFT keeps 13 magnitude bits at each block floating point step, and in the
middle stages the block peak sits 62 to 75 dB above the receiver noise, so every block
rounding adds noise worth a few percent of it. The first twiddle product also rounds
at the sample LSB, where the receiver noise has a variance of only 4 to 6 LSB squared.
The FFT now carries 19 bits, with the sample three bits up in the word and a block
target of 15 bits. Without the three fraction bits the worst of the six hardest cases
loses 0.57 dB, and with 18 bits it loses 0.32 dB.

Rounding half up leaves a mean error that is the same in every channel, and uniform
weights add it coherently in the beam. The chosen widths lose 0.65 dB with it and
0.13 dB with ties rounded to even, so every rounding now goes to even.

A 17-bit IFFT up to stage 10 needs a shift in every stage, and each shift then falls
further below the receiver noise. The IFFT now shifts in every second stage up to
stage 10, which keeps the noise at a steady number of LSBs, and holds 25 bits from
stage 9 on. The replica product keeps one bit more than the FFT output (a shift of 14),
which took the worst of the six hardest cases from 0.16 to 0.13 dB. It costs no block
RAM, because the 25-bit delay memories of stages 9 to 13 fill the same blocks as 24-bit
ones. The widths come from bound arithmetic, and no input can overflow them.

The line buffer needs 8 fraction bits because the beam's receiver noise is only 0.07
output LSB rms when its peak sits 108 dB above it. On the six hardest cases 4 fraction
bits lose up to 4.5 dB, 6 lose 0.45 dB and 7 lose 0.21 dB.

| Arithmetic | worst of six cases | full sweep |
|---|---|---|
| Plan: FFT 17, IFFT 17 to stage 10 then 20, BEAM_FRAC 4, half up | 31.4 dB | not run |
| Draft package: FFT 17, IFFT 17 to 22, BEAM_FRAC 6, half up | 13.5 dB | not run |
| Chosen: FFT 19, IFFT 21 to 25, BEAM_FRAC 8, ties to even | 0.134 dB | 0.196 dB |
| Chosen, look-ahead over 512 samples | 0.149 dB | 0.200 dB |
| Chosen, look-ahead over 1,024 samples (current) | 0.149 dB | 0.200 dB |

## Look-ahead alignment at the IFFT input

The aligners of IFFT stages 2 to 13 took about 970 LUT4 each and made a lane too large
for two to fit the device. We now align the IFFT input once, over blocks of
`ALIGN_BLOCK` samples, to the largest exponent of each block, and the stages that merge
inside a block lose their aligners. The rounding moves from the merging stage to the
input, before the twiddles and butterflies of that block, so the model and the RTL
changed together.

A block of 1,024 removes 9 of the 12 aligners and costs 0.004 dB on the worst case of
the sweep (0.196 to 0.200 dB), against the 0.3 dB target. A block of 512 was run over
the same sweep from a copy of the model with `ALIGN_BLOCK = 512`, and every one of the
1,040 figures came out the same as with 1,024. A chirp spreads its energy evenly, so
the two halves of a 1,024 block reach the same largest exponent. We keep 1,024, which
removes one aligner more. The alternatives table shows both block lengths and the old
arithmetic on the six hardest cases, where the worst figure rises from 0.134 to
0.149 dB.

The sweep holds only chirps. A narrow-band echo spreads the exponents much further
(a full-scale tone reaches distances of 9 to 10 inside a block), and its loss with the
look-ahead was not measured.

## Not checked

- The widths have not been synthesized yet. By our estimate each lane
  needs about 11 more block RAMs than the plan (FFT stages 1 to 5, IFFT stages 9 to 13
  and the 512-word block buffer), and the two line buffers about 10 more. Twiddle
  products with 19- to 25-bit data exceed one 18-bit multiplier port. The outputs of
  FFT stages 1 and 2 carry three zero LSBs that need not be stored.
- The 16-bit output rounding loses up to 17 dB against the unrounded double-precision
  beam, most with the longest replicas, because the receiver noise of a full-scale beam
  then lies well below one output LSB. The output format fixes this, and the target
  excludes it.
- One point target, one chirp bandwidth (0.8 of the sample rate) and unit-magnitude
  weights were swept. Echoes cut by the window edge, several targets, amplitude tapers
  and weights above 1.0 were not.
- The hardest scenario averages 0.14 dB over its 20 noise seeds and reaches 0.200 dB
  in its worst seed, so a single noise draw can move the loss by several hundredths of
  a dB. The change of the worst case from 0.196 to 0.200 dB with the look-ahead is
  inside that spread (the same scenarios moved between 0.180 and 0.200 dB).
- No RTL result is compared here. The RTL must match the model bit for bit.

## Full sweeps of the narrower IFFT

The area cut that the whole design needs (`runs/whole-design`) could take a bit off
the IFFT words, so the two "one bit narrower" alternatives were run over the whole
sweep with `python3 -m dbf_model.quantization --out DIR --variant N --jobs 8`, about
35 s each, on the tree of 8c9af5c:

| Alternative | Worst loss over 1,040 cases |
| --- | --- |
| chosen (variant 12), to check the method | 0.200 dB |
| IFFT shifts 1,1,0,1,0,1,0,1,0,1,0,1,1, one bit narrower (variant 5) | 0.285 dB |
| replica product rounded by 15 bits, IFFT one bit narrower (variant 6) | 0.291 dB |
| chosen widths, half-up rounding (variant 2), to see the run fail | 0.721 dB, 48 cases over the target, exit 1 |

Both narrower alternatives stay inside the 0.3 dB target, but with 0.015 and 0.009 dB
to spare, so the IFFT can give up at most one bit and the worst case then sits almost
on the target.
