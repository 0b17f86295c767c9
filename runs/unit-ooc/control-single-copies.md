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

## Start acceptance's deep cones, 2c60bcb

Two mends were merged after 3c85daf. The register bank holds a library write until
the SRAM side's issue toggle moves, and start acceptance keeps the whole log2 N byte.
Together they add ten flip-flops to each copy (1,001) and one synchronizer. `bash
tb/tmr/place.sh 1 2 3 4` on 323342b, the merged tree, gave the first row of the table
below. Against 67830b3 the control clock fell short on seed 2 (76.7 against 81.1 MHz)
and the processing clock on seeds 3 and 4 (135.6 against 141.6 and 148.6 against
149.5 MHz).

Every control path in the report ran from a copy through the accept voter and back
into start acceptance, with seven or eight LUTs after the voter:

```
323342b seed 1  control.copies[2] phase[2] -> accept_voter -> best_mask[3] (8 LUTs): 2.02 ns logic, 10.84 ns routing
323342b seed 2  control.copies[2] accepted.window[0] -> accept_voter -> accepted.header_invalid (8 LUTs): 2.02 ns logic, 11.02 ns routing
323342b seed 3  control.copies[2] phase[1] -> accept_voter -> copies[0] best_mask[1] (8 LUTs): 2.02 ns logic, 10.13 ns routing
323342b seed 4  control.copies[2] best_slot[0] -> accept_voter -> copies[0] accepted.header_invalid (7 LUTs): 1.84 ns logic, 10.32 ns routing
```

On seeds 1 and 3 this is the exit test of `COLLECT`, which built the whole next
`header_valid` and then cleared the best slot's mask, count and candidate. On seeds 2
and 4 it is the `W > N` compare of the window's high byte, taken from the slot
multiplexer at byte 5 against `2^log2n + 1` bit by bit. The two processing paths that
fell short did not change in RTL. On seed 3 it was a 5.41 ns route of the descriptor
crossing's flush to a reset pin, and on seed 4 a 3.81 ns route from `timebase_ahead`
into a due compare.

To find the deep cones without placing, we synthesized one copy and counted the LUT
levels behind the voted state and the feed voter's outputs, a carry chain counting as
one level. The script is not in the repository. It found 41 endpoints at eight or
nine levels. The changes, all in `start_accept.sv`, are these:

- The exit test is written from its causes (a stamp clears a lane's header, a filing
  sets one) and sets a registered flag, `collected`. The cycle after it finds the
  members of slot 0, which was step 0 of `EVALUATE`, and moves to `EVALUATE` with
  candidate 1. The phase reaches `EVALUATE` step 1 in the same cycle as before.
- The best slot is cleared in every cycle of `WAIT_HEADER`, not at the exit.
- Each candidate's member count is registered beside its mask.
- The window is checked at byte 6 from the registered 13-bit field, with `W > N` as
  `(W - 1) >> log2n != 0`. A saturated 8,191 is too long in any case, and the
  descriptor is offered only after byte 9.
- `DECIDE` counts the searched lanes rather than the agreeing ones, which are the
  same whenever its verdict counts. A majority is then five lanes or more, or four
  with not every lane eligible. The verdict is written in every `DECIDE` cycle,
  because only the one that moves on to `COMMIT` is read.
- `SEARCH` compares the stamp with both sides' earliest stamps side by side.

In the synthesized copy the deepest cone then has seven levels, and each copy holds
1,006 flip-flops, 1,372 LUT4 and 75 CCU2C (1,001, 1,400 and 60 before). Across the
unit the placed design has 8,363 LUT cells and 5,616 flip-flops, where 323342b had
8,417 and 5,601.

Only the timing of the window check moved. The phase was kept in step by a flag that
does step 0 of `EVALUATE`, so an equivalence proof by matched registers does not
apply. Instead a Verilator testbench ran the new `start_accept` beside the one of
323342b, each as a single copy fed back unvoted, from one random stream. The stream
covered headers from three templates with windows around `2^log2n` and 6,600, stamps,
epochs, lane and side changes, processing resets and ready strobes. Every cycle it
compared the turn, stamp turn, header lanes, busy and seen flags and pending bits, and
also the descriptor while it was offered. Over 2 million cycles on each of four seeds
(about 2,800 commits a seed, 370 to 400 of them accepted, about 2,000 `COLLECT` exits with
every lane in and 800 at the window's end) no output differed. It reported 757, 81,
33 and 5,252 differences with four planted faults: a majority of four, `W - 2`, the
limit 6,600 in place of 6,601, and a member count one short. The testbench is not in
the repository.

| Clock (target, MHz) | Tree | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| control (73.3) | 67830b3 | 73.2 | 81.1 | 75.6 | 74.9 |
| | 323342b | 77.8 | **76.7** | 82.4 | 82.2 |
| | 2c60bcb | 87.0 | 82.4 | 84.6 | 85.2 |
| processing (133.3) | 67830b3 | 159.1 | 158.1 | 141.6 | 149.5 |
| | 323342b | 175.2 | 160.4 | **135.6** | **148.6** |
| | 2c60bcb | 175.6 | 163.1 | 185.5 | 177.5 |
| SRAM (200) | 323342b | 240.9 | 243.7 | 280.6 | 276.5 |
| | 2c60bcb | 234.2 | 249.6 | 263.4 | 241.0 |
| capture 0 / 1 (160) | 323342b | 177.7 / 169.1 | 198.1 / 204.9 | 217.0 / 213.0 | 210.0 / 200.5 |
| | 2c60bcb | 205.4 / 241.5 | 205.6 / 214.4 | 237.0 / 217.3 | 227.3 / 230.5 |

Figures below those of 67830b3 are in bold, and the rows of 67830b3 are from the
section above. Both trees were run as two jobs side by side, `OUT=... tb/tmr/place.sh 1
2` and `... 3 4`, each with its own run without regions. Hold is met in every run,
the netlist check passes with 1,006 flip-flops a copy, every copy cell is inside its
rectangle on every seed, and both runs without regions fail the copy check with 24
errors, as they must. The working tree just before 2c60bcb, which differed only in two
comments, gave the same figures on all four seeds.

At 2c60bcb every clock meets its target on every seed, and the control and processing
clocks are above their figures of 67830b3. Seed 2's control clock has the smallest
margin (82.4 against 81.1 MHz). The SRAM clock (234.2 to 263.4 MHz) stays below the
281.4 to 317.1 MHz of 67830b3, as it did at 323342b, and capture clock 0 is below
it on seed 1 (205.4 against 232.6 MHz). Both still have 17 % or more above their
targets. The
worst control paths still cross the voter band and return into copy 2, but now into
other cones, with seven or eight LUTs:

```
2c60bcb seed 1  accept_voter counted[3] -> SEARCH walk -> left_start[13]: 11.50 ns, 1.65 ns logic
2c60bcb seed 2  accept_voter counted[1] -> SEARCH walk -> found[1]: 12.14 ns, 1.84 ns logic
2c60bcb seed 3  feed_voter header byte -> slot compare -> lane_slot[0]: 11.82 ns, 1.65 ns logic
2c60bcb seed 4  accept_voter offset_valid -> SETTLE start adder -> start[5]: 11.74 ns, 2.44 ns logic
```

The processing clock's paths are again the schedule's firing loop and a stamp load,
5.4 to 6.1 ns. The two routes that fell short at 323342b are gone, so that gain comes
from the placement and not from a change in those paths.

`tools/run_checks.py --only control tmr lint` passed on 2c60bcb. The top-level cases
smoke, resets_control, header_log2n, header_log2n_16, header_window_above_n and
header_window_max ran with `JOBS=2` through an uncommitted copy of `tb/top/run.sh`
that has a mode for them. All 68 checks passed, among them the script's own check of
a missing expected file, in 20 minutes of simulation. The `resets_control` departure
offset is 950.3591 to 950.3744 us, spread 15.2 ns, as at 3c85daf, and the header
cases flag their lines as before (0800 for log2 N of 10 and 16, 0801 for a window of
3,000 above N of 2,048 and for 6,601). The four-state bench builds under Icarus with
no new message but was not run. The other top-level cases, the whole design's
synthesis, place and route and the upset campaign were not run with this change.
