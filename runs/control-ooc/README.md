# Control unit, out of context

`control_unit` with its three control copies is synthesized with `read_slang
--keep-hierarchy` and `synth_ecp5 -nowidelut`, then placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static
--router router2`, with the copy and voter regions of `tools/tmr_regions.py` as the
pre-place and pre-route script. `tb/tmr/place.sh 1 2` repeats the run on seeds 1
and 2 and adds one run without the regions, which the placement check must reject.
The clock targets are 4/3 of each clock (`tb/tmr/clocks.py`), so 73.3 MHz for the
55 MHz control clock and 133.3 MHz for the 100 MHz processing clock. Fmax below is
nextpnr's figure for register-to-register paths inside each clock.

## Results

| Run | LUT4 | CCU2C | FF | Seed | Control clock | Processing clock | SRAM clock |
| --- | --- | --- | --- | --- | --- | --- | --- |
| before, header per lane | 15,979 | 1,200 | 7,429 | 1 | 26.3 MHz | 51 to 67 MHz | not recorded |
| r1, header slots, stepped decision | 11,048 | 1,044 | 6,303 | 1 | 48.7 MHz | 93.8 MHz | 153.6 MHz |
| | | | | 2 | 45.1 MHz | 114.2 MHz | 143.1 MHz |
| r2, registered header arrival and slot load | 11,015 | 1,044 | 6,390 | 1 | 61.2 MHz | 85.7 MHz | 215.9 MHz |
| | | | | 2 | 64.3 MHz | 90.0 MHz | 226.1 MHz |
| r3, separate commit and fire steps | 11,118 | 1,034 | 6,401 | 1 | 67.1 MHz | 161.2 MHz | 212.5 MHz |
| | | | | 2 | 57.7 MHz | 117.7 MHz | 186.3 MHz |
| r4, header compared and filed in two cycles | 11,209 | 1,034 | 6,417 | 1 | 66.3 MHz | 149.0 MHz | 222.1 MHz |
| | | | | 2 | 81.3 MHz | 142.4 MHz | 192.8 MHz |

The "before" row is the design with a stored header per lane and a single-cycle
decision. Its processing-clock figure is the range given for those runs, and its
SRAM clock figure was not kept. The capture clocks (target 160 MHz) met their target
in r2 and r3 and missed it in r1 seed 2 at 130.4 MHz, on a path inside the header
crossings. Hold was met in every run. r4 is the source as it stands.

## Critical paths and fixes

Before, the worst control path ran from the supervisor's side status through the
agreeing lane mask, three chained 32-bit stamp compares per side, the side offset and
the spacing subtraction, into the acceptance state loaded in DECIDE (38.0 ns, 26.8 ns
of it routing). We split the decision into steps of one compare each. EVALUATE finds
and weighs one header slot a cycle, SEARCH walks one lane of each side a cycle for the
earliest stamp, and SETTLE and SPACING register the start and its spacing result. The
lane status from the supervisor is registered. At the same time the copies lost their
per-lane headers in favour of four shared header slots, which took 290 flip-flops out
of each copy, and the schedule got a per-slot age counter with registered compares.

In r1 the header arrival became the worst path. The lowest pending lane was chosen,
its header multiplexed and compared with the four slots in one cycle, with the
multiplexer outside the copies' regions:

```
r1 seed 1  Info: 2.91 ns logic, 17.64 ns routing
r1 seed 1  setup  0.00  20.55 Source control.copies[0].copy.accept_state_TRELLIS_FF_Q_936.DI
```

The processing clock ended on the descriptor crossing's valid, which fanned out to
the enables of both slots (6.95 ns of routing in one net). The SRAM clock ended in the
upset event counter, where the send decision sat in front of the increment. For r2
the arriving header is registered once before the copies, each slot loads from its
own registered strobe, and the event counter chooses between the restarted and the
counted value last.

In r2 both clocks ended on wide load enables that cross the full width of a region:

```
r2 seed 1  Info: 1.65 ns logic, 14.68 ns routing   (control, header arrival into copy 0)
r2 seed 2  Info: 1.84 ns logic, 13.73 ns routing   (control, DECIDE into the descriptor bits)
r2 seed 1  setup  0.00  11.67 Source pass_interval_TRELLIS_FF_Q_13.CE
```

Each copy region is a band of 12 rows across the whole fabric, so a copy's logic
spreads over 120 columns and a net that enables many state bits crosses it. For r3
DECIDE only registers its verdict and COMMIT loads the descriptor, the lane status is
folded into the registered header strobe, and the schedule registers its chosen event
one cycle before it loads the 188-bit pass or departure interval (the due compares
move one cycle earlier to keep the pulse offsets).

In r3 the processing clock meets 133.3 MHz on seed 1 with 21 % to spare. Seed 2 ends
inside the stamp crossing, on the flush of the request/acknowledge crossing into the
held register's clock enable (8.50 ns, 7.74 ns of it routing). The control clock gains
on both seeds but ends on the header arrival again, now from the registered header
into a copy, through the slot compares and the filing decision:

```
r3 seed 1  Info: Max frequency for clock    'control_clock': 67.12 MHz (FAIL at 73.34 MHz)
r3 seed 1  Info: 2.02 ns logic, 12.88 ns routing
r3 seed 2  routing  7.47  7.86 Net header_arriving[73] (40,44) -> (7,12)
r3 seed 2  Info: 1.84 ns logic, 15.51 ns routing
```

For r4 the copies compare an arriving header with the slots in one cycle, keep the
verdict (slot, fresh, found) in five more state bits, and file it in the next cycle,
so a header is taken from the crossings at most every other cycle. Both clocks then
meet their targets on at least one seed, the processing clock on both:

```
r4 seed 2  Info: Max frequency for clock    'control_clock': 81.32 MHz (PASS at 73.34 MHz)
r4 seed 1  Info: Max frequency for clock 'processing_clock': 148.96 MHz (PASS at 133.33 MHz)
r4 seed 2  Info: Max frequency for clock 'processing_clock': 142.39 MHz (PASS at 133.33 MHz)
r4 seed 1  ERROR: Max frequency for clock    'control_clock': 66.34 MHz (FAIL at 73.34 MHz)
r4 seed 1  routing  6.41  10.55 Net control.accept_voted[315] (28,29) -> (25,11)
r4 seed 1  Info: 1.98 ns logic, 13.10 ns routing
```

Seed 1 misses on a route from copy 2 into the voter band and on into copy 0. Each
region spans the fabric's width and no rule keeps a voter bit in the columns of its
copy bits, so the two routes took 10 ns.

## What failed or was not checked

The control clock misses 73.3 MHz on seed 1 (66.3 MHz), and the SRAM clock misses
200 MHz on seed 2 (192.8 MHz) in the upset event counter's send decision. Neither is
the committed-seed requirement of a release, and only seeds 1 and 2 were run, always
with the static placer and router2. Narrower, taller copy regions in
`tools/tmr_regions.py` are the next step for the control clock. They are shared with
the placement check and were not changed here.

The run without regions was stopped for r3 and r4 to keep to two cores, so the
placement check was shown to reject an unconstrained placement only on the earlier
design (18,750 cells outside). `tb/tmr/place.sh` used to report a missing run without
regions as the expected failure. It now fails when that design is missing or
unreadable, shown by running its final check on an output folder without it ("no
routed design without the regions", status 1).

The figures are for `control_unit` alone. Cross-domain paths are not timed by nextpnr
here, and the routed delays of the crossings were not checked. The triplicated logic
still takes 9,514 LUT4 against the 5,400 of the specification's unit table.

## Two area passes, commits 9c50de0 and e88ed6e

The whole design did not fit the device, so the control was cut twice. The first
pass kept 17-bit stamps in the copies and rebuilt the full start stamp from an epoch
that the schedule sends with every start of header, took every output from the voted
state and dropped the output voter. The second pass turned the four header slots, the
lane stamps and the descriptor copy through byte rings, so that an arriving header is
compared with every slot one byte a cycle instead of in four 80-bit compares, and
moved the six upset counters and the library read-back word out of the copies. An
upset there changes only what the host reads. Figures are from `synth_ecp5 -nowidelut
-noflatten` on `control_unit` with `read_slang --keep-hierarchy`.

| Tree | LUT4 | CCU2C | FF | FF per copy | Voted bits |
| --- | --- | --- | --- | --- | --- |
| before, 9c127da | 11,421 | 1,046 | 6,867 | 1,335 | 1,543 |
| 9c50de0 | 10,099 | 926 | 6,054 | 1,129 | 1,129 |
| e88ed6e | 6,085 | 625 | 5,498 | 882 | 882 |

`flow/ooc.sh control_unit 73.3 "1 2"` then gave 113.2 / 107.6 MHz on the control
clock for an intermediate tree of the first pass and 101.3 / 95.6 MHz for e88ed6e,
against 73.3 MHz. That script reads the design without `--keep-hierarchy`, so the
three copies were merged there, and these figures say nothing about the regions.
`tb/tmr/run.sh` passed on e88ed6e with 2,685 upsets, every output bit-identical, and
the netlist check found 882 flip-flops in each copy. The region placement check
`tb/tmr/place.sh` sat in the static placer's strict legalisation for 13 minutes on
e88ed6e and was stopped, so the regions have no placed figure for the new copies.

## Regions, b4218c7

The hang in strict legalisation had a cause. 407 voter LUTs drive the data input of a
copy's flip-flop directly, and the packer puts each in that flip-flop's slice, so the
pair was constrained to two regions at once. The static placer's legaliser then ran
for an hour without an end, and the heap placer stopped at once:

```
ERROR: Unable to find legal placement for cell 'control.accept_voter.voted_LUT4_Z_789'
```

A placement without regions confirmed it, with all 407 of those LUTs in the slice of
a copy flip-flop they feed. `tools/tmr_regions.py` now leaves such a LUT without a
region of its own, so it follows its flip-flop, and `tools/check_tmr_placement.py`
counts it with that copy when it shares the flip-flop's slice inside the copy's
rectangle. Any other voter cell must still lie in the voters' band. Both variants of
`tb/tmr/place.sh 1` use the heap placer:

```
tmr_copy0: (4, 2, 124, 14), 2019 cells, 0 outside, 3469 cells of other logic inside
tmr_copy1: (4, 33, 124, 45), 2020 cells, 0 outside, 52 cells of other logic inside
tmr_copy2: (4, 49, 124, 62), 2020 cells, 0 outside, 52 cells of other logic inside
tmr_voters: (4, 18, 124, 29), 475 cells, 0 outside, 1460 cells of other logic inside
voter LUTs packed with a copy flip-flop: 407
PASS build/tmr/place/regions-seed1/routed.json
placement without the regions: FAIL build/tmr/place/free/routed.json: 24 errors, as expected
```

| Run | Control clock | Target | Hold |
| --- | --- | --- | --- |
| without regions, heap seed 1 | 70.8 MHz | 73.3 MHz | met |
| with regions, heap seed 1 | 68.8 MHz | 73.3 MHz | met |

The copies are kept apart, and the control clock meets its 55 MHz but not the third in
hand, with or without the regions. The script exits 1 on that timing miss. A voter LUT
that sits in a copy's slice is configuration logic of that copy's region, which the
upset model leaves outside the protected state, while every flip-flop of each copy
stays in its own rectangle. Only seed 1 was run.
