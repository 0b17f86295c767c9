# Compression lanes at 133 MHz out of context

At 0275e3e the lanes (`compression_lane`, both lanes) missed 133 MHz on both
seeds of `bash flow/ooc.sh compression_lane 133 "1 2"`, with 124.2 and 132.8 MHz.
Two changes at 87c00cc close them on both seeds without adding a cycle, so
`LANE_LATENCY` stays 18,369 cycles and the lines are unchanged. The tools were
Yosys 0.69+post and nextpnr-ecp5 0.11.1, with every placer and router setting the
script's own.

## Cause and fix

Seed 1 ended in the block floating point unit after FFT stage 8. In one cycle the
sub-block offset was compared with zero, the block magnitude was formed from the
registered sample magnitude and the running OR, the search found the highest set
bit, and the shift went through the carry chain of the block exponent. The logic
was only 1.88 ns, but the placer put two LUTs of the search 31 columns away and
the routes took 6.18 ns. We now OR each sample into the block magnitude before
the input register, with the start of a sub-block decoded a cycle ahead
(`last_1`). Only the search, one LUT for the three bits above `BFP_TARGET`, is
left between the block magnitude and `block_shift`. The exponent is kept as it
was at the last sample (`block_base`) and the shift is added as the exponent
leaves. The block shift is still ready in the cycle that the first sample of the
sub-block leaves the buffer, so no cycle was needed.

Seed 2 ended in the quarter rotator of IFFT stage 13. The first bit of the token
that leaves IFFT stage 12 gated the rotate select of both lanes, 70 loads, and
the placer put the rotator 77 columns from the register. The token now registers
`fire` and gives it out as `first_ahead`, the first of its next cycle. The
quarter rotator clears its select registers with it one cycle early, so the
first bit no longer reaches the output multiplexers. For a timer token `fire` is
decided from the LFSR state one step before the old terminal state. For a chain
token `first_ahead` is the element before the last. The same change applies to
all twelve quarter rotators.

The slack histogram with endpoints down to -3.4 ns belongs to the placement
estimate of 0275e3e's seed 1 (91.2 MHz), printed before routing. After routing
the lowest bin of that seed starts at -532 ps, which is the 124.2 MHz path
itself, so no other routed endpoint failed.

```
0275e3e seed 1  Warning: Max frequency for clock 'clk': 124.22 MHz (FAIL at 133.00 MHz)
                estimate histogram [ -3449,  -2929) |+     routed histogram [  -532,   -162) |+
87c00cc seed 1  Info: Max frequency for clock 'clk': 135.01 MHz (PASS at 133.00 MHz)
                estimate histogram [ -2593,  -2116) |+     routed histogram [   111,    449) |+
87c00cc seed 2  Info: Max frequency for clock 'clk': 142.35 MHz (PASS at 133.00 MHz)
                estimate histogram [ -1526,  -1102) |+     routed histogram [   493,    812) |+
```

## Results

`bash flow/ooc.sh compression_lane 133 "1 2"` at 87c00cc, with hold met on both
seeds:

| Run | Seed | Estimate (MHz) | Router1 (s) | Fmax (MHz) | Met |
| --- | --- | --- | --- | --- | --- |
| 0275e3e | 1 | 91.2 | 2,231 | 124.2 | no |
| 0275e3e | 2 | 99.3 | 2,830 | 132.8 | no |
| 87c00cc | 1 | 98.9 | 961 | 135.0 | yes |
| 87c00cc | 2 | 110.6 | 1,157 | 142.3 | yes |

| Cells | 0275e3e | 87c00cc |
| --- | --- | --- |
| LUT4 | 16,206 | 16,163 |
| CCU2C | 7,351 | 7,337 |
| FF | 40,406 | 40,421 |
| TRELLIS_COMB packed | 36,700 | 36,627 |

The worst path of seed 1 is now the quarter rotator of FFT stage 9, from the
token's mode bits through the comparison of `stage_runs`, which yosys builds as
a 32-bit carry chain, to `runs` and the rotate select copy of the far lane. Seed
2 ends at the clock-to-output of a block RAM in IFFT stage 13.

```
seed 1  g_fft[9].butterfly.token.ctrl_out -> g_fft[9].g_rotate.rotator.g_quarter.g_select[0].im_copy.q: 7.41 ns, 2.40 ns logic, 5.01 ns routing, 69 steps
          routing  1.94  7.41 Net g_fft[9].g_rotate.rotator.g_quarter.rotate_ahead (113,33) -> (94,47)
seed 2  g_ifft[13].butterfly...delay_memory...memory.0.14 -> ...delay_memory.data_out: 7.03 ns, 4.44 ns logic, 2.58 ns routing, 5 steps
```

## The mode table that was taken back

9a19e1e read `stage_runs` from a constant table of the sixteen modes, which
removes the carry chain above (158 CCU2C fewer) with the same result in every
mode. The same command gave 129.2 MHz on seed 1 (FAIL) and 146.5 MHz on seed 2.
Seed 1 then ended in the quarter rotator of FFT stage 1, on a path that the
table does not touch: from the token's first through `position_following`
(three LUTs) and `rotate_ahead` to the select copies, with routes of 2.23, 2.06
and 1.51 ns. The change was reverted (586c001), so the branch keeps the netlist
that closed.

```
9a19e1e seed 1  Warning: Max frequency for clock 'clk': 129.18 MHz (FAIL at 133.00 MHz)
g_fft[1].butterfly token first -> g_fft[1].g_rotate.rotator select copy: 7.74 ns, 1.12 ns logic, 6.63 ns routing
```

## Tests

`bash tb/lane/run.sh` passes all 17 runs, every bin and exponent of both lanes
against the model, at 87c00cc, 9a19e1e, f303570 and 34405b5.
`JOBS=1 bash tb/top/run.sh short` on the RTL of 8b9c66a, whose logic is that of
87c00cc, gave 81 passed and 20 failed. One failure is the listed miss
`clock_loss_left departure_offset`, at its recorded 950.2082 to 950.3728 us. The
other 19 are every check of the clock_loss case, whose simulation hit the run's
1,800 s limit on the loaded machine and wrote no log. The same clock_loss binary
run again alone with a 5,400 s limit passed all 19 checks in 1,395 s. The short
and weights cases depart at 950.3578 to 950.3778 us, as before the change.
`bash tb/top/four_state.sh` passes at f303570 and at 34405b5 (0 of 215 signals
unknown), after the copy in `lane_token` that Icarus needed.

## What failed or was not run

Both seeds closing at 87c00cc does not make the unit safe. Seed 1 has 0.11 ns in
hand, and the run of 9a19e1e, whose logic differs only in how one comparison is
built, missed on seed 1. Every quarter rotator still forms its select from the
token's first, the position increment and the mode in one cycle, and the placer
can spread these over 40 columns. The next step is to keep the next position in
a register loaded from `first_ahead`, so that the select is one LUT of registers.
That change was not made or run.

Seeds 3 and 4 were not run. The later commits 8b9c66a and caab6d5 change no logic
(an empty pin and a copy for Icarus), and their netlist was not placed.
