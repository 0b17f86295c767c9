# Every unit out of context at 0275e3e

The records of the later runs, one a unit, are `control.md`, `framer.md`,
`capture.md`, `beam.md`, `lanes.md` and `sram.md` in this folder. The figures below
are those of 0275e3e, the baseline of those runs.

Every unit was synthesized alone and placed and routed out of context on the tree
of commit 0275e3e, with only the script fixes given below, on seeds 1 and 2, with each of its clocks at 4/3 of its rate to
keep a third in hand. The tools were Yosys 0.69+post (git sha1 v0.69) and
nextpnr-ecp5 0.11.1 (`nextpnr-0.11.1`) for the LFE5U-85F, CABGA554, speed grade 8.
No RTL was changed and every placer and router setting is the script's own. The
runs were made with these commands:

| Unit | Command | Placer, router |
| --- | --- | --- |
| Compression lanes (`compression_lane`, both lanes) | `bash flow/ooc.sh compression_lane 133 "1 2"` | static, router1 |
| Beam unit | `bash flow/ooc.sh beam_unit 133 "1 2"`, then the same netlist with `--pre-pack tb/beam/clocks.py` | static, router1 |
| SRAM domain (`corner_turn`) | `bash tb/sram/synth.sh 2 1 2` | heap, router1 |
| Capture side (`side_capture`) | `LPF=<copy> bash tb/capture/synth.sh 1 2` | heap, router1 |
| Output framer | `bash flow/ooc.sh output_framer 133 "1 2"` | static, router1 |
| Control unit with its copy regions | `bash tb/tmr/place.sh 1 2` | heap, router2 |

`flow/ooc.sh` gives every clock of a unit the same target, so the beam unit was
routed a second time from the same netlist with `tb/beam/clocks.py`, which sets
its SRAM clock to 200 MHz and the two others to 133.3 MHz. Both runs gave the same
figures to the last digit. The capture side is placed in its pin harness, and
`<copy>` is `tb/capture/side_capture_fit.lpf` with `FREQUENCY PORT
"forwarded_clock" 320 MHZ`. The edge clock is then at 320 MHz and the word clock,
which nextpnr derives through the CLKDIVF, at 160 MHz. Fmax is nextpnr's routed
figure for the register-to-register paths inside each clock. nextpnr reports hold
only where it finds a violation, and no routed log has one.

Three scripts were fixed. `tb/sram/synth.sh` stopped in the packer because the
pin registers of `sram_phy` carry `syn_useioff`, and out of context there is no
I/O register to put them in. The attribute is now removed
after synthesis. `tb/capture/synth.sh` placed seed 1 only and stopped at the first
missed clock. It now takes a list of seeds, places them side by side with
`--timing-allow-fail`, reports each with `tools/pnr_report.py` and fails after
the last one. `flow/ooc.sh` ignored the verdict of `tools/pnr_report.py` and
exited 0 on a missed clock, and it now fails after every seed has been reported.
Its figures are unchanged, which a second run of the framer confirmed.

## Cells

Counts are Yosys's, after `tools/strip_carry_out.py` where `flow/ooc.sh` runs it.
The capture side is counted without its harness.

| Unit | LUT4 | CCU2C | FF | LUT RAM | DP16KD | MULT18X18D | TRELLIS_COMB packed |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Compression lanes | 16,206 | 7,351 | 40,406 | 720 | 112 | 114 | 36,700 |
| Beam unit | 3,967 | 554 | 6,251 | 31 | 58 | 24 | 5,393 |
| SRAM domain, latency 2 | 5,289 | 365 | 4,750 | 95 | 36 | 0 | 6,843 |
| Capture side | 1,818 | 150 | 1,583 | 0 | 0 | 0 | 2,461 with harness |
| Output framer | 505 | 16 | 242 | 0 | 0 | 0 | 543 |
| Control unit | 6,381 | 372 | 4,974 | 0 | 0 | 0 | 7,287 |

LUT RAM counts TRELLIS_DPR16X4 cells.

## Results

| Unit | Seed | Clock | Target (MHz) | Fmax (MHz) | Met | Hold |
| --- | --- | --- | --- | --- | --- | --- |
| Compression lanes | 1 | processing | 133 | 124.2 | no | met |
| Compression lanes | 2 | processing | 133 | 132.8 | no | met |
| Beam unit | 1 | processing | 133.3 | 131.0 | no | met |
| Beam unit | 1 | SRAM | 200 | 154.2 | no | met |
| Beam unit | 1 | output word | 133.3 | 242.1 | yes | met |
| Beam unit | 2 | processing | 133.3 | 135.9 | yes | met |
| Beam unit | 2 | SRAM | 200 | 157.0 | no | met |
| Beam unit | 2 | output word | 133.3 | 207.9 | yes | met |
| SRAM domain | 1 | SRAM | 200 | 132.1 | no | met |
| SRAM domain | 1 | processing | 133.3 | 95.8 | no | met |
| SRAM domain | 1 | capture 0 | 160 | 204.4 | yes | met |
| SRAM domain | 1 | capture 1 | 160 | 208.8 | yes | met |
| SRAM domain | 1 | control | 73.3 | 256.6 | yes | met |
| SRAM domain | 2 | SRAM | 200 | 112.3 | no | met |
| SRAM domain | 2 | processing | 133.3 | 106.6 | no | met |
| SRAM domain | 2 | capture 0 | 160 | 198.7 | yes | met |
| SRAM domain | 2 | capture 1 | 160 | 216.7 | yes | met |
| SRAM domain | 2 | control | 73.3 | 229.8 | yes | met |
| Capture side | 1 | word | 160 | 132.2 | no | met |
| Capture side | 1 | edge | 320 | 284.7 | no | met |
| Capture side | 2 | word | 160 | 141.2 | no | met |
| Capture side | 2 | edge | 320 | 302.5 | no | met |
| Output framer | 1 | output word | 133 | 93.7 | no | met |
| Output framer | 2 | output word | 133 | 95.7 | no | met |
| Control unit | 1 | control | 73.3 | 63.1 | no | met |
| Control unit | 1 | processing | 133.3 | 112.2 | no | met |
| Control unit | 1 | SRAM | 200 | 186.5 | no | met |
| Control unit | 1 | capture 0 | 160 | 275.2 | yes | met |
| Control unit | 1 | capture 1 | 160 | 236.6 | yes | met |
| Control unit | 2 | control | 73.3 | 66.1 | no | met |
| Control unit | 2 | processing | 133.3 | 113.7 | no | met |
| Control unit | 2 | SRAM | 200 | 221.2 | yes | met |
| Control unit | 2 | capture 0 | 160 | 267.7 | yes | met |
| Control unit | 2 | capture 1 | 160 | 219.4 | yes | met |

Of the clocks that each unit is built around, only the beam unit's processing
clock meets its target, and on seed 2 only. The lanes miss on seed 2 by 0.01 ns.
The clocks that pass elsewhere do so with a wide margin, except the control
unit's SRAM clock, which passes on seed 2 only. Against the last recorded figures
for the same units, the lanes have lost their one passing seed and the corner
turn's SRAM clock has lost on seed 2. The beam unit and the capture side are about
where they were, and the control clock has gained a little.

| Unit, clock | Before | At 0275e3e |
| --- | --- | --- |
| Compression lanes | 133.7 MHz at 08208bd, seed 3 | 124.2 / 132.8 MHz |
| Beam unit, processing | 136.6 / 136.5 MHz at 9aa295c | 131.0 / 135.9 MHz |
| SRAM domain, SRAM clock | 133.9 / 135.5 MHz at 383f97d | 132.1 / 112.3 MHz |
| Capture side, word clock | 142.7 / 138.0 MHz at 9aa295c | 132.2 / 141.2 MHz |
| Control unit, control clock with regions | 60.0 MHz at 2733beb, seed 1 | 63.1 / 66.1 MHz |

The control unit's run without the regions, which `tb/tmr/place.sh` adds on seed 1
and the placement check rejects as it should (24 errors), reached 66.8 MHz on the
control clock and 111.8 MHz on the processing clock. Every copy cell of both region
runs lies inside its rectangle.

## Worst paths of the misses

**Compression lanes.** Seed 1 misses by 0.53 ns in the block floating point unit
after FFT stage 8, where the last passing run (08208bd, seed 3) also ended. From
the sub-block offset the path runs through the block magnitude and the search for
its highest set bit into the carry chain of the block exponent. The logic is short
(1.88 ns), but the placer put two LUTs of the search 31 columns away from the
register before them and the adder after them, and the two routes take 4.1 ns of
the 7.5 ns period:

```
Warning: Max frequency for clock 'clk': 124.22 MHz (FAIL at 133.00 MHz)
g_fft[8].g_bfp.bfp.offset_next -> g_fft[8].g_bfp.bfp.g_lane[0].block_exponent: 8.05 ns, 1.88 ns logic, 6.18 ns routing, 23 steps
  routing  2.34  4.53 Net g_fft[8].g_bfp.bfp.g_lane[0].block_magnitude_LUT4_Z_2_B[2] (52,33) -> (21,41)
  routing  1.75  7.17 Net g_fft[8].g_bfp.bfp.g_lane[0].shift_found[0] (21,41) -> (52,41)
```

Seed 1 placed with an estimate of 91.2 MHz and took 2,231 s in router1. The slack
histogram with endpoints down to -3.4 ns, which an earlier version of this record
read as routed misses outside the Fmax figure, is the placement estimate printed
before routing. After routing the lowest bin starts at -532 ps, the path above.

Seed 2 misses by 0.01 ns on a different path. A control bit of the token that
leaves IFFT stage 12 has 70 loads, all in the quarter-rotator select of stage 13,
and the placer put that rotator 77 columns from the register. The one route
takes 4.22 ns before the select and its carry chain:

```
Warning: Max frequency for clock 'clk': 132.82 MHz (FAIL at 133.00 MHz)
g_ifft[12].butterfly.token.ctrl_out -> g_ifft[13].g_rotate.rotator.re_out: 7.53 ns, 1.79 ns logic, 5.73 ns routing, 39 steps
  routing  4.22  4.61 Net ifft_ctrl[15] (85,17) -> (8,33)
```

Seed 2 placed with an estimate of 99.3 MHz and took 2,830 s in router1.

**Beam unit.** Seed 1 misses the processing clock by 0.12 ns. The path reads the
staging FIFO, which is LUT RAM with an unregistered read, encodes the word for the
crossing and writes it into the output FIFO's LUT RAM, all in one cycle:

```
Warning: Max frequency for clock        'clock': 130.96 MHz (FAIL at 133.00 MHz)
staging_head -> output_fifo.memory.0.21 (LUT RAM write data): 7.64 ns, 1.66 ns logic, 5.98 ns routing, 19 steps
```

The SRAM clock misses 200 MHz on both seeds in the weight store's scrubber. From
the scrubbed code word the path runs through the syndrome tree into the
single-error flag, eight LUT levels, with every hop between 0.45 and 0.76 ns:

```
weights.scrub_code -> weights.scrub_single: 6.49 ns, 1.84 ns logic, 4.65 ns routing, 19 steps (seed 1)
weights.scrub_code -> weights.scrub_single: 6.37 ns, 1.84 ns logic, 4.53 ns routing, 19 steps (seed 2)
```

**SRAM domain.** The processing clock ends at the same place on both seeds. The
prefetch FIFO of a lane reader reads its block RAM without an output register,
and the word goes straight into the framing count. Its first-sample bit restarts
`position`, the increment is a carry chain, and the sum is compared with the
window end into `at_end`:

```
ERROR: Max frequency for clock 'processing_clock': 95.80 MHz (FAIL at 133.32 MHz)
reader.reader[1].prefetch.memory.0.3 -> reader.reader[1].head_last_LUT4_D_Z_LUT4_Z_B_TRELLIS_FF_Q (at_end): 10.44 ns, 6.05 ns logic, 4.39 ns routing, 33 steps
  clk-to-q 4.26 ns  reader.reader[1].prefetch.memory.0.3 (DP16KD)
```

The block RAM's 4.26 ns clock-to-output alone takes more than half of the 7.5 ns
period. Seed 2 has the same path at 9.38 ns (17 steps). On the SRAM clock, seed 1
ends in the corner writer's choice of the next capture FIFO. `advance` is decided
from the FIFO heads through a wide multiplexer and is fed back to their pop
inputs, seven levels spread over 25 columns. Seed 2 ends in a loop from
the arbiter's `host_write` state through the writer's `waiting` LUT RAM and back,
with two routes of 1.88 and 1.84 ns across 33 columns between the arbiter and the
writer:

```
reader.reader[0].last_sample -> writer.capture[5].fifo.head_valid: 7.57 ns, 1.82 ns logic, 5.75 ns routing, 17 steps (seed 1)
arbiter.host_write -> arbiter.host_write: 8.90 ns, 1.67 ns logic, 7.23 ns routing, 17 steps (seed 2)
```

**Capture side.** The word clock ends in the 8b/10b decode of one lane on both
seeds (lane 1 on seed 1, lane 3 on seed 2). From the symbol register through the
disparity and control decode into `byte_data` there are seven or eight LUT
levels, each hop 0.45 to 1.04 ns although the cells lie within a few tiles of
each other. The edge clock misses 320 MHz in the start-up sequence of the clock divider, where
the output of the reset crossing reaches the set/reset input of `start_state`
through four LUTs:

```
Warning: Max frequency for clock '$glbnet$word_clock': 132.21 MHz (FAIL at 160.00 MHz)
side.lanes[1].capture.symbol_code -> side.lanes[1].capture.byte_data: 7.56 ns, 1.84 ns logic, 5.73 ns routing, 19 steps (seed 1)
side.lanes[3].capture.symbol_code -> side.lanes[3].capture.byte_data: 7.08 ns, 1.66 ns logic, 5.43 ns routing, 17 steps (seed 2)
side.start_count -> side.start_state (LSR): 3.51 ns, 1.40 ns logic, 2.11 ns routing, 11 steps (seed 1)
```

**Output framer.** Both seeds miss by about 3 ns. The path starts at a counter of
the framer's state register block, goes through the `stale` and `primed`
decisions and the byte multiplexer of the frame state, and then through the
CRC-32 update (seed 1) or the 8b/10b encoder with its running disparity (seed 2),
13 and 14 LUT levels in one cycle:

```
Warning: Max frequency for clock 'clock': 93.68 MHz (FAIL at 133.00 MHz)
output_framer.sv:145 register -> crc32 register: 10.68 ns, 2.73 ns logic, 7.94 ns routing, 29 steps (seed 1)
output_framer.sv:145 register -> symbol (encoder_odd): 10.45 ns, 2.91 ns logic, 7.53 ns routing, 31 steps (seed 2)
```

**Control unit.** The control clock ends on the path that the Beamformer
specification already describes under Timing, from a copy through the accept voter's `stamp_turn`, a stamp
crossing and `stamp_event` back into a copy. Five routes of 1.2 to 2.6 ns cross
between the copy regions and the voter band and make up 84 % of the path:

```
ERROR: Max frequency for clock    'control_clock': 63.13 MHz (FAIL at 73.34 MHz)
control.copies[2].copy.accept_state -> control.copies[0].copy.accept_state: 15.84 ns, 2.56 ns logic, 13.28 ns routing, 27 steps (seed 1)
control.copies[2].copy.accept_state -> control.copies[2].copy.accept_state: 15.13 ns, 2.56 ns logic, 12.58 ns routing, 27 steps (seed 2)
```

The processing clock ends in the schedule on both seeds. A slot's age
(`timebase` minus its stamp) and the due compare are two carry chains in series,
followed by the slot choice into `firing_index` (seed 1) or a slot's busy flag
(seed 2), and the `timebase` bit reaches
the first chain over a 2.0 ns route. On the SRAM clock, seed 1 misses by 0.36 ns
in the pending bits of `sram_event_crossing`, five LUTs with routes of up to
1.06 ns:

```
timing.timebase -> timing.firing_index: 8.91 ns, 2.65 ns logic, 6.26 ns routing, 35 steps (seed 1)
timing.timebase -> slot_syncs[0].busy_sync: 8.79 ns, 2.74 ns logic, 6.05 ns routing, 41 steps (seed 2)
sram_event_crossing.pending -> sram_event_crossing.pending: 5.36 ns, 1.30 ns logic, 4.07 ns routing, 13 steps (seed 1)
```

## What failed or was not run

Every unit misses at least one of its targets at 0275e3e on both seeds, while
hold is met in every run. `tb/sram/synth.sh`, `tb/capture/synth.sh`,
`tb/tmr/place.sh` and the fixed `flow/ooc.sh` therefore all exit with a failure,
and none of them crashed.

Both lane seeds finished routing, after 37 and 47 minutes in router1, and no run
was stopped. The picture `placement-lanes-seed1.png` shows the placement of the
lanes' seed 1 at 0275e3e, one colour for each second-level instance, drawn by
`tools/placement_png.py --depth 2` from the routed netlist.

The output word clock was measured on `output_framer` alone. The serializer's
gearbox cannot be placed out of context, because its ODDRX2F, ECLKSYNCB and
CLKDIVF need their pads, and the word slice and the flag toggle of `dbf_top` on
the same clock were not placed with it. The read side of the beam unit's output
FIFO, which also runs on the output word clock, is in the beam unit's rows.

The beam unit was run with `flow/ooc.sh` only. `tb/beam/synth.sh`, which
synthesizes without `-nowidelut` and uses the heap placer, was not run. The SRAM
domain was run at replica latency 2 only. No third or fourth seed was run, and
the two-seed figures above are all that this record shows for 0275e3e.
