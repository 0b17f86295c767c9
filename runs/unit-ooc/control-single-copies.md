# Control unit out of context with its single copies triplicated

The single registers that fed the control copies (the level synchronizers, the lane
count, the header feeder and the lane stamp offer) and the LIBRARY_STATUS bits were
triplicated between 3d8757b and e936c25 (specification, "Flip-flops held once").
Every run below is `bash tb/tmr/place.sh` (heap placer, router2, copy regions, Yosys
0.69+post and nextpnr-ecp5 0.11.1), seeds 1 and 2 with the script's own run without
regions, and seeds 3 and 4 with `OUT=build/tmr/place34`. The seeds 3 and 4 of
3d8757b were routed from that tree's netlist, synthesized as the script does, with
the same nextpnr command. The three middle rows come from working trees that were
not committed.

## First try: header byte and stamp in the copies

With the header byte and the offered stamp in the copies' state, the 80-way byte
multiplexer sat behind the accept voter and drove all three copy regions:

```
control_clock: 59.35 MHz (FAIL at 73.34 MHz), seed 1
control.accept_voter -> header_rotation[3] -> feed_byte (7 LUTs) -> control.copies[0].copy: 2.02 ns logic, 14.83 ns routing
```

Both load anew every cycle, so they moved into three registers beside the
multiplexers, one reset with each copy, and a voter (`feed_voter`). That gave 73.4 /
68.2 MHz on seeds 1 and 2. The worst path then ran from the voted header lane
through an eight-way choice of the lane count into the filing of a header, so the
copies now hold the lane one-hot, with a flag registered a cycle ahead that says
whether it counts.

## Second fix: the event crossings at the SRAM clock

Seeds 2 to 4 then missed the SRAM clock, whose only logic in this unit is the SRAM
event crossing. Its send decision compared all 16 count bits behind the acknowledge
compare:

```
sram_clock: 185.84 MHz (FAIL at 200.00 MHz), seed 2
sram_event_crossing.pending -> acknowledge compare -> send -> pending CE: 1.29 ns logic, 4.09 ns routing
```

3d8757b misses it on seed 4 as well (197.8 MHz). Each event crossing now keeps a flag
of pending counts, and the SRAM clock reaches 266.7 MHz and more on every seed.

## Figures

| Tree | Seed | Control (73.3) | Processing (133.3) | SRAM (200) |
| --- | --- | --- | --- | --- |
| 3d8757b (5ba375d record) | 1 / 2 | 82.0 / 79.8 | 144.3 / 134.0 | 214.0 / 246.9 |
| 3d8757b | 3 / 4 | 79.1 / 83.2 | 149.0 / 159.6 | 219.9 / **197.8** |
| header byte and stamp in the copies | 1 | **59.4** | 150.6 | 210.5 |
| feed registers beside the copies | 1 / 2 | 73.4 / **68.2** | **119.0** / **133.1** | 227.3 / 207.4 |
| one-hot lane and its count flag | 1 / 2 / 3 / 4 | **73.2** / 82.0 / 74.9 / 78.2 | 149.4 / 142.4 / 143.7 / 159.2 | 217.7 / **185.8** / **189.9** / **180.8** |
| e936c25, pending flags | 1 / 2 / 3 / 4 | **71.3** / 76.5 / **70.5** / 77.0 | 150.8 / 148.1 / 151.6 / 149.6 | 304.1 / 266.7 / 302.8 / 302.0 |

Misses are in bold. Every run met hold, both capture clocks met 160 MHz, the
placement check passed on every seed with regions and failed on the runs without
them (24 errors), as it should.

## What is left

At e936c25 the control clock keeps its third in hand on seeds 2 and 4 only. On
seeds 1 and 3 it misses 73.3 MHz by 0.4 and 0.6 ns on a path from a copy across the
voter band into copy 2, where the voted phase or rotation reaches the exit test of
`COLLECT`:

```
control_clock: 71.31 MHz (FAIL at 73.34 MHz), seed 1
control.copies[0].copy.accept_state -> control.accept_voter (phase) -> control.copies[2].copy.accept.next (8 LUTs): 2.02 ns logic, 12.01 ns routing
control_clock: 70.45 MHz (FAIL at 73.34 MHz), seed 3
control.copies[2].copy.accept_state -> control.accept_voter (rotation) -> control.copies[2].copy.accept.next (8 LUTs): 2.02 ns logic, 12.18 ns routing
```

The lane count now reaches that cone through the voter too, where it used to come
from one register. 55 MHz is met on every seed with at least 28 % in hand. The whole
design was not placed and routed with this change.

We also tried the exit test of `COLLECT` registered a cycle ahead in the copies, which
leaves `COLLECT` one cycle later, on the netlist of e936c25 with that change alone
(not committed). It gave 71.0 / 74.2 MHz on seeds 1 and 3, and the processing clock
fell to 121.7 MHz on seed 1, so the spread between placements hides any gain and
the change was left out.

## Top level

`JOBS=2 bash tb/top/run.sh short` on e936c25 passed all 129 checks of its eleven
cases in 40 minutes, the reset, clock loss, upset and library cases among them
(`resets_control` departure offset 950.3591 to 950.3744 us, spread 15.2 ns). No
top-level case injects an upset into the new synchronizers, feed registers or
state bits; the injection bench of `tb/tmr` covers them.

## With the scrubber's registers and the W > N compare, 3eefdbb

`bash tb/tmr/place.sh 1 2 3 4` on 3eefdbb, whose control unit adds SCRUB_ADDRESS and
SCRUB_PASSES (two bank fields loaded from one handshake) and the `W > N` compare of
rotation 5 in every copy. It ran beside the top-level long and full runs (load 9 to
12). Every copy cell is inside its rectangle on all four seeds, hold is met, and the
run without regions fails the copy check with 24 errors, as it must.

| Clock (target, MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| control (73.3) | 77.0 | 74.0 | 80.1 | 80.5 |
| processing (133.3) | 155.4 | 130.1 FAIL | 161.5 | 143.3 |
| SRAM (200) | 246.6 | 263.7 | 272.4 | 271.7 |
| capture 0 / 1 (160) | 186.0 / 192.9 | 183.5 / 215.3 | 201.5 / 205.9 | 207.4 / 167.9 |

The control clock now keeps its third in hand on every seed. The processing clock
misses on seed 2 in the schedule, from the synchronized slot-busy levels through the
firing index into `firing_depart`, 6.2 ns of which about 1.1 ns is logic; the other
seeds meet it with 8 to 21 % in hand. The schedule did not change, so the miss is the
placement of a larger unit, and the script fails on it.

## The schedule's firing loop and the header feed, 3c85daf

`bash tb/tmr/place.sh 1 2 3 4` on a5faaad, and on a detached checkout of 67830b3 with
its own build folder, gave the figures below for those trees. Both ran side by side,
two seeds at a time each. At 67830b3 the control clock misses 73.3 MHz on seed 1
(73.2 MHz).

On every seed of both trees the processing clock's worst path is the schedule's
firing loop. The lowest due event of each slot was encoded as an index, the slot was
chosen from slot 0's fire flag, and the index was decoded again to clear one pending
bit, so the loop from the pending bits back to themselves took eight LUTs. Yosys named
those LUTs after `slot_busy`, `firing_index`, `chosen` and `firing_depart`, which is
why the report reads as a path through the slot-busy levels:

```
a5faaad seed 2  processing_clock 130.1 MHz (FAIL at 133.3 MHz)
timing.slot_busy -> firing_index -> chosen -> firing_index -> firing_depart -> timing.slot_busy (8 LUTs): 2.02 ns logic, 5.67 ns routing
67830b3 seed 3  processing_clock 141.6 MHz
timing.firing_depart -> timing.firing_index -> ... (7 LUTs): 1.66 ns logic, 5.41 ns routing
```

The loop is the same RTL in both trees, so its delay follows the placement of the
larger copies. We now register the ready events of each slot (pending, due and not
settling) a cycle ahead and take the event to fire one-hot from those registers. The
kind of event and the pass number come straight from the ready bits, because the
passes come before the departure in a slot. For the due flags to be a cycle earlier,
the age is registered against the stamp the slot holds in the same cycle, taking a
stamp that loads from the crossing, and it is subtracted from a timebase counter one
ahead. The due compare adds one to the age by comparing against the offset less
three, and counts an age of 2^31 - 1 as negative, as the sum would be.

With the loop shortened, the worst paths became single registers that drive the 188
enables or multiplexers of an interval register, one LUT and 6.6 to 7.4 ns of routing
(`firing_pass` into `pass_interval`, `firing_depart` into the enables of
`depart_interval`, the slot's load strobe into the enables of its interval). The slot
intervals and both interval outputs now load in four groups of 47 bits, each group
with its own strobes, enables and slot selects. Yosys merges registers that load the
same data, so the group registers have `keep` on their process.

Every pulse and interval leaves in the same cycle as before. We checked the schedule
of 370ab16 against that of a5faaad with yosys (`equiv_make` with the age, the due
flags and the firing index left unmatched, `equiv_simple -seq 8`, `equiv_induct -seq
8`), and all 1,100 compared bits were proven, every output among them. A bounded
check of the two from reset (`miter -equiv`, `sat -seq 12`) found no difference. With
the settling flag taken out of the ready mask, 11 bits stay unproven. These scripts
are not in the repository.

The control clock's worst path at a5faaad on seeds 1 to 3, and at 67830b3 on seeds 2
and 4, runs from a copy's rotation and header lanes through the accept voter into the
header feed multiplexer and on to a feed register:

```
a5faaad seed 2  control_clock 74.0 MHz
control.copies[2].copy.accept_state -> control.accept_voter -> control.feed_byte (8 LUTs) -> control.feeds[1].state: 2.02 ns logic, 11.50 ns routing
67830b3 seed 2  control_clock 81.1 MHz, the same path: 2.02 ns logic, 10.32 ns routing
```

The other worst path is the exit test of `COLLECT` in a copy behind the voter, at
a5faaad on seed 4 and at 67830b3 on seeds 1 and 3. Both were there before the copies
grew from 939 to 991 flip-flops, and a5faaad is faster than 67830b3 on three seeds of
four, so the growth moved the placement rather than adding a path. The feed
multiplexer encoded the lane being sent from its one-hot form and added one to the
rotation before an 8-way and a 10-way multiplexer, ten LUT levels after the voter in
synthesis. The lowest waiting lane, the lane being sent and the byte are now one-hot
and picked by AND-OR terms, seven levels after the voter. A SAT miter of the old and
new functions (yosys `sat -prove`) found them equal for every rotation from 0 to 9 and
every one-hot or empty lane set, and it fails on a lowest waiting lane 0 that ignores
lane 0's own flag. The exit test of `COLLECT` lives in `start_accept.sv`, which was
not changed.

With both changes in, at 4ca8196, seed 2 still had two short figures. The processing
clock reached 149.8 against 158.1 MHz, on the load strobe of slot 0, which yosys had
merged with that of the first interval group, through the stamp multiplexer in front
of the age's 32-bit subtraction. Capture clock 0 missed 160 MHz (156.5 MHz) on the
flush of header crossing 4 into the reset of a held header register, a reset net
placed across the unit:

```
4ca8196 seed 2  processing_clock 149.8 MHz
timing.loads[0].slot_load -> age multiplexer -> subtraction (30 carry steps) -> slot_age: 2.01 ns logic, 4.67 ns routing, 3.67 ns of it the strobe's route
4ca8196 seed 2  capture_clock[0] 156.5 MHz (FAIL at 160.0 MHz)
header_crossings[4].crossing.acknowledge_sync.reset -> source flush -> LSR: 0.86 ns logic, 5.53 ns routing
```

The age of an arriving stamp is now subtracted on its own, beside the age of the held
stamp, and the strobe picks between the two results, so no strobe enters a carry
chain. Both equivalence checks above pass on 3c85daf as well (1,100 bits proven).
Outside the copies the control unit grows from 1,910 to 2,092 LUT4, from 213 to 229
CCU2C and from 2,517 to 2,578 flip-flops between a5faaad and 3c85daf, and each copy
keeps its 991 flip-flops.

| Clock (target, MHz) | Tree | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| control (73.3) | 67830b3 | **73.2** | 81.1 | 75.6 | 74.9 |
| | a5faaad | 77.0 | 74.0 | 80.1 | 80.5 |
| | 3c85daf | 83.8 | 77.1 | 78.7 | 75.8 |
| processing (133.3) | 67830b3 | 159.1 | 158.1 | 141.6 | 149.5 |
| | a5faaad | 155.4 | **130.1** | 161.5 | 143.3 |
| | 3c85daf | 165.3 | 176.1 | 167.3 | 168.6 |
| SRAM (200) | 67830b3 | 281.4 | 314.1 | 302.8 | 317.1 |
| | a5faaad | 246.6 | 263.7 | 272.4 | 271.7 |
| | 3c85daf | 332.4 | 256.2 | 245.9 | 306.7 |
| capture 0 / 1 (160) | 67830b3 | 232.6 / 231.0 | 203.4 / 196.2 | 165.9 / 190.8 | 205.6 / 229.4 |
| | a5faaad | 186.0 / 192.9 | 183.5 / 215.3 | 201.5 / 205.9 | 207.4 / 167.9 |
| | 3c85daf | 184.5 / 190.3 | 219.2 / 231.7 | 188.5 / 192.5 | 183.9 / 201.9 |

Misses are in bold. Hold is met in every run, every copy cell is inside its rectangle
on every seed, and each run without regions fails the copy check with 24 errors, as it
must.

At 3c85daf every clock meets its target on every seed, and the processing clock is
above its figure of 67830b3 on all four seeds, with the smallest margin on seed 1
(165.3 against 159.1 MHz). The control clock is above 67830b3 on seeds 1, 3 and 4 but
not on seed 2, 77.1 against 81.1 MHz. Its worst path there is the exit test of
`COLLECT` in copy 0 behind the voter, in `start_accept.sv`, which we did not change:

```
3c85daf seed 2  control_clock 77.1 MHz
control.copies[0].copy.accept_state -> control.accept_voter -> control.copies[0].copy.accept.next (8 LUTs) -> accept_state: 2.02 ns logic, 10.95 ns routing
```

Along the way we placed these trees on the same seeds, all of them but 4ca8196 left
uncommitted. They show how far the placement alone moves the figures:

| Tree | Control, seeds 1 to 4 | Processing, seeds 1 to 4 |
| --- | --- | --- |
| ready events registered, one slot select for both outputs | 77.0 / 74.1 / 80.7 / 74.5 | 157.4 / 140.2 / 173.8 / 187.2 |
| a slot select for each output | 78.3 / 75.2 / 79.5 / 75.6 | 168.9 / 140.8 / 148.5 / 143.2 |
| with the one-hot feed and the counter one ahead | 84.4 / 82.0 / 73.9 / 78.3 | 144.9 / 144.6 / **125.1** / 137.6 |
| output groups only, slot intervals loaded as one | 79.8 / 81.8 / 80.4 / 83.4 | 163.0 / 158.6 / 171.8 / 135.1 |
| 4ca8196, the slot intervals in groups too | 77.3 / 84.5 / 76.5 / 75.9 | 160.4 / 149.8 / 162.5 / 190.7 |
| 4ca8196 with a load strobe of its own for the age | **60.1** / 77.6 / 81.2 / 85.0 | **120.6** / 146.2 / 191.5 / 154.1 |

The last row was placed and routed by the same nextpnr command without the script's
run without regions. Its seed 1 needed 132 router iterations and took an 8.7 ns
route from the accept voter into the feed terms, so that change was left out. The
run of 4ca8196 gave the same figures on 8bc8785, whose netlist is identical cell for
cell.

`tools/run_checks.py --only control tmr lint` passed on 3c85daf. The top-level cases
smoke and resets_control, both of which load `library_short.json`, passed 23 of 23
checks with `JOBS=2` through a copy of `tb/top/run.sh` that has a mode for the two.
The `resets_control` departure offset is 950.3591 to 950.3744 us, spread 15.2 ns, as
at e936c25. The four-state bench, which watches the schedule's settling flags and
ready events in place of the removed fresh and fire flags, was built with Icarus but
not run. The other top-level cases, the whole design's synthesis, place and route and
netlist check, and the upset campaign were not run with these changes.
