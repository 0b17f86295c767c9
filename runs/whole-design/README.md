# Whole design: synthesis, placement and routing

The whole design was synthesized by `make synth` (`flow/synth.ys`: `read_slang
--keep-hierarchy`, `synth_ecp5 -nowidelut`) and packed by `make pack`
(`nextpnr-ecp5 --pack-only` with `constraints/dbf.lpf`) in a clean clone of commit
1c8d222, inside the CI trial run of `.ci/run`. Synthesis took 995 s. It does not fit
the device, so it has not been placed and routed.

| Resource | Used | Device | Share |
| --- | --- | --- | --- |
| LUT4 | 74,903 | 83,640 | 90 % |
| CCU2C (two LUT4 each) | 14,242 | 41,820 | 34 % |
| LUT4 equivalent | 103,387 | 83,640 | 124 % |
| TRELLIS_COMB after packing | 122,461 | 83,640 | 146 % |
| TRELLIS_FF | 77,637 | 83,640 | 93 % |
| TRELLIS_DPR16X4 (LUT RAM) | 2,071 | 20,910 | 10 % |
| DP16KD | 200 | 208 | 96 % |
| MULT18X18D | 134 | 156 | 86 % |
| I/O | 114 | 365 | 31 % |

The packer's lines:

```
Info: 	          TRELLIS_FF:   77637/  83640    92%
Info: 	        TRELLIS_COMB:  122461/  83640   146%
Info: 	              DP16KD:     200/    208    96%
Info: 	          MULT18X18D:     134/    156    85%
```

`tools/check_tmr_netlist.py` finds the three control copies kept apart, 1,612
registers each, with 1,930 voted bits.

## Second synthesis, commit de300dd

The CI run of `.ci/run` in a clean clone of commit de300dd, after the control and
corner turn reworks, synthesized in 838 s:

| Resource | Used | Device | Share |
| --- | --- | --- | --- |
| LUT4 | 69,987 | 83,640 | 84 % |
| CCU2C | 14,217 | 41,820 | 34 % |
| LUT4 equivalent | 98,421 | 83,640 | 118 % |
| TRELLIS_COMB after packing | 117,417 | 83,640 | 140 % |
| TRELLIS_FF | 76,633 | 83,640 | 92 % |
| DP16KD | 208 | 208 | 100 % |
| MULT18X18D | 134 | 156 | 86 % |

The control lost about 5,000 LUT4, and the corner turn gained eight block RAMs for
its 512-sample capture FIFOs, which fill the last eight. The three copies remain
apart with 1,335 registers each and 1,543 voted bits.

## Where the logic goes

Each unit was synthesized alone with the same flow on the working tree of the same
hour; the figures are LUT4 plus two per CCU2C.

| Unit | LUT4 equivalent | Requirement estimate | Source of the figure |
| --- | --- | --- | --- |
| Compression lane, one of two | 32,688 | 13,500 | `build/units`, and `runs/lane-ooc` (42,015 TRELLIS_COMB after packing) |
| Triplicated control unit | 18,379 | 6,600 | the specification, "Triplicated control", before the rework of `runs/control-ooc` (15,979 LUT4 and 1,200 CCU2C) |
| Beam unit | 7,121 | 3,000 | `build/units` |
| Corner turn and replica store | 5,239 | 4,300 | `build/units`, before the arbiter rework of `runs/sram-ooc` |
| Capture side, one of two | 2,221 | 1,800 | `build/units` |
| Output framer | 605 | 1,500 | `build/units` |

The two lanes hold almost two thirds of the logic. The quantization target set their
word widths at 19 bits in the FFT and 21 to 25 bits in the IFFT (see
`runs/quantization`), against the plan's 17, and the block alignment in each of the
twelve aligning IFFT stages costs about 950 LUT4 at those widths.

## Placement attempt

An earlier netlist of the working tree, before the control copies were kept apart
(TRELLIS_COMB 106,109, 126 %), was given to `nextpnr-ecp5 --placer static --seed 1`.
After 20 minutes the analytic placer's overlap stayed at `COMB=24.3%` and the run was
stopped. No placement picture exists for the whole design yet.

## Third synthesis, commit 8fa8daf

The design lost about 45,000 cells in the commits between de300dd and 8fa8daf. Each
line below is `make synth pack` of main after the named commits were merged.

| Tree | Cut | TRELLIS_COMB | FF | DPR16X4 | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- |
| de300dd | before | 117,417 (140 %) | 76,633 | 2,071 | 208 | 134 |
| 05e05b4 | lane 1 reads lane 0's twiddle tables; first control pass; beam and capture cuts | 109,179 (130 %) | 72,746 | 2,057 | 200 | 134 |
| dfdb03d | look-ahead IFFT alignment over 1,024 samples; cheaper tokens; multiplier registers in the DSP; SRAM domain paths | 85,700 (102 %) | 61,605 | 1,681 | 206 | 138 |
| 8fa8daf | both lanes as one unit with one control and shared delay memories; second control pass; weight hold | 72,127 (86 %) | 58,750 | 1,131 | 206 | 138 |

```
Info: 	          TRELLIS_FF:   58750/  83640    70%
Info: 	        TRELLIS_COMB:   72127/  83640    86%
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     138/    156    88%
```

Note that nextpnr counts six LUT places for every TRELLIS_DPR16X4 (four for the
RAM, two for its write port) and adds four for every carry chain, so TRELLIS_COMB
runs ahead of yosys's LUT4 + 2 CCU2C. The look-ahead alignment and the merged lanes
each took more than 10,000 cells. The first keeps the worst quantization loss at
0.200 dB (`runs/quantization`). The second stores both lanes in each delay word,
which fills block RAM better, and the freed blocks took the three 128-word delays
out of LUT RAM.

## Placement, commit 8fa8daf

The netlist of 8fa8daf was given to `flow/pnr.sh` on three seeds side by side with
`--timing-allow-fail`, seeds 1 and 2 with `--parallel-refine --threads 4 --router
router2`, seed 3 with the committed settings alone (static placer, router1). A
fourth run, seed 5, placed without routing (`--no-route --write`) to give the
placement picture. Every seed placed the design in 24 to 27 minutes (SA placement
time 1,499 s, 1,439 s and 1,603 s). The PLLs sit where the clock plan puts them,
`clocks.main_pll` at `X125/Y4/EHXPLL_UR` and `clocks.control_pll` at
`X1/Y4/EHXPLL_UL`, and every clock enters a global buffer.

nextpnr's timing estimate after placement, before routing, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 5 |
| --- | --- | --- | --- | --- | --- |
| processing_clock | 100 | 56.9 | 59.7 | 55.6 | 60.9 |
| sram_clock | 150 | 72.7 | 52.7 | 53.7 | 67.5 |
| capture_clock[0] | 120 | 67.0 | 79.9 | 77.0 | 74.1 |
| capture_clock[1] | 120 | 81.5 | 55.7 | 95.6 | 67.6 |
| out_word_clock | 100 | 61.4 | 73.6 | 57.6 | 77.1 |
| control_clock | 55 | 49.1 | 53.7 | 54.6 | 56.5 |
| left_clk (edge) | 240 | 211.7 | 287.1 | 334.8 | 247.5 |
| right_clk (edge) | 240 | 238.2 | 277.2 | 233.2 | 321.4 |
| out_edge_clock | 200 | 1,303.8 | 1,303.8 | 1,303.8 | 1,303.8 |

![placement](placement.png)

The picture is seed 5's placement by top-level unit: the compression lanes (red)
fill most of the die, the beam unit (green) sits in the middle, the control (blue)
and the corner turn (orange) at the top by the SRAM banks, the captures (cyan,
magenta) at the bottom corners.

## What failed

Routing did not converge, and every run was stopped. router2 on seed 2 went from
108,966 overused wires after its first iteration to 42,375 after its sixth and
43,662 after its seventh, about four minutes an iteration, and seed 1 stood at
50,801 after its sixth. router1 on seed 3 still had 213,018 arcs to route after
2,224 s. So there is no routed design, no hold figure, no routed worst path and no
bitstream.

Every clock of the fabric misses its target by a wide margin in the placement
estimate, the processing clock at 56 to 61 MHz against 100. Out of context the
units met 133 MHz (except the merged lanes), so the loss is in the spread of a
design that fills 86 % of the die: the lanes alone span it. The control copies were
placed without their regions, since the regions of `tools/tmr_regions.py` are only
applied by `tb/tmr/place.sh`.


## Routing attempts, 8fa8daf, ced31a0 and 929c2f3

Every run below used `--timing-allow-fail`. The runs on 8fa8daf route the placement
of seed 5 above, loaded from its JSON with `--no-pack --no-place`, so that the router
settings meet one placement. tools/route_settings.py writes the settings into the
netlist. router2 prints its overused wire count after each iteration:

| Netlist and placement | Router | Best (iteration) | Last (iteration) |
| --- | --- | --- | --- |
| 8fa8daf, static seed 5 | router2, defaults (search box margin 3) | 20,852 (9) | 25,049 (13) |
| 8fa8daf, static seed 5 | router2, margin 8 | 19,656 (10) | 25,320 (14) |
| 8fa8daf, static seed 5 | router2, margin 20 | 18,106 (11) | 31,267 (17) |
| 8fa8daf, static seed 5 | router2, margin 8, present-cost growth 1.0, history weight 2.0 | 23,250 (15) | 25,431 (18) |
| 8fa8daf, static seed 5 | router1 | 197,928 of 316,759 arcs left after 3,091 s | |
| 8fa8daf, static seed 1, `--no-tmdriv` | router2, defaults | 46,191 (4) | 46,191 (4) |
| 8fa8daf, static seed 2, `--no-tmdriv` | router2, defaults | 30,615 (7) | 41,102 (11) |
| 8fa8daf, heap seed 1 | router2, margin 20 | 26,326 (9) | 28,083 (11) |
| ced31a0, static seed 2 | router2, margin 20 | 27,174 (7) | 27,460 (9) |
| ced31a0, static seed 5 | router2, margin 20 | 27,891 (7) | 28,023 (9) |
| 929c2f3, static seed 1 | router2, margin 8, present-cost growth 1.0, history weight 2.0 | 45,110 (7) | 45,110 (7) |
| 929c2f3, static seed 2 | same | 38,819 (9) | 38,819 (9) |
| 929c2f3, static seed 5 | same | 29,977 (11) | 29,977 (11) |
| 8fa8daf, static seed 5 | router2, margin 20, not timing-driven | 18,914 (9) | 19,627 (10) |
| 929c2f3, static seed 5 | router2, margin 8, not timing-driven | 24,219 (7) | 25,333 (9) |

Every router2 run lowered its overuse for about ten iterations and then raised it
again, while the nets took longer detours (1.42 million wires in use after the
first iteration, 1.60 million after the seventeenth with margin 20). A wider search
box gave a lower minimum and a faster rise, and the slower present cost only a
flatter curve. router1 ripped up seven of every ten arcs in its last thousand and
made no headway. No run came near a legal route, and all were stopped.

The last two rows set `timing_driven` to 0 in the routing netlist, so router2 weighs
every arc by congestion alone. With every clock missing its target by a third or more,
we suspected that arcs of high criticality refused their detours. The curves were the
same as with timing, so criticality is not what holds the router back.

`--no-tmdriv` cut the annealer's wirelength by about 1 % (783,456 against 793,220 on
seed 2) and routed worse. The heap placer gave the best placement estimate so far
(processing clock 69.7 MHz, control 56.5 MHz, which passes) but no better routing.
ced31a0 keeps the short lane delays in registers, which takes 1,673 logic cells off
(TRELLIS_COMB 70,456, 84 %, and 62,484 flip-flops), and its two placements routed no
better than that of 8fa8daf. 929c2f3 also leaves the carry outputs that nothing reads
unconnected, which spares nextpnr 957 feed-out cells (TRELLIS_COMB 68,730, 82 %), and
its three placements, routed with the settings now in `flow/pnr.sh`, were still
falling slowly when they were stopped after 7 to 11 iterations. The spread between
placements is larger than the effect of either cut.

`tools/congestion.py` on the placement and on the heatmap of the fourth run's
seventeenth iteration:

```
slices holding a cell: 40277
slices with both LUTs used: 33645
wire type                wires      used  overused
WIRE_TYPE_H02           191008    148606      5516
WIRE_TYPE_V02           192000    149817      5017
WIRE_TYPE_H06            95504     69055      3797
WIRE_TYPE_V06            96000     67381      2586
total                                        24208
hottest 8 x 8 blocks of 48722 overused wire-tiles
  X 72 Y 16    722  corner 257, control 64, sequencer 44
  X 56 Y 24    717  corner 166, lanes.g_ifft 165, lanes.g_fft 67
  X 80 Y 24    709  corner 270, lanes.g_ifft 180, sequencer 21
  X 40 Y 56    666  beam 323, corner 18, lanes.g_twiddle 9
```

The static placer spreads the design over 96 % of the slices, so no region is left
for a detour. The length-2 and length-6 wires are 70 to 78 % used on average and
3 to 4 % of them twice, which is a shortage of wire, not of pin access. The hottest
blocks hold the corner turn by the top SRAM banks and the beam unit in the middle of
the die, at about twice the average. 23 % of the placed wirelength (174,754 of
762,191) is in nets that span 50 tiles or more. About half of that runs between the
lanes' butterflies and rotators and their delay memories and multipliers, which use
99 % of the block RAM and 88 % of the multipliers and so sit wherever a free block
is:

```
placed wirelength 762191, of which 174754 (23 %) in nets spanning 50 tiles or more
    35079  compression_unit.g_ifft.butterfly
    18250  compression_unit.g_fft.g_rotate
    16987  compression_unit.g_ifft.g_rotate
    12194  compression_unit.g_fft.butterfly
```

## What follows

The design has to lose logic before it can route. Router settings and placers moved
the overuse between 18,000 and 31,000 wires, and the cuts of ced31a0 and 929c2f3
(together 3,400 logic cells, 4.7 %) were lost in the spread between placements. We expect a cut of the order of ten percent of the logic
cells to be needed. The candidates we see are narrower IFFT words (one bit less in every stage loses
0.285 dB over the full sweep against the 0.3 dB target, `runs/quantization`), freeing block RAM so that the 63-word delays
of FFT and IFFT stage 7 leave LUT RAM (180 TRELLIS_DPR16X4 cells and the most
congested address nets of the lanes), and resets left off data path registers (6,053 LSR pins on
`processing_reset`). After that come the control regions in the whole-design flow,
the merged lanes' worst out-of-context paths (the shared twiddle and coefficient
logic and a block RAM twiddle read), and the SRAM domain's block RAM reads without
output registers.

## Cutting fifteen percent

The commits from ca17abb to 169df8f cut logic in every unit without changing any
result at the ports: the lanes' constant butterfly shifts and rounding (ca17abb,
264fb90), the lanes' delay, twiddle, multiplier and aligner logic (e4f39d8, where
`no_rw_check` alone took about 2,300 LUT4 of read-before-write emulation out of
the block RAM delays), the beam weight (39c17d0), the corner turn (64fc8a4) and
the control, sequencer and framer (f4860ff). Every unit testbench and
`tb/top/run.sh short` passed after each, and 169df8f copies the combine register of
every butterfly so that its 200 loads are shared out.

| Netlist | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- |
| 929c2f3 | 68,730 (82 %) | 62,652 | | 206 | 138 |
| lane, beam and corner turn cuts | 59,350 (71 %) | 60,390 | 842 | 206 | 138 |
| f4860ff logic, all cuts | 58,313 (70 %) | 60,102 | 842 | 206 | 138 |
| 169df8f (`make synth`, packed in `make pnr` at 5d4222b) | 58,283 (70 %) | 60,168 | 842 | 206 | 138 |

This was not enough. Three static placements of the f4860ff netlist (wirelength
765,176 to 848,073) gave router2 at best 33,727 overused wires (seed 3, iteration 6),
after which the overuse rose again, the same picture as before at 82 %.

## The multipliers were spread over the die

The device has its 156 multipliers in three rows (Y 10, 34 and 58) and its 208 block
RAMs in four (Y 22, 46, 70 and 82), each row the full width of the die. The static
placer left the multipliers of one rotator wherever a site was free:

```
g_ifft[2]   n=12 x  13-115 y 10-58
g_ifft[8]   n=12 x   4- 96 y 10-58
g_fft[8]    n= 6 x   9- 97 y 10-58
replica     n= 6 x  36-106 y 10-58
```

and the longest nets of the design were the rotators' shared coefficient (`coef`,
`coef_difference`, `coef_sum`), their products back to the post-adders and the data
into the multipliers. 29 % of the placed wirelength was in nets of 50 tiles or more.

`tools/block_floorplan.py` now runs before placement (`--pre-place` in
`flow/pnr.sh`). It gives every group of hard blocks (the multipliers of a rotator, of
the replica product or of a beam lane, the block RAMs of one memory) a run of
neighbouring sites in one row, as close as it can to the mean position of the logic
around the group in an earlier placement, and fixes the cells there with the BEL
attribute. The anchors come from seed 3 of the placements above and are committed
in `constraints/block_anchors.json`. Larger groups choose first.

| Placement, f4860ff logic | Wirelength | Processing clock estimate |
| --- | --- | --- |
| static, seed 1, no floorplan | 803,520 | 59.8 MHz |
| static, seed 3, no floorplan | 848,073 | 66.8 MHz |
| static, seed 1, floorplan | 590,966 | 68.3 MHz |
| static, seed 2, floorplan | 592,332 | 65.6 MHz |

Both floorplanned placements routed. Seed 1 with router2's defaults reached zero
overused wires after 70 iterations (403 s), and seed 2 with a search box margin of 8,
present-cost growth 1.0 and history weight 2.0 after 110 (670 s). nextpnr ended both
with "Routing complete" and no hold violation. These are the first routed figures
of the whole design (f4860ff logic, before the LFSR functions moved into `dbf_pkg`
and before 169df8f):

| Clock | Target | Seed 1 | Seed 2 |
| --- | --- | --- | --- |
| processing_clock | 100 | 71.4 | 70.2 |
| sram_clock | 150 | 86.2 | 82.8 |
| capture_clock[0] | 120 | 72.6 | 64.9 |
| capture_clock[1] | 120 | 77.8 | 73.1 |
| out_word_clock | 100 | 66.0 | 68.3 |
| control_clock | 55 | 60.1 | 62.7 |
| left_clk (edge) | 240 | 322.1 | 319.1 |
| right_clk (edge) | 240 | 318.7 | 299.1 |
| out_edge_clock | 200 | 1,041.7 | 1,406.5 |

Note that a placed netlist loaded with `--no-pack` has lost the clock targets that
the packer derives from the LPF and the PLLs, so these routers timed every clock
against nextpnr's default of 12 MHz, and so did every routing run above this section.
The achieved figures do not depend on the target. With the real targets put back by
a pre-route script, router2 fell to 142 to 750 overused wires on the four seeds of
the next run and then rose again, and with timing-driven costs switched off it
turned back at about 1,000. `flow/pnr.sh` therefore routes against the default, and
`tools/pnr_report.py` judges the achieved clocks by the real targets.

## Four seeds of 169df8f, routed

`make pnr SEEDS="1 2 3 4"` at 5d4222b placed the netlist of `make synth` at 169df8f
with the floorplan (static placer, 24 to 27 minutes a seed, wirelength 599,189 to
613,343). The routing of those placements was repeated from the placed netlists with
the settings now in `flow/pnr.sh` (search box margin 8, present-cost growth 1.0,
history weight 2.0, default clock target), three threads each:

| Seed | Router2 | Overused wires at the end | Routing complete | Hold |
| --- | --- | --- | --- | --- |
| 1 | stopped at iteration 52 | 525, lowest 388, rising | no | |
| 2 | 113 iterations, 974 s | 0 | yes | no violation |
| 3 | 91 iterations, 798 s | 0 | yes | no violation |
| 4 | 192 iterations, 1,233 s | 0 | yes | no violation |

Achieved clocks in MHz (`tools/pnr_report.py`, judged by the real targets):

| Clock | Target | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| processing_clock | 100 | 66.6 | 70.8 | 64.4 |
| sram_clock | 150 | 72.0 | 74.0 | 75.2 |
| capture_clock[0] | 120 | 66.3 | 63.7 | 68.5 |
| capture_clock[1] | 120 | 72.3 | 69.9 | 76.4 |
| out_word_clock | 100 | 64.5 | 65.5 | 68.0 |
| control_clock | 55 | 60.7 | 60.8 | 56.3 |
| left_clk (edge) | 240 | 304.4 | 379.8 | 328.1 |
| right_clk (edge) | 240 | 286.9 | 294.5 | 310.3 |
| out_edge_clock | 200 | 1,406.5 | 1,406.5 | 1,282.1 |

Utilization of the routed design (seed 3): TRELLIS_COMB 58,283 of 83,640,
TRELLIS_FF 60,168, TRELLIS_RAMW 842, DP16KD 206 of 208, MULT18X18D 138 of 156,
SIOLOGIC 95, IOLOGIC 10, TRELLIS_IO 114 of 365, EHXPLLL 2, DCCA 9, ECLKSYNCB 3,
CLKDIVF 3. The PLLs sit at `X125/Y4/EHXPLL_UR` (`clocks.main_pll`) and
`X1/Y4/EHXPLL_UL` (`clocks.control_pll`), and the edge clocks took their dedicated
paths (no "no route found" line in any log). `ecppack --compress` packed seed 3's
configuration into a bitstream, which is not committed.

Worst paths of seed 3 inside a domain:

```
processing_clock  14.12 ns, logic 2.52, routing 11.20, 31 steps
  compression_unit.replica.replica_data ... -> control.processing_event_crossing.pending
sram_clock        13.51 ns, logic 1.62, routing 11.49, 21 steps
  beam.weights.weight_write ... -> corner.arbiter.stage_grant
control_clock     16.44 ns, logic 1.98, routing 14.07, 25 steps
  accepted_crossing.destination_side_reset.reset -> control.header_byte
capture_clock[1]  14.31 ns, 15 steps, ending in capture[0].lanes.lanes[1].capture.frame_state
```

![routed placement, seed 3](routed-seed3.png)

The picture shows seed 3 by top-level unit, as in the earlier one. The lanes (red) now
sit in columns along the multiplier and block RAM rows, with the control (blue) and
the corner turn (orange) in the upper middle and the beam unit (green) to the right.

## What failed and what is open

Only the control clock meets its target, and by little. Every failing path is four
fifths routing: a path crosses much of the die because the floorplan puts a memory
or a rotator's multipliers where its anchor was, and the logic between two groups
follows them. The processing clock reaches 64 to 71 MHz against 100, the SRAM clock
72 to 75 against 150, the capture word clocks 64 to 76 against 120 and the output
word clock 65 to 68 against 100. Seed 1 did not route. The router was given
nextpnr's default target (see above), so it did not weigh the real ones. The copy
regions of the triplicated control are still not applied in this flow, so the
placement check of the copies has not been run on the whole design. The next steps
are anchors taken from a routed placement with the paths above in view, regions for
the lanes' stage groups along the rows, and pipeline registers on the cross-die
control nets (the replica-to-event crossing path, the arbiter's grant inputs).

## Planned floorplan, netlist of 11767b7

`make synth` of 11767b7 (TRELLIS_COMB 60,920, FF 60,806, DP16KD 206, MULT18X18D 138)
was placed by `make pnr SEEDS="1 2 3 4"` with `tools/floorplan.py` as the pre-place
script. The first attempt also fixed one flip-flop of each unit per 4 by 4 tiles of
its rectangle; all four seeds crashed at the start of the static placer's refinement:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

The second attempt (`FLOORPLAN_ANCHOR_STEP=0`) fixed only the hard blocks by the plan
(138 multipliers in 15 groups, 206 block RAMs in 42) and placed in about 35 minutes
a seed. nextpnr's estimates after placement, MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| processing_clock | 100 | 75.3 | 71.6 | 76.0 | 74.2 |
| sram_clock | 150 | 67.6 | 61.9 | 67.9 | 71.8 |
| capture_clock[0] (right) | 120 | 82.4 | 88.1 | 81.2 | 74.0 |
| capture_clock[1] (left) | 120 | 55.3 | 59.6 | 56.8 | 57.2 |
| out_word_clock | 100 | 102.1 | 95.4 | 104.2 | 102.0 |
| control_clock | 55 | 60.7 | 60.1 | 61.0 | 58.1 |
| wirelength | | 623,438 | 609,381 | 610,634 | 609,665 |

![placement of seed 3 by unit](placement-plan-seed3.png)

The picture (seed 3) shows why: with only the hard blocks fixed, the placer spreads the
control (blue) through the middle-left of the die and the corner turn (orange) over
the upper half, not in their rectangles. `python3 tools/floorplan.py` on the placement:

```
region                         area  tiles     LUT      FF  LUT fill  FF fill  outside
corner               (2, 2, 81, 13)    880    4748    3015       67%      43%     7763
tmr_voters       (101, 19, 124, 23)     96     882       0      115%       0%      882
capture_left        (2, 47, 11, 81)    330    1889    1474       72%      56%     2527
beam              (12, 79, 103, 93)   1288    5083    6302       49%      61%     7776
```

`tools/check_tmr_placement.py --plan constraints/floorplan.json` on seed 3's placement
reports 24 errors (FAIL). The pre-route repair, which moves copy and voter cells into
their rectangles, found no free bel inside `tmr_copy2` and stopped the routing run, so
the routing runs were started again with `FLOORPLAN_REPAIR=0`, against the real
targets restored from the placement log, with `--timing-allow-fail`. Their results
are not in this record.

What limits the floorplan is the means to hold a unit in its rectangle: region
constraints stalled both placers in the earlier runs, and fixed anchor flip-flops
crash the static placer. The voter band is also too small for the 882 voters.

## Routing of the planned-floorplan placements against the real targets

The placements above were routed by hand with the routing command of `flow/pnr.sh`
(router2, search box margin 8, present-cost growth 1.0, history weight 2.0, three
threads), `FLOORPLAN_REPAIR=0`, every clock target restored from the placement log
(the log prints each, for example `floorplan: clock $glbnet$processing_clock at
100.00 MHz`), and `--timing-allow-fail`. Seeds 2 and 3 routed ("Routing complete",
no hold violation). Seeds 1 and 4 fell to their lowest overuse and then rose again
(seed 1 24,210 overused wires at iteration 91, seed 4 17,938 at iteration 286, both
rising) and were stopped.

| Clock | Target | Seed 2 | Seed 3 | 169df8f best of three seeds |
| --- | --- | --- | --- | --- |
| processing_clock | 100 | 61.5 | 69.8 | 70.8 |
| sram_clock | 150 | 74.1 | 71.0 | 75.2 |
| capture_clock[0] (right) | 120 | 88.0 | 73.4 | 68.5 |
| capture_clock[1] (left) | 120 | 70.5 | 65.0 | 76.4 |
| out_word_clock | 100 | 58.5 | 68.6 | 68.0 |
| control_clock | 55 | 61.0 | 58.3 | 60.8 |
| right_clk (edge) | 240 | 233.1 (FAIL) | 335.8 | 310.3 |
| left_clk (edge) | 240 | 284.2 | 323.1 | 379.8 |

Worst paths of seed 3, each four fifths or more routing:

```
processing_clock  14.32 ns, routing 12.12, 25 steps
  accepted_crossing.destination_reset -> beam.output_fifo.write_gray
sram_clock        14.09 ns, routing 11.54, 27 steps
  corner.writer.placing -> corner.writer.capture[5].fifo_valid
capture_clock[1]  15.38 ns, routing 14.63, 7 steps
  capture[0].lanes.lanes[0].capture.reset -> control.byte_lane ...
out_word_clock    14.57 ns, routing 11.66, 31 steps
  beam.output_fifo.write_gray_at_read -> serializer.loaded
control_clock     17.17 ns, routing 14.61, 27 steps
  accepted_crossing.destination_side_reset.reset -> control.control.copies[0].copy.accept_state
```

![routed placement of seed 3 by unit](routed-plan-seed3.png)

Three of the five worst paths start at a reset register that logic also reads (the
accepted crossing's reset, a lane capture's reset), and one at the output FIFO's
restart, which the pointer re-initialization added. The next attempt should take
those resets off the logic cones, hold each unit in its rectangle, and give the voter
band room for its 882 LUTs.

`tools/check_tmr_placement.py --plan constraints/floorplan.json` on seed 3's routed
netlist: `FAIL ... 24 errors` (copies not in their rectangles). `make crossings
ROUTED=build/pnr/seed3`: the planted crossing without a synchronizer is caught, but
the tight-bound demonstration no longer finds the prefetch read pointer line it
looks for (36 other crossings exceed the quartered bounds), so the target fails;
`tools/check_crossings.py` on the routed netlist reports FAIL with 110 loads without
a recognized synchronizer, all in FIFOs that the pointer re-initialization of
aa497e8 restarts (80 from the SRAM clock into the capture FIFOs' write sides, 24 from
the processing clock into the prefetch FIFOs, 6 from the output word clock into the
output FIFO). Whether each is a real unsynchronized path or a form that the check
does not know has not been decided.

## Resets out of the logic cones, netlist of 0275e3e

The worst paths above started at domain resets that logic also read. 0275e3e takes
them out: the dual-clock FIFO's ready, the handshake's source ready and the
schedule's interval ready now leave from flip-flops that a reset holds low, and the
flush terms that the reset state already implies are gone from the FIFO's valid and
fetch logic and from the handshake's valid. `make synth` gives 53,645 LUT4
equivalents, 60,932 flip-flops, 206 DP16KD and 138 MULT18X18D; nextpnr packs 60,779
TRELLIS_COMB. `flow/pnr.sh` placed the netlist on four seeds with the static placer
and the planned hard blocks (about 20 minutes of annealing a seed) and routed each
against the real targets, every clock restored in the log (`floorplan: clock
$glbnet$processing_clock at 100.00 MHz`), with `--timing-allow-fail`. For the first
time all four seeds routed, in 62 to 85 router2 iterations (690 to 935 s), with no
hold violation.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 11767b7 best |
| --- | --- | --- | --- | --- | --- | --- |
| processing_clock | 100 | 71.3 | 73.2 | 69.5 | 77.2 | 69.8 |
| sram_clock | 150 | 70.3 | 70.9 | 69.8 | 76.2 | 74.1 |
| capture word, right (`capture_clock[0]` in the netlist) | 120 | 84.5 | 84.1 | 94.7 | 89.9 | 88.0 |
| capture word, left (`capture_clock[1]`) | 120 | 67.5 | 54.5 | 60.4 | 61.9 | 70.5 |
| out_word_clock | 100 | 73.7 | 76.9 | 68.9 | 77.1 | 68.6 |
| control_clock | 55 | 69.6 | 58.4 | 70.7 | 63.1 | 61.0 |
| left_clk (edge) | 240 | 302.1 | 298.7 | 255.7 | 360.1 | 284.2 |
| right_clk (edge) | 240 | 307.3 | 260.3 | 302.6 | 314.6 | 335.8 |

Note that slang names the elements of the unpacked `capture_clock` array from the top,
so the netlist's `capture_clock[1]` is the left side's word clock. The worst paths of
seeds 2 and 4 show where the rest is lost:

```
left word   18.36 ns, routing 16.70  capture[0] lane 1 byte_control X6/Y63 -> X99/Y63 -> X113/Y17 -> sample X104/Y63
right word  11.88 ns, routing 10.77  capture[1] lane reset register at X45/Y55 -> frame state X116/Y66
sram        14.10 ns, routing 12.81  corner.writer chosen channel X107/Y48 -> word_out X54/Y33 -> emit_data X52/Y27
processing  13.67 ns, clock to out 4.26  corner.reader prefetch block RAM X93/Y22 -> lane framing X57/Y61
out_word    13.00 ns, 31 steps        framer word select, CRC and 8b10b encoders -> serializer.loaded, all within X100-X107
control     17.13 ns, routing 15.83  copy 2 accept state X22/Y61 -> header byte X119/Y79
```

The block RAM floorplan did not do what the plan says. `tools/block_floorplan.py` let
the larger groups choose first, so the lane stages took the block RAM row under the
corner turn, and the eight capture FIFOs, which the plan puts there, went to the
nearest free sites at the far right (X109 to X120). The left side's capture logic
then spread from its pins at X0 to its FIFOs (mean X71, standard deviation 50 tiles),
and the corner turn's writer, which picks one of the eight FIFO heads each cycle,
spread with it. The right side's lane reset register sat in the middle of the die,
pulled there by its loads in the corner turn and the control. The output word clock's
path is depth, not distance: the framer's word select, CRC and both encoders lie in
one cycle in front of the serializer's load.

![routed placement of seed 4 by unit](routed-0275e3e-seed4.png)

The checks of the routed seed 4, each run on it:

| Check | Result |
| --- | --- |
| `tools/check_tmr_placement.py --plan constraints/floorplan.json` | FAIL, 24 errors, the copies where the placer put them (control mean X37/Y65) |
| `make interface-budget` | FAIL: write data setup -0.83 ns, drive enable on -5.29 ns (register to the farthest of 72 pads 7.42 ns), drive enable off -0.09 ns; read retiming +0.002 ns |
| `make crossings` | FAIL, see below |

The crossing check no longer recognizes the handshake's held words, because the
grouping of `tools/check_crossings.py` matches them with their request flip-flop by
clock, enable and reset, and 0275e3e had taken the reset off the held words. It also
saw logic between the two synchronizer stages of the FIFO pointers, where 0275e3e had
put the clear. Both are undone at the source in the next netlist: the held words keep
their reset, and the pointer synchronizers take no clear at all, which now zeroes only
the decoded copy for three cycles.

### Copy regions with the heap placer

The static placer does not honour regions while it spreads, so we placed one seed
(5) with the heap placer and only the control copies and voters constrained
(`FLOORPLAN_COPY_REGIONS=1`). Its legalizer put other logic into the copy rectangles
first and then found no bel for a copy LUT:

```
ERROR: Unable to find legal placement for cell 'control.control.copies[0].copy.parity_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z' of type 'TRELLIS_COMB' after 10001 attempts
```

With every other logic cell constrained to the fabric outside the four rectangles (a
region of bels, since the rectangles leave an L-shaped remainder), the legalizer failed
instead on a carry chain of the FFT's stage 10 block floating point, also with the
attempt limit raised to 200,000:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_978$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
```

So neither placer holds the copies in their rectangles in the whole design, and the
routed placement check stays failed.

## Capture FIFOs under the corner turn, netlist of 4b8a22a

4b8a22a puts the plan's anchored block RAM groups before the lane stages, so the eight
capture FIFOs took their planned row under the corner turn (side 0 at X46 to X55,
side 1 at X72 to X81, Y22), with their write side registered once more on the capture
clock. The same commit gives each capture side's lanes a reset register of their own
and the SRAM drive enable one register per byte lane, and keeps the FIFO pointer
synchronizers free of logic. `make synth` gives 53,529 LUT4 equivalents and 61,174
flip-flops. The four placements kept the units together as planned (left capture
mean X16, standard deviation 18 tiles, against X71 and 50 before, writer X53 and
16), and the estimates moved both ways, MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 0275e3e estimates |
| --- | --- | --- | --- | --- | --- | --- |
| processing_clock | 100 | 79.0 | 76.5 | 78.6 | 77.6 | 66.8 to 70.0 |
| sram_clock | 150 | 51.7 | 62.1 | 64.1 | 62.6 | 68.5 to 71.2 |
| capture word, right | 120 | 65.1 | 58.7 | 66.9 | 64.8 | 83.6 to 92.2 |
| capture word, left | 120 | 62.0 | 70.0 | 68.7 | 74.1 | 52.6 to 58.9 |
| out_word_clock | 100 | 106.7 | 101.5 | 109.7 | 102.7 | 98.4 to 108.4 |
| control_clock | 55 | 71.0 | 82.9 | 74.6 | 71.0 | 60.1 to 67.3 |
| wirelength | | 689,669 | 679,126 | 678,907 | 673,364 | 614,080 to 628,551 |

None of the four routed. router2 fell from about 96,000 overused wires to 6,805 to
8,515 after 17 to 21 iterations (40 minutes), against about 850 at iteration 20 on
0275e3e, and was stopped. The writer, the two capture sides' staging, both readers and
the first three FFT stages now share the band under the corner turn, and the
wirelength rose by a tenth. The right side's capture logic followed its FIFOs 45
tiles in from its pins (mean X96), which cost its word clock a quarter.

![placement of seed 4 by unit](placement-4b8a22a-seed4.png)

## Capture FIFOs beside their own pins, netlist of 4b8a22a

The same netlist was placed again with each side's four capture FIFOs anchored in RAM
row 46 beside its own pins (side 0 at X4 to X13, side 1 at X110 to X119), router2 on
two threads a seed instead of three, everything else as before. The estimates were the
best so far for the processing and capture clocks (seeds 1 to 3, MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- |
| processing_clock | 100 | 80.1 | 83.2 | 79.6 |
| sram_clock | 150 | 64.8 | 68.3 | 66.9 |
| capture word, right | 120 | 91.9 | 94.5 | 98.5 |
| capture word, left | 120 | 66.1 | 72.0 | 69.0 |
| out_word_clock | 100 | 102.7 | 98.4 | 101.4 |
| control_clock | 55 | 75.9 | 71.5 | 74.5 |
| wirelength | | 698,890 | 684,228 | 691,811 |

None of the four routed either. router2 reached its lowest overuse after 20 to 30
iterations (2,756 to 4,817 wires) and then rose again to 6,857 to 8,391, when it was
stopped. The writer now spans the die between the two groups of FIFOs, and the
wirelength stayed a tenth above that of 0275e3e. The plan's anchors and the
size order of 0275e3e, under which the lane stages choose first and the capture
FIFOs take the free sites at the right end of rows 22 and 46, are restored.

## The present tree, netlist of bfc80f6

With the block RAM order of 0275e3e restored, the netlist of bfc80f6 (the RTL of
4b8a22a and the output framer's handling of uncorrectable words; 53,517 LUT4
equivalents, 61,174 flip-flops) was placed and routed by `flow/pnr.sh` as committed,
four seeds, `--timing-allow-fail`. All four routed in 69 to 84 router2 iterations
(544 to 753 s) with no hold violation.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| processing_clock | 100 | 77.9 | 73.2 | 77.6 | 75.6 |
| sram_clock | 150 | 71.1 | 71.8 | 72.0 | 71.4 |
| capture word, right | 120 | 87.3 | 84.8 | 88.6 | 85.6 |
| capture word, left | 120 | 64.6 | 70.8 | 65.0 | 64.5 |
| out_word_clock | 100 | 73.0 | 67.6 | 74.3 | 79.5 |
| control_clock | 55 | 63.4 | 68.5 | 68.7 | 63.4 |
| left_clk (edge) | 240 | 369.3 | 314.8 | 322.4 | 237.9 (FAIL) |
| right_clk (edge) | 240 | 267.5 | 241.4 | 355.6 | 282.0 |

The worst paths of seed 3 are those of 0275e3e: the left capture's lane logic reaching
its FIFOs at the far right (15.38 ns, 13.90 of it routing), the writer's chosen channel
across 46 columns (13.89 ns), the prefetch block RAM's 4.26 ns clock to output into
the lane framing (12.89 ns), and the output framer's 33 steps (13.46 ns).

![routed placement of seed 3 by unit](routed-bfc80f6-seed3.png)

Checks of the routed seeds:

| Check | Result |
| --- | --- |
| `make crossings ROUTED=build/pnr/seed3` | PASS: 136 crossings, 2,115 loads, every one synchronized and inside its bound; the planted crossing is named, and the quartered bounds fail 26 crossings |
| `tools/check_crossings.py`, seeds 1, 2 and 4 | seeds 1 and 2 PASS; seed 4 FAIL on the SRAM read retiming, 1.69 ns against 1.67 |
| `make interface-budget`, seed 3 | FAIL: write data setup -1.77 ns, drive enable on -1.17 ns; drive enable off +4.04 ns and read retiming +0.12 ns met |
| `make interface-budget`, seed 4 | FAIL: write data setup -1.07 ns, drive enable on -1.14 ns, read retiming -0.02 ns |
| `make copies ROUTED=build/pnr/seed3` | FAIL, 24 errors, the copies are not held in their rectangles |

The 110 loads that the check could not place on 11767b7 were real: a LUT sat in front
of the first synchronizer stage of every pointer of the FIFOs that are cleared at each
interval. The synchronizers now take the far pointer with nothing in between, and the
check recognizes every one. The drive enable copies took the latest drive enable from
7.42 ns to 3.30 ns after its register, and the drive enable no longer overlaps the
SRAM's read data, but the turn-on and the write data still miss their setup by about a
nanosecond, because both leave from fabric registers.

## Pipelined units and SRAM pins in their I/O logic, netlist of 93b94ba

Between bfc80f6 and 93b94ba every unit was reworked at the causes that its
out-of-context run showed (`runs/unit-ooc`): the framer chooses its bytes a take
ahead of the encoders, the capture lanes decode over two word clocks, the lanes'
block floating point search and token select are shorter, the beam unit encodes on
entry to its staging FIFO and registers its weight store ports, the corner turn
reads its prefetch FIFOs through an output register and chooses its next channel
one-hot, and the control unit picks the copies' next stamp a cycle ahead. Three
changes aim at the whole design itself. Each capture word reaches its FIFO through
three capture-clock registers (d7245b1), so that a FIFO can sit a die's width from
its side's pins. Every SRAM data pin has its output, tristate and input registers in
its I/O logic on the SRAM clock (fd09275), which takes the write data and drive
enable out of the fabric and removes the read capture clock. The read capture phase
was first moved to 4.58 ns (f51f500) and then made unnecessary by that change.

`make synth` gives 53,679 LUT4 equivalents, 62,400 flip-flops, 206 DP16KD and 138
MULT18X18D; nextpnr packs 60,761 TRELLIS_COMB and puts 95 registers in SIOLOGIC.
`make pnr SEEDS="1 2 3 4"` placed and routed the netlist as committed, with
`--timing-allow-fail`, in 43 minutes for all four seeds side by side. Every seed
routed, in 60 to 75 router2 iterations (706 to 802 s), with no hold violation.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | bfc80f6 seeds 1 to 4 |
| --- | --- | --- | --- | --- | --- | --- |
| processing_clock | 100 | 83.5 | 75.7 | 80.1 | 83.2 | 73.2 to 77.9 |
| sram_clock | 150 | 75.1 | 81.3 | 79.8 | 83.2 | 71.1 to 72.0 |
| capture word, right (`capture_clock[0]`) | 120 | 92.1 | 89.8 | 95.4 | 92.6 | 84.8 to 88.6 |
| capture word, left (`capture_clock[1]`) | 120 | 77.1 | 83.8 | 82.9 | 88.5 | 64.5 to 70.8 |
| out_word_clock | 100 | 97.1 | 96.9 | 102.4 | 95.5 | 67.6 to 79.5 |
| control_clock | 55 | 56.6 | 66.5 | 57.3 | 64.7 | 63.4 to 68.7 |
| left_clk (edge) | 240 | 280.9 | 392.8 | 416.3 | 479.2 | 237.9 to 369.3 |
| right_clk (edge) | 240 | 545.6 | 533.3 | 454.8 | 515.2 | 241.4 to 355.6 |

Every clock gained on every seed but the control clock, which still meets its
target with 1.6 MHz in hand on seed 1. The output word clock meets 100 MHz on seed 3,
and the left capture word clock, which lost most to distance before, gained a fifth.
The edge clocks now meet on every seed. The worst paths of seed 3 are still
distance, apart from the output word clock:

```
left word   12.07 ns, routing 10.95  capture[0] lane 3 byte_control X22/Y86 -> X103/Y76 -> X115/Y66 -> sample_bytes X104/Y30
right word  10.48 ns, routing  8.90  capture[1] lane 1 history X123/Y74 -> comma_position reset X85/Y19
sram        12.53 ns, routing  9.97  corner.reader half X74/Y50 -> writer capture[1] head X116/Y51 -> writer chosen
processing  12.49 ns, routing 10.30  lanes' line_first X81/Y92 -> sequencer beam interval X70/Y71 -> beam lanes_active
out_word     9.76 ns, routing  7.03  output FIFO head -> decode -> framer word_uncorrectable
control     17.44 ns, routing 15.43  copy 1 accept state X40/Y67 -> header byte select X108/Y64 -> X118/Y87
```

The left side's lane logic still follows its FIFOs to the right half of the die. The
three registers in front of each FIFO did not keep it by its pins, because the placer
pulls the lane's sample logic as far as the first of them and the registers spread
along the way. Without region constraints that the placers honour, the capture FIFOs
would have to sit by their pins, which the routing of 4b8a22a showed too congested
with the writer of that tree.

![routed placement of seed 3 by unit](routed-93b94ba-seed3.png)

Checks of the routed seeds:

| Check | Result |
| --- | --- |
| `make crossings ROUTED=build/pnr/seed3` | PASS: 135 crossings, 2,029 loads, every one synchronized and inside its bound; the planted crossing is named, and the quartered bounds fail |
| `tools/check_crossings.py`, seeds 1, 2 and 4 | PASS, the same 135 crossings |
| `make interface-budget`, seeds 1 to 4 | PASS on every seed: every SRAM pin on its I/O registers (23 of 24, `sram_adv_ld_n` tied; 72 of 72 data pins with all three), write data and drive enable on +1.63 ns, read setup +3.10 ns and hold +0.77 ns on the assumed figures |
| `tools/interface_budget.py` on seed 3 of bfc80f6 | FAIL, as it must: no data pin has its output or tristate register in its I/O logic |
| `make copies ROUTED=build/pnr/seed3` | FAIL, 24 errors, the copies are not held in their rectangles |
| `ecppack --compress`, seed 3 | 1,873,766 bytes |

The first runs of both checks on this netlist failed on the tools, not the design:
the budget found no data pads, because the instantiated buffers no longer carry the
port name, and the crossing check did not know the weight store's block RAM cells by
their new names. Both were fixed in 9563e5d and every figure above is from the fixed
tools. The SRAM read budget now rests on assumed figures only (the part's tCO and
tDOH, 1.0 ns of board trace each way, 0.5 ns through each I/O buffer), because
nextpnr gives no delay between an I/O register and its pad. The copy placement was
not attempted again, and no seed was run beyond these four.

## Release run, netlist of 461990f

`make release` synthesized the tree of 461990f in a clean clone and placed and routed
it on seeds 1 to 4 (`runs/release`). The netlist and all four routed configurations
are byte for byte those of 93b94ba above, so every clock, the crossing check (PASS on
every seed), the interface budgets (PASS on every seed) and the copy check (24 errors
on every seed) repeat that run to the last digit. Seed 1's bitstream is 1,880,501
bytes compressed. `runs/release/routed-461990f-seed1.png` is its placement.

## Units held in their regions, netlist of 461990f

The plan holds every unit in its region, and the static placer of the flow ignores
regions while it spreads. We read nextpnr's placers for what each does with a region
(the table in `doc/floorplan.rst`, section "How the regions are held"). Each placer
tests the region of the cell it moves and never that of the cell it displaces, so a
region holds only when every logic cell is constrained and no two regions overlap.
`tools/regions.py` therefore gives every logic cell of the netlist a region, from one
table of rectangles and name prefixes in `constraints/floorplan.json`, with the
compression stages, the beam unit and everything unnamed in the rest of the die.

Every option below placed the netlist of 461990f (`build/synth/dbf_top.json` of the
release run) with the hard blocks fixed as in `flow/pnr.sh`, seed 1, placement only,
on a machine that ran 15 to 17 other processes: `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --lpf constraints/dbf.lpf --placer P --seed 1 --threads 2
--no-route --timing-allow-fail --pre-place tools/floorplan.py` with
`FLOORPLAN_REGIONS=constrain`, at the tools of bddedf6 to 3393d17. The repair pass ran
as a `--run` script on the release run's placed netlist. Wirelength is the
annealer's last figure, and the static placer's figure before its annealing is the
"HPWL after legalise" line.

| Option | Outcome | Wirelength | Time |
| --- | --- | --- | --- |
| static, no regions (the release run, seed 1) | placed | 884,369 legalized, 671,095 annealed | annealing 882 s |
| static, every cell constrained, ten regions | legalizer still running after 92 min, stopped | | |
| heap, every cell constrained | `Unable to find legal placement for cell 'capture[1].lanes.lanes[0].capture.comma_position_TRELLIS_FF_Q_1' ... after 10001 attempts` | | 303 s |
| heap, the same with `--placer-heap-no-ctrl-set` | the same error | | 368 s |
| heap, the same with `--placer-heap-cell-placement-timeout 100000` | the same error: the limit stays 10,000, because the product of the cell count with itself overflows | | 289 s |
| heap, the same with the limit off (0) | first iteration in 159 s (solved 467,339, legal 2,023,569), second still running after 80 min, stopped | | |
| heap, every cell constrained, one LUT and flip-flop pair fixed per 4 x 4 tiles of each rectangle | `Unable to find legal placement for cell 'clocks.sram_sync.chain_TRELLIS_FF_Q_1' ... after 10001 attempts` | | 373 s |
| static, the same | legalizer still running after 77 min, stopped | | |
| static, copies and voters held, every other cell constrained to the rest, pairs fixed in the copy regions | placed, every copy and voter cell in its region | 1,096,592 legalized, 814,761 annealed | 2,683 s in all, annealing 1,505 s |
| `tools/region_repair.py` on the release placement of seed 1, all ten regions | 58,888 cells outside their regions before, 38,906 after | | 329 s |
| the same, copies and voters only | 18,707 cells outside before, 4,825 after (23, 472 and 886 of the three copies) | | 467 s |

The static legalizer searches for a bel of the cell's region around the cell's spread
position, and the static spreading knows no regions, so a unit spread over the die
costs it tens of thousands of tries a cell. The heap legalizer gives up after 10,000
tries: the capture flip-flop lay more than 50 columns from its rectangle, and the
limit cannot be raised on a design of 125,000 cells. With the limit off, the
spreading kept pushing the units out of their rectangles on every iteration. The
fixed pairs brought the units to their rectangles, but the static legalizer still did
not finish with ten regions, and the heap one stopped on a synchronizer flip-flop
whose own reset left it no slice beside the datapath's registers (84 % of the rest's
flip-flop sites are used). The repair pass swaps clusters between regions and moves
the rest to free legal sites, and it stalls when the rectangles are full of other
units' cells that find no room outside.

So the flow holds the regions that the requirements name, the three control copies
and their voters, by a partition: those cells are constrained to their rectangles and
every other logic cell to the fabric outside them. Every unit gets fixed pairs in its
rectangles, so that the static placer brings it there, and its cells outside are
counted but do not fail the check. The cost on seed 1 is a fifth more wirelength
(814,761 against 671,095) and about twice the annealing time.

The first layout (3393d17) stacked the copies with the voters between copies 0 and 1. Every
voter LUT drives the next state of all three copies, and 407 of them sit in the slices
of copy 2's registers, so a voter path crossed the stack twice. All four seeds placed
with every copy and voter cell in its region (`make copies` PASS on the placed
designs of seeds 1 and 4), but nextpnr's estimate of the control clock was 48.1 to 50.5
MHz against 55 (release run 62.6 to 68.2), and the runs were stopped before routing.
The voters now take a strip beside all three copies, with copy 2 in the middle.

### Four seeds with the copies held, flow of 0fb555e

`make pnr SEEDS="1 2 3 4"` at 0fb555e placed the netlist of 461990f with `flow/pnr.sh`
(static placer, copies and voters held, the voter strip beside the copies, pairs fixed
in every rectangle), one placer thread and one router thread a seed to stay within
four cores. The four placements took 44 to 55 minutes side by side (annealing 1,109
to 1,328 s). nextpnr's estimates after placement, MHz, with those of the release run
(same netlist, no regions) beside them:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release, seeds 1 to 4 |
| --- | --- | --- | --- | --- | --- | --- |
| processing_clock | 100 | 73.1 | 74.8 | 69.6 | 70.8 | 68.7 to 79.6 |
| sram_clock | 150 | 57.0 | 56.5 | 49.3 | 50.1 | 76.8 to 81.5 |
| capture word (`capture_clock[0]`) | 120 | 55.7 | 53.2 | 57.9 | 62.2 | 69.0 to 80.0 |
| capture word (`capture_clock[1]`) | 120 | 64.1 | 58.3 | 62.8 | 59.6 | 65.3 to 73.0 |
| out_word_clock | 100 | 84.9 | 85.4 | 65.6 | 68.1 | 75.8 to 112.1 |
| control_clock | 55 | 65.3 | 64.2 | 63.2 | 66.6 | 62.6 to 68.2 |
| wirelength | | 872,126 | 849,203 | 853,777 | 866,083 | 652,814 to 671,095 |

The control clock keeps its margin with the copies apart. The check of the copies
passes on every placed seed, where every release seed failed with 24 errors:

```
$ python3 tools/check_tmr_placement.py --plan constraints/floorplan.json build/pnr/seed2/placed.json
tmr_copy0: (102, 2, 124, 12), 2194 cells, 0 outside, 0 cells of other logic inside
...
tmr_voters: (96, 2, 98, 51), 475 cells, 0 outside, 195 cells of other logic inside
voter LUTs packed with a copy flip-flop: 407
PASS build/pnr/seed2/placed.json

$ python3 tools/check_tmr_placement.py --plan constraints/floorplan.json \
    /var/cache/.../release-461990f/build/pnr/seed1/routed.json
tmr_copy0: (101, 2, 124, 12), 2194 cells, 2194 outside, 3308 cells of other logic inside
ERROR control.control.copies[2].copy.write_address_LUT4_C at X38/Y47 is outside tmr_copy2 (101, 37, 124, 50)
FAIL .../seed1/routed.json: 24 errors
```

(The failing run used the rectangles of the first layout.) `tools/check_regions.py
--hold tmr_` passes on every placed seed and counts, for seed 2, 8,141 cells of the
SRAM unit, 4,693 of the schedule, 2,175 and 1,428 of the capture sides, 413 of the
output unit and 19,473 of the datapath outside their regions. Without `--hold` it
fails on the same placements, as it must (45,570 cells outside on the layout of the
first experiment).

![placement of seed 2 by unit](placement-regions-seed2.png)

The copies (blue) sit in the upper right with the voter strip to their left; the SRAM
unit (orange) is not held and lies mostly below its band, which the lanes (red) fill.

### Routing did not converge

router2 (search box margin 8, present-cost growth 1.0, history weight 2.0, one
thread) stalled at about 55,000 overused wires on every seed, where the release
placements had 13,000 at the same iteration and routed after 65. The runs were
stopped at iteration 7 or 8, after about two hours:

```
seed 2  iter=5 wires=1454414 overused=55287 overuse=59515
        iter=6 wires=1466381 overused=54059 overuse=57965
        iter=7 wires=1477140 overused=54187 overuse=58078
release iter=7 wires=1387211 overused=12808 overuse=12929
```

The wirelength is a quarter above the release placements. On seed 2 the nets that
touch the copies and voters grew from 30,613 to 95,324, because every voted bit now
spans the stack, and the SRAM unit's from 52,107 to 92,542, because the pairs fixed in
its band stretched it between them and its other cells, which were free to stay by
the lanes. The pairs now go only into the held regions; the one placement made that
way (copies held, first layout) had 814,761, still a fifth above the release. So the
copies can be held and their clock met, but the present netlist does not route with
them apart. No seed was routed, so there is no routed clock, hold figure, crossing
check or interface budget for this flow, and `make copies` has passed on placed
designs only.

### What is open

- The whole design with the copies held has not been routed. Routing needs the
  wirelength back near that of the release placements. Leads: the copies closer to
  the schedule and the lanes, a lower flip-flop count in the datapath, and the block
  RAM cut to 166, which lets the datapath keep its blocks outside the rectangles.
- The other units are labelled and counted but not held. With ten regions the static
  legalizer did not finish in 77 minutes and the heap legalizer stopped at 10,000
  tries. The repair pass is no placer: it moved a third of the stray cells and stalled.
- Every voter LUT drives the next state of all three copies, so no placement can keep
  a voted bit's logic inside one copy's region. The placement check counts the 407
  LUTs packed with copy 2's registers as copy 2's.
- No routed figure, crossing check or interface budget exists for this flow, and
  `make copies` has passed on placed designs only. The four-seed run used pairs in every
  rectangle; the pairs in the held regions alone (the present default) were placed
  once, on the first layout, and not routed.

## Region flow on the redesigned netlist, f388d10

The first whole-design run with the region flow of `flow/pnr.sh` took the netlist of
f388d10, whose capture sides hold their LUT RAM FIFOs and packers (178 DP16KD, the
replica store then mapped as 20 blocks). `tools/floorplan.py` stopped before placement
on every seed, because the capture rectangles of the earlier plan could not hold the
sides:

```
floorplan: region capture_left LUT 4735 of 2784 (170%), FF 2658 of 2784 (95%)
floorplan: region capture_right LUT 4789 of 2688 (178%), FF 2721 of 2688 (101%)
RuntimeError: floorplan: capture_left is over capacity, capture_right is over capacity
```

82f51ab widens them towards the middle of the die (2, 44, 29, 81 and 98, 51, 124,
81), which gives 60 and 76 % of their LUT places:

```
floorplan: region capture_left LUT 4735 of 7840 (60%), FF 2658 of 7840 (34%)
floorplan: region capture_right LUT 4789 of 6264 (76%), FF 2721 of 6264 (43%)
```

`make pnr SEEDS="1 2 3 4"` with those regions was still placing (static placer, then
its annealing refinement, HPWL 842,993 after legalization on seed 1) when this record
was written, so it has no clock figures yet.

## Netlist of 3d8757b: the static legaliser does not finish, the heap placer does

3d8757b merges the capture sides with their LUT RAM FIFOs and packers, the SRAM
domain's registered grant with its third offer slot and the block RAM at 176. Yosys
gives 56,392 LUT4 equivalents, 64,665 flip-flops (77.3 % of the sites), 1,681
TRELLIS_DPR16X4, 176 DP16KD and 138 MULT18X18D (`make synth`, 3d8757b). The fills that
`tools/floorplan.py` printed are in `doc/floorplan.rst`: with the copies held, the
logic outside their rectangles must take 85 % of its flip-flop sites.

`make pnr SEEDS="1 2 3 4"` (static placer, copies and voters held, pairs in the held
regions) spread for 746 iterations and stopped with 17 % of the LUTs and 13 % of the
flip-flops still overlapping, then sat in strict legalisation. Seeds 3 and 4 were
stopped after about 45 minutes there to free their cores for a run without regions,
seed 2 after 90 minutes and seed 1 after two hours, none of them legal. Run again
with `FLOORPLAN_REGIONS=label` (no cell constrained, the same pairs) on seeds 3 and 4,
the static placer stopped spreading after 601 iterations at 10 % and 5 % overlap and
then sat in legalisation as well, and was stopped after 75 minutes:

```
held,  seed 1  iter=746  overlap: COMB=17.1%, FF=12.7%   Strict legalising 73378 cells...  (2 h, stopped)
label, seed 3  iter=601  overlap: COMB=9.8%, FF=4.7%     Strict legalising 73378 cells...  (75 min, stopped)
```

So the regions are not what stalls it here. The static legaliser places the largest
clusters first and then single cells, ripping up unclustered cells when its search
radius grows, and with 77 % of the flip-flop sites used and their slices shared by
clock, enable and reset, the last flip-flops find no slice and rip up others without
end. The netlist of 461990f (62,162 flip-flops, 74 %) legalised in under an hour with
the same flow.

The heap placer (`PLACER=heap`, `FLOORPLAN_REGIONS=label`, seeds 1 and 2) did place
seed 2, in 2,467 s with its annealing, and seed 1 sat in the legaliser of its 19th
iteration for 45 minutes and was stopped. Seed 2's wirelength is below the release
placements, but no unit is near its rectangle (the copies are not held), and nextpnr's
estimates after placement are below the release's:

| Clock | Target | 3d8757b heap, seed 2 | 461990f release, seeds 1 to 4 |
| --- | --- | --- | --- |
| processing_clock | 100 | 72.1 | 68.7 to 79.6 |
| sram_clock | 150 | 66.1 | 76.8 to 81.5 |
| capture word, left / right | 120 | 75.2 / 68.2 | 69.0 to 80.0 / 65.3 to 73.0 |
| out_word_clock | 100 | 73.0 | 75.8 to 112.1 |
| control_clock | 55 | 76.2 | 62.6 to 68.2 |
| wirelength | | 654,999 | 652,814 to 671,095 |

![placement of seed 2 by unit](placement-heap-3d8757b-seed2.png)

The lanes (red) fill the die. The left capture side (cyan) lies in the middle, 50 to
80 columns from its pins, and the right one (purple) in the lower right, because
nothing holds them. The copy check fails (11 errors, 6,004 further cells outside
their regions), as it must without the partition.

Routing (router2 with the flow's settings) started at 122,138 overused wires against
about 13,000 at the same stage of the release placements, and each iteration took
about 15 minutes:

```
iter=1 wires=1478445 overused=122138 overuse=151072
iter=2 wires=1534633 overused=98863 overuse=115129
```

### What follows

- The flip-flop count is what the placers meet first, before the regions. The
  redesign added about 3,000 (capture FIFOs and packers, the third offer slot), and
  the later changes add more (the lane checks about 4,000, the control copies 174),
  so the device's flip-flop sites are the limit of the present netlist. The data path
  pipeline registers and the lanes' check copies are where a cut would come from.
- No routed figure, copy check, crossing check or interface budget exists for the
  redesigned netlist.

## Release place and route without --timing-allow-fail, netlist of 67830b3

`flow/release.sh` now calls `make pnr ALLOW_FAIL=`, and `flow/pnr.sh` runs each
seed's endpoint and region checks even when routing misses a clock, because nextpnr
still writes every output then (it exits 1 after them). The run was that step alone,
`make pnr ALLOW_FAIL= SEEDS='1 2'` on a4848a4 with the netlist of `make synth` on
67830b3 (the same RTL): 60,639 LUT4 equivalents, 69,503 flip-flops, 176 DP16KD and
138 MULT18X18D. Seeds 3 and 4 were not run. Both seeds stopped after 43 s in the
pre-place script, before any placement:

```
floorplan: region corner LUT 5303 of 7040 (75%), FF 4523 of 7040 (64%)
floorplan: region schedule LUT 3074 of 4704 (65%), FF 3528 of 4704 (75%)
floorplan: region capture_right LUT 4994 of 6264 (80%), FF 3192 of 6264 (51%)
floorplan: region datapath LUT 51508 of 49016 (105%), FF 51324 of 49016 (105%)
RuntimeError: floorplan: datapath is over capacity
```

The lane check copies (about 3,500 LUT4 and 4,000 flip-flops) went into the
datapath region, which held 96 % at 3d8757b. The release's whole-design step
therefore gives no placement, no timing figure and none of the checks that follow
it. The region table of `doc/floorplan.rst` has to give the datapath more of the die,
or the datapath has to lose registers, before a release run can place.
