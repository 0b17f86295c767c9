# Compression lane, out of context

One `compression_lane` is synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--placer static --freq 133`, two seeds side by side. The target is 133 MHz, a third
above the 100 MHz processing clock, so that the full device can give some of it
back. `runs/lane-ooc/run.sh` repeats the run. nextpnr runs with
`--timing-allow-fail` so that a failing run still writes its report, and
`tools/pnr_report.py` then fails the script. Fmax below is nextpnr's figure for
register-to-register paths of `clk`.

The word widths are those of `dbf_pkg` at the time of each run. They grew while the
lane was built (FFT 17 to 19 bits, IFFT 22 to 25 bits), and the first run already
used the 19-bit FFT.

## Results

| Run | LUT4 | CCU2C | LUT RAM | FF | DP16KD | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| v0, first netlist | 20,988 | 6,482 | 430 | 40,697 | 55 | 78 | 104.4 MHz | not run |
| v6 | 20,673 | 5,978 | 962 | 25,627 | 57 | 55 | 108.0 MHz | 98.1 MHz |
| v7 | 20,882 | 5,930 | 962 | 26,801 | 57 | 55 | 121.2 MHz | 117.0 MHz |
| v8 | 21,404 | 6,073 | 956 | 27,213 | 57 | 55 | 107.8 MHz | 102.5 MHz |
| v9 | 21,895 | 5,859 | 956 | 27,403 | 57 | 55 | 124.0 MHz | 116.4 MHz |
| v10 | 21,886 | 5,860 | 956 | 27,428 | 57 | 55 | 140.1 MHz | 140.4 MHz |

LUT RAM counts TRELLIS_DPR16X4 cells. Runs v1 to v5 were synthesis only or were
stopped when the source moved on. nextpnr puts one lane at 50 % of the device's
TRELLIS_COMB cells (42,015 of 83,640 in v9) and at 33 % of its flip-flops.

## Critical paths and fixes

v0 failed in the block alignment of IFFT stage 7. The rounding bias for a variable
shift was written as `(1 << (s - 1)) - 1`, which yosys built as a carry chain in
front of the rounding adder. The bias became a plain decode. We also cut the
flip-flops, which filled 49 % of the device: delay lines of three and more words
moved to LUT RAM, the bypass copy in each rotator gave way to a unit twiddle, and
the SDF stages and the complex multiplier lost registers that only delayed. A wide
operand split at bit 17 now takes a high part of up to four bits in LUT adders
instead of a second multiplier (78 to 55 MULT18X18D).

```
v0  Info: Max frequency for clock 'clk': 104.40 MHz (FAIL at 133.00 MHz)
v0  Info: 3.42 ns logic, 6.16 ns routing
```

In v6 seed 2 ended again in the alignment (IFFT stage 4, 10.2 ns), where the bit
select for ties to even still sat in front of the adder, and seed 1 ended on a path
from the `sample_empty` port through the sample count compare. The alignment now
shifts first, decides the round-up from the bits shifted out and increments in the
next cycle. The sample count runs one cycle behind the reads, the replica word is
registered before the multiplier, and every block RAM delay registers its read
address.

In v7 seed 1 ended in the rotator of FFT stage 8, where the position adder fed the
twiddle exponent (8.25 ns, 6.11 ns of it routing), and seed 2 in the round-up
decode of IFFT stage 11 (8.55 ns). The rotator now registers the position first,
and the round-up takes the shift as a registered thermometer code.

v8 was slower. The thermometer decode, written as one comparison per bit, became
three carry chains in series behind the exponent subtraction:

```
v8  Info: 3.22 ns logic, 6.53 ns routing
v8  setup  0.00  9.76 Source g_ifft[12].butterfly.g_align.below_1_TRELLIS_FF_Q_1.DI
```

For v9 the two exponents are compared one cycle ahead of the butterfly, against
the value that the stored block's exponent register takes at that edge, and the
thermometer code is a shifted constant. The shift is no longer clamped, because
the round-up logic now sign-extends the value for any shift. Both seeds of v9 then
ended on the same kind of path, from the stage's bypass and position registers
through the combine decision, which fans out across the stage, into the early
exponent compare:

```
v9  Warning: Max frequency for clock 'clk': 123.98 MHz (FAIL at 133.00 MHz)
v9  Info: 1.65 ns logic, 6.41 ns routing
v9  setup  0.00  8.07 Source g_fft[2].butterfly.partner_moves_a_TRELLIS_FF_Q.DI
```

The combine decision is now registered with the sample. Both seeds of v10 then met
the target. Seed 1 ends at a block RAM read of IFFT stage 13 (7.14 ns) and seed 2
at the sub-block exponent of the BFP after stage 4:

```
v10 Info: Max frequency for clock 'clk': 140.41 MHz (PASS at 133.00 MHz)
v10 Info: 2.06 ns logic, 5.07 ns routing
v10 setup  0.00  7.12 Source g_fft[4].g_bfp.bfp.block_exponent_TRELLIS_FF_Q_3.DI
```

## What failed or was not checked

v10, the source as it stands, meets 133 MHz on both seeds with 5 % to spare. The
earlier runs showed a spread of about 7 MHz between seeds, so other seeds may still
fail. Only two seeds were run, and this is the lane alone, not the full device.

Routing is two thirds of every failing path. One lane fills half of the device's
logic cells and the placer spreads it out. Two lanes at these figures do not fit
the LFE5U-85F next to the other units, so the area, not only the depth, has to come
down. By part synthesis, each of the twelve aligning IFFT stages takes about 950
LUT4 and 830 flip-flops, of which the block alignment is about 610 LUT4, and the
six twiddle tables about 2,600 LUT4 together. The alignment follows from the block
exponent arithmetic of the specification. The requirement table's estimate of
27,000 LUTs, 80 block RAMs and 78 multipliers for both lanes assumed 17-bit words.

The slack histograms also list a few endpoints 3 to 4 ns short that are not in the
Fmax figure. We did not identify them. They may be paths from and to the unplaced
ports of the out-of-context run, such as `sample_empty` to `sample_read`. Hold
is met in every run. The placement picture (`placement.png`, v10 seed 1) was drawn
with `tools/placement_png.py` from the routed netlist, not with `--placed-svg`.

## Two lanes in one unit

The two lanes now share one pass control and one set of delay-memory addresses,
with their data side by side in each memory word (see `rtl/lane/README.md`). The
128-word delays moved from LUT RAM to block RAM at the same time. This run used
`bash flow/ooc.sh compression_lane 133 "1 2"`, which synthesizes from
`flow/rtl.f` and places with `--placer static`, two seeds side by side.

"Before" is the tree that still had two separate lanes. Lane 0, which holds the
twiddle tables, was placed and routed. Lane 1 (`-G OWN_TWIDDLES=0`) was only
synthesized and packed, so the pair's figures are the sum of the two and it has no
Fmax of its own. Fmax is nextpnr's routed figure for `clk`.

| Run | TRELLIS_COMB | FF | DPR16X4 | DP16KD | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before, lane 0 | 30,192 | 21,563 | 768 | 60 | 57 | 142.1 MHz | 133.3 MHz |
| before, lane 1, packed only | 26,936 | 19,623 | 768 | 52 | 57 | | |
| before, both lanes | 57,128 | 41,186 | 1,536 | 112 | 114 | | |
| v11, one unit | 47,239 | 37,940 | 986 | 112 | 114 | stopped in routing | 117.4 MHz |
| v12, coefficient sums registered | 47,314 | 38,202 | 986 | 112 | 114 | stopped in routing | 100.3 MHz |
| v13, 512-point table re-registered | | 38,326 | 986 | 112 | 114 | stopped in routing | stopped in routing |

In the whole design (`make synth pack`, v12) TRELLIS_COMB fell from 85,700 to
76,787 of 83,640, flip-flops from 61,605 to 59,210, and block RAM stayed at 206 of
208 DP16KD.

v11 failed on seed 2 in a twiddle product. The twiddle now serves the complex
multipliers of both lanes, so yosys builds one pre-adder (`c + d`, behind the
negation of the sine) and routes its sum to both lanes' MULT18X18D cells, which the
placer puts far apart:

```
v11 Warning: Max frequency for clock 'clk': 117.43 MHz (FAIL at 133.00 MHz)
v11 worst path posedge clk -> posedge clk: 8.52 ns, 35 steps
v11   routing   4.69 ns  g_fft[6].g_rotate.rotator.g_twiddle.g_product[0].multiplier.product_3.multiplier
```

Seed 1 of v11 had not finished routing after 33 minutes and was stopped. For v12
the coefficient sums `d - c` and `c + d` are formed once in the rotator and in the
replica product and registered, so the long route starts from a register. To keep
`LANE_LATENCY`, the twiddle table unfolds its octant and quadrant in one cycle
instead of two, and the replica product lost its output register, which the
multiplier's own output register replaces.

v12 moved the failure into the twiddle table. The 512-point table is LUT ROM in the
source, but yosys turned it into a DP16KD, whose output has no register of its own.
With the octant and quadrant unfold now in one cycle, the block RAM's 4.1 ns
clock-to-output, the select and the negation no longer fit:

```
v12 Warning: Max frequency for clock 'clk': 100.33 MHz (FAIL at 133.00 MHz)
v12 worst path posedge clk -> posedge clk: 9.97 ns, 21 steps
v12   clk-to-q 4.10 ns  g_twiddle[6].rom.data_5_DP16KD_DOB9
v12   setup    0.00 ns  g_twiddle[6].rom.sine_TRELLIS_FF_Q_5
```

For v13 the LUT ROM branch of the table reads its word one cycle earlier and
registers it again in the fabric, so the unfold starts from a flip-flop whatever
yosys makes of the table. The index waits one cycle less, so the latency is the same.

## What failed or was not checked in the merged run

The merged unit has not met 133 MHz on any seed. Both seeds of v13 were stopped in
routing after about 25 minutes, so its effect on the table path is not known and it
has no packed TRELLIS_COMB figure in the table (its flip-flops are yosys's count). Seed 1 of v11 and of v12 did not finish routing within 33 and 44 minutes
and was stopped, and seed 2 took about 26 and 38 minutes. Both are over the 25 minutes
that one tool run may take. The unit is about 60 % larger than one lane, and the
router spends most of its time on the last few hundred congested wires.

The pair's "before" figures add a routed lane 0 to a lane 1 that was only packed.
`runs/lane-ooc/run.sh` was not used for this run and still describes one lane.

## The committed version, 0fc6db5

v13 as committed was placed again by `bash flow/ooc.sh compression_lane 133 "1 2"`
on the tree of a27e4b7 (the same lane logic). After placement nextpnr estimated
97.2 MHz on seed 1 and 76.8 MHz on seed 2 against 133 MHz, and both seeds were
stopped in routing, so the unit has no routed figure and misses its
target by the estimate.

## Short delays in registers, 0cce3d3

With the delays of up to five words in registers (ced31a0) the unit was placed and
routed again by `bash flow/ooc.sh compression_lane 133 "1 2"` on the tree of 0cce3d3,
before unread carry outputs were disconnected. yosys gives 22,375 LUT4, 720 LUT RAM
cells and 42,154 flip-flops, which nextpnr packs into 45,647 TRELLIS_COMB cells.

| Run | TRELLIS_COMB | FF | DPR16X4 | Fmax seed 1 | Fmax seed 2 |
| --- | --- | --- | --- | --- | --- |
| v12 | 47,314 | 38,202 | 986 | stopped in routing | 100.3 MHz |
| 0cce3d3 | 45,647 | 42,154 | 720 | 125.5 MHz | stopped in routing |

Seed 1 placed in about 10 minutes (592 s of annealing) and routed in 811 s, with hold
met. Its placement estimate was 101.7 MHz
and the routed figure 125.5 MHz, which is the best of the merged unit so far but still
short of 133 MHz. The slack histogram has only a few endpoints below zero, the worst
at -451 ps. The worst path is one long route, from an adder's output register that
the placer put at (58,21) to the next adder of IFFT stage 12 at (19,74):

```
Warning: Max frequency for clock 'clk': 125.49 MHz (FAIL at 133.00 MHz)
worst path posedge clk -> posedge clk: 7.97 ns, 59 steps
  routing  4.30  4.69 Net g_ifft[12].butterfly.g_lane[0].difference_im_e_..._D[0] (58,21) -> (19,74)
```

Seed 2 was stopped in router1's end game with 316 arcs left after 1,540 s, the last
thousand arcs taking 676 s. The picture (`placement.png`) is seed 1, by second-level
instance.

Seeds 3 and 4 were run afterwards on the tree of fff747f, which also leaves unread
carry outputs unconnected (44,095 TRELLIS_COMB). Seed 3 routed at 118.2 MHz (placement
estimate 87.1 MHz, router1 1,302 s, hold met), and seed 4 was stopped in router1's end
game with 302 arcs left after 1,120 s. Seed 3 fails on a net of the same name as
seed 1's, in IFFT stage 8, a single route of 5.05 ns:

```
Warning: Max frequency for clock 'clk': 118.18 MHz (FAIL at 133.00 MHz)
routing  5.05  5.44 Net g_ifft[8].butterfly.g_lane[0].difference_im_e_..._D[0] (66,86) -> (3,38)
```

In seed 3 that net has 202 loads and is driven by one of the stage-wide registers of
`lane_sdf_stage` (the block that holds `shift_a` and `combine_a`), which feeds the
rounding of both lanes. The placer has to stretch it across the stage's block RAM
columns, so the next step is a copy of that register per lane and component rather
than more pipelining.


## After the area cuts, 3ed6d46

With the cuts of ca17abb to f4860ff and the combine register copied per lane and
select (169df8f), `bash flow/ooc.sh compression_lane 133 "1 2"` at 3ed6d46 packs the
unit into 36,457 TRELLIS_COMB (47,314 before) and 40,100 flip-flops. Seed 2 routed
at 104.4 MHz against 133, hold met; seed 1 was still routing when this was written.
The 202-load net of seed 3 above no longer appears. The new worst path is the
quarter rotator of FFT stage 9: its `rotate` select, formed from the registered
position in front of the output registers of both lanes, takes two routes of 3.3 and
3.6 ns:

```
clk  104.4 MHz  target 133.0  FAIL
path 9.58 ns  g_fft[9].g_rotate.rotator.runs ... -> g_fft[9].g_rotate.rotator.im_out
  routing 3.34  g_fft[9].g_rotate.rotator.runs_..._D
  routing 3.59  g_fft[9].butterfly.g_lane[0].sum_im_d_..._Z
```

The fix is the same as for the combine register: register `rotate` and copy it per
lane and component. The unit figures are the ones that the whole design's 64 to 71 MHz
processing clock should be read against.

## Quarter rotator select ahead, 08208bd

08208bd forms each quarter rotator's select a cycle ahead into one register per lane
and component. `bash flow/ooc.sh compression_lane 133 "2 3"` at 08208bd (36,421
TRELLIS_COMB, 40,148 flip-flops):

```
seed 3   clk  133.7 MHz  target 133.0, hold violations: 0
worst path 7.48 ns  g_fft[8].g_bfp.bfp.offset_next ... -> g_fft[8].g_bfp.bfp.g_lane[0].block_exponent
  routing 1.80, 1.36, 1.38 ns on the sub-block offset, block magnitude and shift
```

Seed 3 meets the target, a third in hand over 100 MHz. Seed 2 was still in router1's
end game (401 arcs left after 1,227 s) when this was recorded. The worst path is now in the sub-block scan of the BFP unit after FFT
stage 8.
