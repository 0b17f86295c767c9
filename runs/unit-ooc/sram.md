# SRAM domain out of context

## Descriptor landing, stager entry flags and reader flags on the integrated tree

The integrated tree (323342b) brought two mends into the domain after the section
below: the corner turn gates the control side of the host and interval crossings
with a synchronizer of `sram_down` and the arbiter toggles `host_writes_issued` on
each host write, and the interval descriptor carries the whole log2 N byte, which
the stager clamps at 15 for its length limit. On that tree
`BUILD=... bash tb/sram/synth.sh 2 1 2 3 4` gave 160.6 / 152.4 / 153.2 / 146.3 MHz
on seeds 1 to 4, with every other clock met, below the figures before the reset,
carry, header and scrubber mends on seeds 3 and 4. Every run below is that command,
four seeds side by side, with yosys 0.69+post and nextpnr-ecp5 0.11.1, on a
machine shared with other runs. We followed the worst path of each seed back to its
source lines in the routed netlists.

```
seed 4  interval_crossing.acknowledge -> writer decision -> channel enables  264 failing  -1.833 ns  82% routing
        acknowledge (2.573 ns, 48 tiles) rtl/common/handshake.sv:74
seed 2  stager descriptor.log2n -> subtract, shift -> replica_none            43 failing  -1.563 ns  79% routing
seed 3  stager state -> descriptor's entry loads (2.552 ns, 48 tiles)          37 failing  -1.528 ns  82% routing
seed 1  reader unpacking flags -> pass end -> next pass's live flag -> flags   94 failing  -1.226 ns  78% routing
```

The interval crossing's valid is a compare of its two toggles, and the writer
used it in its decision and in the binding of every lane's provisional frame, so
the acknowledge flip-flop fanned out across the writer. With the whole log2 N byte the stager formed the replica's word count
(`14'd1 << (log2n - 1)`) and its zero flag at the replica entry through an 8-bit
subtract and shift. The descriptor's entry loads waited on the compare of the
entries seen, and the readers' pass end ANDed five flags and then looked up the
next pass's live flag, with the pop, the buffer's move and the last-sample compare
behind it.

The fixes, one commit each:

* The interval descriptor and its valid pass a register of the SRAM domain beside
  the writer (8fea4c5). The writer takes each descriptor a cycle later, every field
  at once. The control side sees the acknowledge two control cycles after it
  toggles, so the writer always holds the descriptor before the control side can
  count it taken or offer the next, which `tb_corner_turn` checks on each of its 31
  descriptors. The registers have no reset, so a descriptor taken in the cycle
  before an SRAM reset still reaches the writer's next half, which outlives the
  reset, as it did before. No other behaviour of the writer depends on the cycle in
  which a descriptor arrives, since the crossing's own latency already varies by a
  cycle with the phase of the two clocks.
* The stager forms the replica's word count and its zero flag from the start
  descriptor, beside the length limit, and its entry register carries a flag for
  the replica entry and one for the weight entry (494dbe9). Only two entries are
  read and the state leaves INDEX with the second, so the flags mark exactly the
  cycles that the compare did, and nothing moves by a cycle.
* The readers keep an active unpacking at its last sample (`closing`), a live one
  at the last sample of a word (`word_ending`), the count's compare with W - 2
  (`at_penultimate`, formed against W - 3 before the step) and each lane's live
  flags of its pass and the next as registers formed from their next values
  (453ac47). The pass end and the pop are then one gate of registers.
  `tb_corner_turn` checks in every cycle that each flag equals what it replaced.
* The readers' word buffers store the parities of the fifteen parts of a word that
  the eight sample places are made of, and the residual keeps those of its parts,
  so a sample's parity is a stored bit or the XOR of two (ad9c417).
  `tb_corner_turn` checks in every cycle that each sample's parity is its own.
* With the descriptor landing a cycle late, the writer is told of it a cycle ahead
  and folds it, the stale timer's next step and the considered flag into one
  decision gate (`clear`, 6482af6), which stands for exactly those three.
  `tb_corner_path` tells the writer of each descriptor a cycle ahead, as the
  crossing does, and checks that a side is never clear in a descriptor's cycle (7
  considered words met a descriptor in its run).

The only added cycle is the descriptor's, which the specification's "Corner turn
pipeline" lists. Because `tb_corner_path` now sends its descriptors a cycle later,
it measures 19 to 29 SRAM cycles from a last sample's FIFO write to its word's
request, against 19 to 28 on 323342b.

| Tree | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 / FF |
| --- | --- | --- | --- | --- | --- |
| 5d6cb6c, before the reset, carry, header and scrubber mends | 158.7 | 143.1 | 155.6 | 152.8 | 7,974 / 8,421 |
| 2d08077, the last round on its own tree | 162.6 | 162.9 | 157.8 | 158.0 | 7,968 / 8,566 |
| 323342b, integrated | 160.6 | 152.4 | 153.2 | 146.3 | 7,957 / 8,589 |
| descriptor landing, stager span and entry flags (the RTL of 494dbe9) | 153.2 | 168.0 | 166.8 | 157.9 | 7,912 / 8,623 |
| the same with the readers' pass-end and live flags alone, not kept | 156.7 | 151.6 | 153.9 | 161.2 | 7,953 / 8,629 |
| with the pop and the last-sample compare as well (453ac47 before its live set was written as one assignment) | 163.1 | 174.3 | 164.0 | 169.8 | 7,897 / 8,633 |
| 6482af6, with the stored part parities and the decision gate | 164.0 | 171.6 | 166.6 | 162.3 | 7,882 / 8,669 |

The figures are SRAM clock MHz against 200. The 6482af6 row ran on a working tree
whose `rtl/` and harness were byte for byte those of 6482af6, and again on 6482af6
itself, from `git archive`, with the same figures on every clock and seed. The
first two of our
rows differ by one change to the readers and moved by -16.4 and -12.9 MHz on seeds
2 and 3, and the last two by two more changes and -7.5 MHz on seed 4, within the
spread that placement alone gives this unit. The 6482af6 run has 387 CCU2C, 422
TRELLIS_DPR16X4 (8 more for the stored parities) and 26 DP16KD.

At 6482af6 every seed is above its figure before the mends and above the last
round's on its own tree, and every other clock meets its target on every seed:

| Clock (target, MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| SRAM (200) | 164.0 FAIL | 171.6 FAIL | 166.6 FAIL | 162.3 FAIL |
| processing (133.3) | 154.3 | 145.2 | 149.7 | 157.4 |
| capture 0 (160) | 221.5 | 200.3 | 200.4 | 213.4 |
| capture 1 (160) | 215.0 | 211.2 | 201.9 | 194.9 |
| control (73.3) | 216.3 | 214.6 | 231.2 | 176.6 |

The worst slack went from -1.226 / -1.563 / -1.528 / -1.833 ns on 323342b to
-1.098 / -0.828 / -1.002 / -1.161 ns, and the failing endpoints from 283 / 331 /
463 / 933 of 16,844 to 215 / 120 / 77 / 658 of 17,193. What limits each seed now:

```
seed 1: sides          sides          114  -1.098 ns  80%  packer FIFO read reset sync -> packer held (LSR), 2.686 ns over 51 tiles
seed 1: corner.writer  corner.writer   33  -1.013 ns  77%  chosen parts -> decision
seed 2: replica        replica         22  -0.828 ns  85%  staging write into the block RAMs' WEA, 3.433 ns over 76 tiles
seed 3: corner.reader  corner.reader   18  -1.002 ns  73%  skid register -> pass end -> next pass -> live flags
seed 4: sides          sides          185  -1.161 ns  82%  link slice valid -> packer take -> queue tail (CE), 2.297 ns over 37 tiles
```

Two seeds now end in the capture packers and links, which this change does not
touch. The writer's decision from its chosen parts, the replica store's staging
write and the readers' pass end are next, each with 73 to 85 % of its delay in
routes.

### Tests

On 6482af6, from `git archive`, `bash tb/sram/run.sh --mutants` ran on two copies
of the tree, each with half of the planted faults. Both passed every bench, and
all 50 planted faults were caught. `tools/run_checks.py --only sram lint` passed
on the worktree at 748b1a8, whose RTL differs from 6482af6 in one comment. The
top-level cases carry_side_cut, carry_empty_window, carry_held_reader,
header_absent_replica, header_log2n_16, capture_resets_sram, resets_sram,
reference_stops and smoke ran on 6482af6 in one build of a copy of
`tb/top/run.sh` with a scratch mode that names them. The run ended `138 passed, 0
failed`, every departure between 950.3538 and 950.3778 us, as before. The cases
scrub_registers and scrub, for the scrubber's registers, ran after it in a second
build of the same copy and ended `24 passed, 0 failed`.

Each new testbench check was seen to fail once on a scratch copy of the RTL: the
descriptor check on a writer that sees the descriptor eight cycles late, the
unpacking flag check on a `word_ending` formed from the old last sample, the live
flag check on a next-pass flag formed from the old pass, the parity check on a
place 5 that leaves out the residual, and the gate check (`tb_corner_path`) on a
gate that ignores the descriptor. The same gate check in `tb_corner_turn` passed on
that last copy, because no word of that bench meets a descriptor, so the check is
in `tb_corner_path` alone.

### What failed or was not run

The SRAM clock misses 200 MHz on every seed, so the script fails. Hold is not
reported by this flow. The whole design was not placed and routed, the other
top-level cases and modes (`short`, `long`, `full`, the four-state run) were not
run, and neither were the Murphi models, whose rules the change does not touch.

## Cones of the reset, carry, header and scrubber mends cut again

The mends of a5faaad had slowed the SRAM clock from 158.7 / 143.1 / 155.6 / 152.8 MHz
(5d6cb6c, the section below) to 156.2 / 140.8 / 140.2 / 140.6 MHz on seeds 1 to 4. We
ran `BUILD=... bash tb/sram/synth.sh 2 1 2 3 4` on a5faaad again and got the same
figures, then followed the worst endpoints of each group back to their registers in
the routed netlists and SDF files that the script writes. Every run below is that
command, four seeds side by side, with yosys 0.69+post and nextpnr-ecp5 0.11.1, on a
machine shared with other runs (load up to 52).

The writer's worst path on seeds 3 and 4 began at a count bit of the intake word,
ran through the compare of a last word's place with the latest descriptor (four LUT
levels) and then through the channel update into an overflow mark (four more). The
group that the endpoint report names `corner.weight_hold_sync` is the stager's own
state register, whose cell yosys named after a net of the synchronizer. Its path
ran from the state through the want, the offer load and the priority chain of the
stream address, eight levels. The reader's interval register reached the report's
capture flags through eight channel compares and their OR, and the cut flags and
the captured answer through the same compares. The readers' pop waited on the word
buffer's count compare and the slot compare, and the pass end fanned out from there.

```
seed 3  writer look[71] -> overflow       7.133 ns, 1.84 ns logic, 5.30 ns routing
seed 2  stager state -> stream_address    7.103 ns, 1.79 ns logic, 5.31 ns routing
seed 4  reader interval -> overflow_any   6.242 ns, seven LUTs and a mux
seed 4  unpack_dead -> move -> buffer     6.855 ns, 82 failing endpoints in the group
```

The fixes are below. Each cycle they add is listed in the specification's "Corner turn
pipeline".

* The writer forms the place compare of a last word a cycle ahead, with the other
  chosen parts, and registers the word's kind beside the decision (dropped,
  expiring, opening, provisional, continuing, closing), so the channel update sees
  one flag for each kind. The place of a frame that its descriptor binds after its
  last word is flagged a cycle later than before, two cycles after the descriptor.
  No word that writes is decided in the cycle of a descriptor or in the one after, so
  the earliest such decision is applied in the third cycle and the flag always lands
  on the frame it belongs to. The corner path testbench checks exactly that (no
  frame of the channel opens in the cycle of the flag) and that the case ran (16
  place checks, 8 flagged).
* The reader registers its cut flags and its captured answer per channel, both
  cleared at a start. A cut channel leaves the live set a cycle after the cut, and
  while it is in the set it holds the answer back, which is registered as late, so
  a channel cut before the answer never stays in the set. A cut that comes after
  the answer leaves the channel live, as before, because every word of the read is
  in the SRAM by then. The report's capture flags are registered per channel before
  their OR, so the report takes them two cycles late instead of one, long after
  they settled. The word buffer keeps a flag for a stored word, the unpacking a flag
  for an active live pass, and the last slot of a word and its place are registers.
* The stager registers its index and stream wants from its next state, so a load
  waits on them, the room and the last offer register alone. It sees the weight
  hold a cycle later. The hold rises with the stage request itself and reaches the
  stager in three SRAM cycles, before the request has crossed and long before the
  index entries return, and `tb_corner_turn` still finds no weight write while the
  hold is high. The next stream address comes from registers, and the state flags
  replace the state decode. The entry's weight count is clipped into a register
  beside the entry register, so the word count's adder follows no compare, and the
  entry checks set their flags a cycle after the entry, long before the descriptor
  goes back. The zero compares of the total and replica counts are registers set
  with the counts, and the returned words keep a flag for a stored word, so neither
  the next-state want nor the drain waits on a compare.

| Tree | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 / FF |
| --- | --- | --- | --- | --- | --- |
| 5d6cb6c, before the mends | 158.7 | 143.1 | 155.6 | 152.8 | 7,974 / 8,421 |
| a5faaad, with them (repeated) | 156.2 | 140.8 | 140.2 | 140.6 | 8,055 / 8,485 |
| writer place compare ahead, reader flags per channel, buffer and unpacking flags, stream address from registers, stager state flags | 162.7 | 159.4 | 152.2 | 149.0 | 8,037 / 8,535 |
| stager wants from the next state, entry checks and clip from the response word | 154.8 | 158.8 | 166.0 | 163.8 | 8,040 / 8,547 |
| entry checks from the entry register a cycle later, reader place register | 156.7 | 164.0 | 159.3 | 168.6 | 7,987 / 8,559 |
| word's kind per lane behind the decision, not kept | 149.5 | 155.7 | 161.9 | 158.5 | 7,966 / 8,591 |
| word's kind per side beside the decision | 156.5 | 145.4 | 173.3 | 160.4 | 7,976 / 8,563 |
| affd782, the same with the reader's two channel loops in one block | 154.3 | 173.4 | 160.4 | 160.5 | 7,978 / 8,563 |
| 2d08077, stager's zero compares and stored-word flag as registers | 162.6 | 162.9 | 157.8 | 158.0 | 7,968 / 8,566 |

The figures are SRAM clock MHz against 200. The rows between a5faaad and affd782
were working trees, and the last row ran on the tree of 2d08077 before it was
committed, and again on 2d08077 itself, from `git archive`, with the same figures on
every clock and seed. The kind per lane put the decision's whole cone in front of six
flags for each lane, and its worst path ran from the descriptor's wait count through
the decision into them (-1.690 ns on seed 1), so the kind went beside the decision
instead. The affd782 row and the one above it differ only in the order of the
source, and seeds 1 and 2 moved by -2.2 and +28.0 MHz between them, which is the
spread that placement alone gives this unit. Every run has 378 CCU2C, 414
TRELLIS_DPR16X4 and 26 DP16KD.

At affd782 seed 1 ended in the arbiter's grant (host queue head into the lane
grant, -1.480 ns), which this change does not touch, and in a register of the
stager's descriptor that the placer put 71 tiles from its load logic (-1.371 ns),
and seeds 3 and 4 in the stager's next-state want and its drain (-1.234 and -1.232
ns). The last step took the compares of those two.

At 2d08077 every seed is above its figure before the mends, and every other clock
meets its target on every seed:

| Clock (target, MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| SRAM (200) | 162.6 FAIL | 162.9 FAIL | 157.8 FAIL | 158.0 FAIL |
| processing (133.3) | 157.7 | 149.0 | 141.1 | 152.1 |
| capture 0 (160) | 210.3 | 196.2 | 192.7 | 208.9 |
| capture 1 (160) | 200.4 | 223.8 | 204.3 | 219.3 |
| control (73.3) | 277.2 | 247.3 | 233.8 | 250.2 |

The worst slack went from -1.404 / -2.103 / -2.133 / -2.111 ns at a5faaad to
-1.151 / -1.138 / -1.336 / -1.330 ns. More endpoints fail than before on seeds 1, 3
and 4 (673, 213, 599 and 635 of 16,810 on seeds 1 to 4, against 233 to 305 of
16,709), most of them shallow paths
across the unit: 229 to 271 from the writer's intake into the capture links, 104 to
139 inside the packers and links, and up to 115 from the writer's output register
into its offers. What limits each seed now:

```
seed 1: corner.writer   corner.writer   97  -1.151 ns  82%  decided_valid -> chosen[1] (2.145 ns, 37 tiles) -> outgoing_address
seed 2: corner.writer   corner.writer   35  -1.138 ns  78%  chosen_unknown -> word_writes -> decision -> go_error
seed 3: corner.writer   sides          235  -1.336 ns  86%  look_valid -> link slice enables (2.409 ns, 44 tiles)
seed 4: top             top             13  -1.330 ns  72%  weight_index == weight_last -> weight_index, 7 levels
seed 4: corner.reader   corner.reader   25  -1.241 ns  73%  head word -> sample selection -> push_word (1.647 ns, 22 tiles)
```

The writer's output register chooses between the two sides' decided words, which
sit near their own capture sides, and the intake's ready reaches the far end of
each side's link, so both cross the unit. The stager's weight index compares
itself with the set's last breakpoint behind the write, and the readers select a
sample from the head word after its parity. Except the weight index, these paths
have 73 to 86 % of their delay in routes.

### Tests

`bash tb/sram/run.sh` passed on each working tree above. On affd782 and again on
2d08077, `bash tb/sram/run.sh --mutants` passed with all 50 planted faults caught,
and `tools/run_checks.py --only sram lint` passed. Six planted faults follow rewritten
lines (`early_read`, `no_capture_count`, `no_late_place_check`, `cut_awaited`,
`deadline_on_weights`, `weight_hold_ignored`). The new check of the corner path
testbench was seen to fail once, on a scratch copy of the writer whose place flag
never clears:

```
ERROR 1211869000: channel 3 opened a frame as its last frame's place was flagged
```

The top-level cases carry_side_cut, carry_empty_window, carry_held_reader,
header_absent_replica, capture_resets_sram, resets_sram and smoke ran on affd782 and
again on 2d08077, each time in one build of `tb/top/run.sh` with a scratch mode that
names those seven cases. Both runs ended `90 passed, 0 failed`, every departure
between 950.3538 and 950.3778 us.

### What failed or was not run

The SRAM clock misses 200 MHz on every seed, so the script fails. Hold is not reported by this flow. The whole
design was not placed and routed, the other top-level cases and modes (`short`,
`long`, `full`, the four-state run) were not run, and neither were the Murphi models,
whose rules the change does not touch.

## Capture clocks timed again

The runs of the next section had both capture clocks at 160 MHz, but the merge that
brought them took the pre-pack script `tb/sram/clocks.py` of d8831d9, which sets the
SRAM, processing and control clocks only. `sram_domain` holds both capture sides'
FIFO write sides, packers and links on `capture_clock[0]` and `capture_clock[1]`, so
those clocks were timed against nextpnr's default, the placer and router gave their
paths no weight, and the script could neither fail on the capture side nor repeat
the figures below. It sets both at 160 MHz again. The harness had also lost a port (`replica_reading`, added to the corner turn
with the read windows of the scrub write-backs) and stopped at elaboration; it is
connected again.

The run is `BUILD=... bash tb/sram/synth.sh 2 1 2 3 4` on 5d6cb6c (RTL of 67830b3,
with the link check bits, the descriptor age and the read windows), four seeds side by
side on a machine that was also placing the whole design (load 8 to 10):

| Clock (target, MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| SRAM (200) | 158.7 FAIL | 143.1 FAIL | 155.6 FAIL | 152.8 FAIL |
| processing (133.3) | 156.1 | 154.9 | 152.9 | 160.3 |
| capture 0 (160) | 204.1 | 213.7 | 216.4 | 183.6 |
| capture 1 (160) | 198.2 | 187.4 | 214.8 | 222.7 |
| control (73.3) | 210.0 | 256.1 | 258.4 | 230.0 |

Synthesis: 7,974 LUT4, 8,421 TRELLIS_FF, 414 TRELLIS_DPR16X4, 26 DP16KD. Both capture
clocks meet their 160 MHz with 15 to 39 % in hand on every seed, so weighting them
did not move the SRAM clock's limit, which stays in the corner turn. The SRAM clock
misses 200 MHz on every seed, 286 to 668 of 16,409 endpoints failing:

```
seed 2: corner.writer            corner.writer    92  -1.990 ns  77%  rtl/sram/corner_write.sv:77
seed 2: corner.weight_hold_sync  corner.staging   71  -1.916 ns  73%  rtl/sram/step_counter.sv:17
seed 2: sides                    sides           239  -1.164 ns  84%  rtl/common/register_slice.sv:23
seed 4: corner.weight_hold_sync  corner.staging   42  -1.546 ns  71%
seed 3: corner.writer            corner.reader    50  -1.169 ns  78%
```

The writer's channel update is still the worst group on three seeds. New beside it
are the weight hold level from its synchronizer into the stager and the replica
store's staging writes (the read windows of the scrub write-backs), 40 to 71 failing
endpoints, and the packers' emit register across 32 tiles. Seed 1's 158.7 MHz is the
best figure. Hold is not reported by this flow.

### With the mends of the reset, carry, header and scrubber faults, 099d779

The same run on 099d779 (the RTL of 3eefdbb: the SRAM pin registers that finish an
issued write across a reset, the lane readers' debt and the cut channels, the
stager's absent-entry checks and the scrubber's outputs), four seeds side by side
beside the top-level long and full runs:

| Clock (target, MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| SRAM (200) | 156.2 FAIL | 140.8 FAIL | 140.2 FAIL | 140.6 FAIL |
| processing (133.3) | 171.5 | 162.0 | 160.7 | 149.5 |
| capture 0 (160) | 202.4 | 206.1 | 212.0 | 212.2 |
| capture 1 (160) | 214.6 | 203.1 | 209.1 | 222.9 |
| control (73.3) | 263.3 | 255.4 | 254.5 | 239.5 |

Synthesis: 8,055 LUT4 and 8,485 TRELLIS_FF (81 and 64 more). Fewer SRAM-clock
endpoints fail (233 to 305 of 16,709), but the worst path is longer on three seeds:

```
seed 2: corner.weight_hold_sync  corner.staging   94  -2.103 ns  73%  (stager offer want_data carry chain)
seed 3: corner.writer            corner.writer    40  -2.133 ns  74%  rtl/sram/corner_write.sv:194
seed 4: corner.writer            corner.writer    44  -2.111 ns  72%  rtl/sram/corner_write.sv:194
```

The writer's intake word (`look`) now also feeds the cut and stale-frame closing
of the channel state into its overflow marks, and the weight hold level reaches the
stager's offer compare through a carry chain. No endpoint of `sram_phy` fails.

## Merged RTL with the capture packers

From 3d8757b the capture FIFOs and side packers sit beside the pins, and the corner
turn no longer has a capture clock. `tb/sram/synth.sh` therefore places and routes
`sram_domain` (`tb/sram/sram_domain.sv`), which joins both capture sides' packers and
links (`tb/sram/capture_sides.sv`) to the corner turn, so that the domain is the one
of the full design with its capture clocks at 160 MHz. The script now also writes the
routed netlist, its SDF and the detailed report, and runs `tools/endpoint_report.py`
on each seed. Every run below is `bash tb/sram/synth.sh 2 1 2` (replica latency 2,
seeds 1 and 2 side by side) with yosys 0.69+post and nextpnr-ecp5 0.11.1 and the
script's own settings (heap placer, router1), on a machine that was also routing the
whole design. A run takes 3 to 5 minutes. Hold is not reported by this flow.

| Tree | SRAM (200), seeds 1 / 2 | processing (133.3) | capture 0 / 1 (160) | control (73.3) | LUT4 / FF |
| --- | --- | --- | --- | --- | --- |
| 3d8757b | 129.2 / 124.7 | 123.5 / 115.4 | 185.2 to 206.3 | 273.4 / 286.7 | 8,035 / 7,907 |
| writer decision on registered channel state, replica store rows into fabric registers | 120.9 / 117.6 | 164.8 / 154.3 | 180.7 to 202.2 | 201.2 / 236.0 | 7,960 / 8,231 |
| whole lane-dependent decision registered, arbiter flag lookup, readers' start copy, stager room register | 126.7 / 127.3 | 145.8 / 160.1 | 204.2 to 216.5 | 291.0 / 224.1 | 7,689 / 8,250 |
| replica store blocks with their output registers, reader output skid | 128.8 / 129.7 | 147.8 / 147.8 | 181.1 to 216.4 | 207.0 / 222.9 | 7,756 / 8,014 |
| writer decision applied a cycle later, single-error tables in `secded_pkg` (e7bda6d) | 142.3 / 155.2 | 159.7 / 159.0 | 213.7 to 222.3 | 293.8 / 312.1 | 7,727 / 8,028 |
| writer decision parts from the intake register only, counts without a carry in their enables, replica store port A enables and hit compare a cycle ahead | 148.5 / 157.0 | 165.8 / 157.7 | 183.9 to 213.8 | 283.1 / 311.6 | 7,757 / 8,039 |
| SRAM upset events a cycle after the response, stager deadline compare registered, writer apply flag per lane | 138.8 / 155.9 | 163.9 / 167.2 | 199.8 to 213.9 | 223.3 / 238.8 | 7,805 / 8,047 |
| readers' unpacking with copies of the pass flags | 157.8 / 149.1 | 145.4 / 160.5 | 194.6 to 209.1 | 349.4 / 213.2 | 7,785 / 8,051 |
| stager's streaming and index states as flags of their own | 151.1 / 162.0 | 160.1 / 158.3 | 196.3 to 220.4 | 229.0 / 346.9 | 7,775 / 8,053 |

The LUT and flip-flop counts include the two packers and links (about 2,800 LUT4 and
2,800 flip-flops) and are not comparable with the corner turn alone below. Every run
has 363 to 368 CCU2C, 408 TRELLIS_DPR16X4 and 26 DP16KD.

At 3d8757b the endpoint report put 1,187 and 1,226 of 15,494 SRAM-clock endpoints
below 200 MHz, 500 of them inside the writer, and the processing clock failed in the
replica store:

```
corner.writer  corner.writer  500  -2.743 ns  68%  ... rtl/sram/corner_write.sv:238  (seed 1)
replica        replica         66  -2.586 ns  53%  corner.replicas.memory_low.0.9_DOA8 (1.915 ns, 31 tiles)
replica        top             23  -1.162 ns  41%  corner.replicas.memory_low.0.2_DOB9 (1.664 ns, 20 tiles)  (processing)
```

The writer decided a word in one cycle from the intake register through the lane
selection of the channel state, the rule O2 guard and the descriptor compare, and
the decision then ran through the channel update (decision, binding, stale drop,
side reset) into some 500 enables and data inputs, 7 to 9 LUT levels. The replica
store's 36-bit array is four rows of 2K x 9, and Yosys selected the row after the
blocks' unregistered outputs (4.1 to 4.3 ns) in front of the fabric register on both
ports. Behind those came the arbiter's flags (an OR over 72 syndrome compares), the
stager's room compare behind its in-flight adder, the stage start into both readers
across 41 tiles, and the readers' unpacking, which waited on the prefetch FIFO's
ready.

The fixes, in the order of the table: the writer registers a cycle ahead every part
of its decision that depends on the word and its channel's state, and applies the
decision to the channel's state a cycle after making it, while the word is still in
its intake register. A side then waits a cycle after each applied decision and after
each event that can change the state behind those registers, and decides nothing in
a cycle with a descriptor or a stale frame, so it takes a word in three cycles
(50 M words/s against 24 M words/s). The replica store writes out its 18 DP16KD with
REGMODE OUTREG on both ports and selects the row after them, with one more scrub
cycle for the selection and one more register for the coded staging word. The
arbiter and every `secded_pkg` decode look the flags up in a table of the
single-error syndromes (`SECDED_72_64_SINGLE` and the like, written by
`tools/gen_secded.py`). The stager compares its words in flight a cycle early
against a limit one lower, the readers take a start register of their own
(`split_register`), and each reader's output register has a skid register behind it.
The added cycles are in the specification's "Corner turn pipeline".

The later rows took the next worst groups of each run. The writer's decision parts
came from the link's last slice as well as the intake register, which put a route of
1.4 ns across the link region in front of the compares, so they are now formed from
the intake register alone, one cycle after it loads. That adds one cycle to the
capture path (18 cycles at the shortest, which the corner path testbench now checks)
and leaves the rate at one word of a side in three cycles. The stager's and readers'
word counts added their two events through two carry chains behind the enables, and
now choose between the count and its two neighbours (`up_down` in `dbf_pkg`). The
replica store's write enables of its 16 row blocks and its stale compare now come
from registers formed a cycle ahead. The stager's state register drove both the
issue path and the index logic, 94 of the failing endpoints of seed 2 in the run
before the last, and it now has flags of its own for the stream and index states.

In the last run (e4b6600) 547 and 194 of 15,792 SRAM-clock endpoints fail:

```
corner.writer            corner.writer   87  -1.620 ns  74%  ... rtl/sram/corner_write.sv  (seed 1)
corner.reader            corner.reader  149  -1.347 ns  80%  corner.reader.reader[0].move ... (1.129 ns, 9 tiles)
sides                    sides           70  -1.295 ns  82%  sides.sides[0].packer.fifos[0].fifo.read_reset (2.595 ns, 53 tiles)
corner.weight_hold_sync  corner.staging  26  -1.173 ns  71%  corner.staging.descriptor ...  (seed 2)
corner.writer            corner.writer   53  -1.095 ns  74%  corner.writer.sides[1].look[72] (1.356 ns, 11 tiles)
```

What limits the SRAM clock now:

* The writer's channel update. A decision, a descriptor binding, the stale drop and
  a side reset act on each channel's state through one chain of variables in one
  loop, five or six LUT levels from the registered decision to some 60 enables. The
  fix is to give each register its next value from registered event flags in
  parallel, which rewrites the binding and flag logic of `corner_write`. That logic
  is being changed for the frame binding, so the rewrite is left to that change.
* Reset recovery. The asynchronous resets of the packers' FIFO read sides and of the
  held word of each handshake crossing leave an OR of a synchronizer and a reset and
  reach 50 to 150 flip-flops over routes of 2.5 ns (seed 1: 174 failing LSR pins).
  A registered flush would move the release by a cycle in `async_fifo` and
  `handshake`, which every unit uses, and a held word without reset would read as
  unknown after a reset in the four-state run, so neither was tried.
* The readers' buffer pop into their pointers and head register, and the stager's
  descriptor loads, each 4 to 6 levels with 70 to 80 % of the delay in routes on a
  die that the unit fills to 13 %.

The seed-to-seed spread stays at 8 to 17 MHz. Every other clock meets its target on
both seeds in every run of this section.

### Tests

On the tree of the last run, `bash tb/sram/run.sh --mutants` passes every testbench
(the listed miss of the corner path testbench, `missed_frame`, gives 6 errors as at
3d8757b) and catches 38 of its 39 planted faults. The one left,
`provisional_latest`, no longer matched its line after the writer's decision parts
moved, so its row now follows the line, and the corner path testbench built with the
fault by hand fails (24,722 errors). Four rows follow rewritten lines in all:
`store_stage_race`, `no_double_report`, `no_wait_expiry` and `provisional_latest`.
The replica store testbench runs a third time with
the DP16KD model and `SYNTHESIS` defined, staging and reading back every bin and
sweeping the clean store with the scrubber. The corner path testbench now requires
the shortest capture path of 18 cycles and measures 18 to 28, and the corner turn
testbench drops 3,497 capture words in its half swap case against 3,487 before.

`make model` passes (sram_port 2,018,633 states in 16 s, sram_pipe 1,288,907 states in
114 s) and `make model-faults` catches all nine planted rule faults. The models were
not changed, because no requester's offers or grants changed: the writer's wait and
the stager's room sit in front of their offer stages. `tools/run_checks.py --only
lint docs generated model beam lane` passes, which covers the new `secded_pkg`
tables in the beam and lane units.

`JOBS=3 TOP_LIMIT=3600 bash tb/top/run.sh resets` on the RTL of e4b6600 ends `47 passed, 0
failed` (the `resets` and `capture_resets` cases, 951 s and 705 s at 5.8 and 5.7
us/s, beside other people's simulations). The departure offsets stay between 950.35
and 950.37 us, and the capture FIFO high-water marks are 24 and 2 of 64 samples:

```
departure offset 950.3518 to 950.3716 us, spread 19.9 ns
SRAM peak over 10 us: 64.3 % data halves, 93.7 % all
capture FIFO high-water 24 of 64 samples (side 1 lane 0 at 3890.954 us)
```

### What failed or was not run

The SRAM clock misses 200 MHz on both seeds (151.1 / 162.0 MHz at e4b6600), so
`tb/sram/synth.sh` still fails, and no third seed was run. The remaining causes are
listed above. Hold is not reported by this flow, and the whole design was not placed
and routed, so the replica store's checked word on its way into the lanes (port B at
`REPLICA_LATENCY` 2), which ends at a port here, was not timed.

The writer applies a decision a cycle after making it, and a descriptor that binds a
provisional frame in that cycle reads the channel's dropped-word overflow mark from
before the decision. A word dropped with an overflow mark on a channel whose
provisional frame has already ended therefore no longer sets that frame's count flag
when the next descriptor binds it in the very next cycle. No testbench makes that
case, which needs a stray word between two frames of one lane.

`tools/bram_inventory.py` now finds the replica store's 18 written-out blocks, but
the block RAM table of the specification was not generated again, because that needs
the whole design synthesized. Its replica store row was edited by hand for the read
ports (OUTREG on both), and its block count is unchanged. The four-state run, the
netlist smoke test and the other top-level modes (`short`, `full`) were not run.

## Field check of the capture link words, abe7e59

The writer now passes on the check bits that the side packers give each word and
checks a parity bit over the word's other fields, registered as the word enters its
intake register (see "Link word checks" in the Beamformer specification). The script
had gone stale since the capture FIFOs moved to the capture sides: its sources lacked
`rtl/capture/capture_pkg.sv`, which the writer imports, and `tb/sram/clocks.py` asked
for the two capture clocks, which no longer reach the unit, so nextpnr stopped in the
pre-pack script. With both fixed we ran `bash tb/sram/synth.sh 2 1` on the tree before
the change (3d8757b, from `git archive`, with the fixed script) and after it.

| Tree | SRAM (200), seed 1 | processing (133.3) | control (73.3) | LUT4 | FF |
| --- | --- | --- | --- | --- | --- |
| 3d8757b | 126.8 | 139.0 | 259.0 | 4,772 | 4,549 |
| abe7e59, field check | 117.7 | 128.9 | 268.6 | 4,665 | 4,567 |

Both runs end in the writer's decision, from a channel's state through the half and
flag logic into the same state of a channel, 11 LUT levels with 2.37 ns of logic in
both. The routing grew from 5.51 to 6.12 ns, and the field check is not on the path:

```
ERROR: Max frequency for clock       'sram_clock': 126.84 MHz (FAIL at 200.00 MHz)   (3d8757b)
Info: 2.37 ns logic, 5.51 ns routing  writer.sides[0].look -> ... -> writer.sides[0].target_half
ERROR: Max frequency for clock       'sram_clock': 117.73 MHz (FAIL at 200.00 MHz)   (abe7e59)
Info: 2.37 ns logic, 6.12 ns routing  writer.sides[0].number -> ... -> writer.sides[1].number
```

The processing clock, which the change does not touch, lost 10 MHz as well, within
the seed-to-seed spread recorded below. Only seed 1 was run. The SRAM domain misses
200 MHz out of context before and after the change, and the writer's decision is the
next path to cut.

## Registered grant

The corner turn was placed and routed alone with `bash tb/sram/synth.sh 2 1 2`
(replica latency 2, seeds 1 and 2 side by side, every clock at 4/3 of its rate) with
yosys 0.69 and nextpnr-ecp5 0.11, on a machine shared with other runs. The SRAM clock
gained 15 to 20 MHz against the release but misses 200 MHz on both seeds, so the
script still fails. Every other clock passes on both seeds.

| Tree | SRAM (200), seeds 1 / 2 | processing (133.3) | capture 0 / 1 (160) | control (73.3) |
| --- | --- | --- | --- | --- |
| 461990f (release) | 125.7 / 123.0 | 142.8 / 155.8 | 167.0 to 201.2 | 221.1 / 219.9 |
| 8c3db94, registered grant and offers | 140.0 / 145.2 | 145.8 / 147.2 | 194.1 to 195.8 | 258.3 / 263.6 |
| 1a402e2, lanes apart, third offer slot, reader head word, replica store output register, stage start | 145.0 / 142.2 | 140.7 / 146.6 | 175.2 to 195.7 | 240.4 / 276.6 |
| a5bdf42, read report flags registered | 136.2 / 147.2 | 142.6 / 160.9 | 182.5 to 195.5 | 244.3 / 299.5 |
| 723654e, readers' captured answer registered | 140.2 / 133.2 | 154.5 / 174.1 | 175.9 to 199.8 | 220.5 / 250.9 |
| 3d8757b, capture FIFOs in the sides (script mended, see `runs/top-sim/missed_frame.md`) | 126.8 / 123.2 | 139.0 / 138.4 | none in the unit | 259.0 / 278.9 |
| 40e3220, descriptor age per side | 128.5 / 128.4 | 130.7 / 134.4 | none in the unit | 257.3 / 258.0 |

Yosys counts 5,256 LUT4, 6,081 TRELLIS_FF, 383 CCU2C, 113 TRELLIS_DPR16X4 and 36
DP16KD at 723654e (5,276 LUT4 and 5,156 FF at 229271c). The seed-to-seed spread of
6 to 14 MHz is as large as any single step after the first.

## Cause and fix

At the release the worst paths were the stager's wrap check, an add and a compare
in one cycle, and the grants, which reached the requesters in the cycle they were
given. The grant is now a register decided a cycle ahead from registers, every
requester offers from registers (`offer_stage`), H1 has no address, and every
count that ends a stream runs down with a registered flag for its last step
(`step_counter`). Each later run moved the worst path somewhere else:

```
8c3db94 seed 2   arbiter.syndrome -> repair decode (syndrome - 1 in a carry chain) -> corrected flag
                 2.17 ns logic, 4.72 ns routing
1a402e2 seed 1   reader.start_half ... -> parity flags of the read report -> report_held
                 1.65 ns logic, 5.24 ns routing
723654e seed 1   writer.placing -> advance -> capture[3].fifo_ready -> fetch, 5.21 ns routing
723654e seed 2   stage_start -> reader[0].last_sample, move -> head word enable, 6.02 ns routing
```

The ECC decodes of the arbiter and the replica store now compare the syndrome with
every column and check bit instead of subtracting one from it, the replica store's
scrubber reads through the block RAM output register (a block RAM read takes
4.26 ns from clock to data in nextpnr's model, which leaves no route at 200 MHz),
and the read report's flags, the readers' captured answer and the stage start are
registered. Diagnostic runs with `corner_write` moved to the control clock in a
scratch copy, so that its own paths leave the SRAM clock, reached 148.8 / 140.3,
148.7 / 146.8 and 144.1 MHz on the trees between 5cbb980 and a5bdf42. Those runs
showed the paths that remain outside the packer: enables that fan out from one
flip-flop across 20 to 40 columns (the stage start into the readers and the
stager's descriptor, the readers' load into their offers), each with three to five
levels and 1.3 to 2.5 ns routes.

What limits the SRAM clock now is the packer of `corner_write`, whose round robin
and placing stage feed the capture FIFOs' read side across the die (seed 1 of the
last three runs), and the spread of the unit on a die it does not fill. The packer
is being replaced by a writer that chooses between the two sides' word queues, and
the SRAM domain was not changed there. The stage start and the readers' enables
would need a copy of each enable register per group of loads, which the flow cannot
hold together without placement constraints.

## Tests

`bash tb/sram/run.sh --mutants` passes on a5bdf42 (lint, read_slang, eight
testbenches, and all 34 planted faults of `tb/sram/mutants.txt` caught, three of them
new for the grant: a decision that looks at offer 0 of a requester granted in the
cycle, a one-cycle hold and a write-back granted in the cycle after a host write).
Ten rows follow rewritten lines. `bash tb/sram/run.sh` passes on 723654e. The
corner turn testbench keeps capture and the lanes at 1,043 of any 1,500 cycles and
the readers' credit at no lower than -65 (four words).

## What failed or was not run

The SRAM clock misses 200 MHz on both seeds, so `tb/sram/synth.sh` fails, and no third
seed was run. Hold was not reported. The whole design was not placed and routed.

## Earlier: the pipeline changes of 229271c

The corner turn was placed and routed alone with `bash tb/sram/synth.sh 2 1 2`
(replica latency 2, seeds 1 and 2 side by side, every clock at 4/3 of its rate) on
the tree before the changes (96678c3) and after them (229271c). Yosys 0.69+post and nextpnr-ecp5 0.11.1 were used with the
script's own settings, the heap placer and router1. The processing clock now
passes on both seeds. The SRAM clock gained 14 to 15 MHz but still misses its
200 MHz target by about a third and stays below the 150 MHz of the clock itself, so
the script still exits with a failure.

## Results

| Clock (target, MHz) | 0275e3e, seeds 1 / 2 | 96678c3 | 229271c |
| --- | --- | --- | --- |
| SRAM (200) | 132.1 / 112.3 | 114.2 / 114.7 | 129.5 / 128.8 |
| processing (133.3) | 95.8 / 106.6 | 91.4 / 94.7 | 150.9 / 147.6 |
| capture 0 (160) | 204.4 / 198.7 | 195.8 / 191.4 | 179.2 / 188.5 |
| capture 1 (160) | 208.8 / 216.7 | 200.2 / 202.7 | 198.9 / 186.8 |
| control (73.3) | 256.6 / 229.8 | 222.8 / 251.3 | 238.8 / 237.1 |

The 0275e3e figures are those of the record of every unit at that commit. Hold was
met in every run. Yosys counts 5,153 LUT4, 4,982 TRELLIS_FF, 365 CCU2C, 95
TRELLIS_DPR16X4 and 36 DP16KD at 96678c3, and 5,276 LUT4, 5,156 TRELLIS_FF, 360
CCU2C, 95 TRELLIS_DPR16X4 and 36 DP16KD at 229271c. The block RAM count is
unchanged.

The steps were measured with the same command on the working tree as they were
made. The seed-to-seed spread of about 5 MHz is as large as most single steps.

| Tree | SRAM, seeds 1 / 2 | processing |
| --- | --- | --- |
| 96678c3 | 114.2 / 114.7 | 91.4 / 94.7 |
| prefetch output register, packer emit without enable, placing decisions moved ahead | 126.5 / 133.0 | 155.1 / 162.6 |
| with per-channel start and discard, scrubber move and stager entry addresses | 127.7 / 123.0 | 151.6 / 157.1 |
| with the one-hot round robin | 127.4 / 128.6 | 151.7 / 160.0 |
| with the registered half guard and one grant per source (83afc46) | 133.4 / 133.1 | 143.6 / 151.9 |
| with the writer's boundary register and the host entry compares (03bba94) | 133.8 / 128.6 | 157.5 / 152.1 |
| with the stager's wrap check split over two cycles, not kept | 127.9 / 118.3 | 165.8 / 143.5 |
| 03bba94 with the discard flag selected as a kept flag (229271c) | 129.5 / 128.8 | 150.9 / 147.6 |

## Processing clock

The prefetch FIFO of each lane reader read its DP16KD without a register behind it,
and the word went straight into the lane-side framing count:

```
ERROR: Max frequency for clock 'processing_clock': 91.37 MHz (FAIL at 133.32 MHz)
Info:   clk-to-q  4.26  4.26 Source reader.reader[0].prefetch.memory.0.3.DOB0
Info: 5.83 ns logic, 5.11 ns routing
```

`async_fifo` has a new parameter, `OUTPUT_REGISTER`, that moves the block RAM's word
into a fabric register before the parity check and the reader see it, and the
prefetch FIFOs use it. The framing count now starts from that register. Yosys maps
no DP16KD output register (its `brams_16kd.txt` knows only NOREG), so the register
sits in the fabric. The worst processing path is now the bare move from the block
RAM into that register:

```
Info: Max frequency for clock 'processing_clock': 157.53 MHz (PASS at 133.32 MHz)
Info:   clk-to-q  4.26  4.26 Source reader.reader[1].prefetch.memory.0.3.DOB2
Info: 4.26 ns logic, 2.09 ns routing
```

That run was on 03bba94. On 229271c the processing clock reaches 150.9 and 147.6
MHz.

## SRAM clock

At 96678c3 the SRAM clock ended in the arbiter on seed 1, from its flags through
the priority list into the command register, and in the packer's placing stage on
seed 2, where the first-sample and flush decisions came before the word and count
logic and the emit enable of 80 registers:

```
ERROR: Max frequency for clock       'sram_clock': 114.21 MHz (FAIL at 200.00 MHz)
Info: 1.49 ns logic, 7.27 ns routing (seed 1, arbiter into command_data)
Info: 1.48 ns logic, 7.25 ns routing (seed 2, placing stage into emit_address)
```

We changed these, each time at the worst path of the last run:

* The packer decides start, discard and emit per channel before the one-hot
  selection, so the placing stage starts from registers, and the outgoing word
  registers load every cycle.
* The round robin leaves out the chosen and the placing channel whether or not
  they advance, and picks a one-hot grant, so neither the grant nor the queue is in
  the choice.
* The half guard (O2) is a register loaded from the next values of the read state
  and the descriptor, which took the readers' busy flag off a route across the die.
* The arbiter works out each grant from the requests above it instead of decoding
  an encoded choice, compares both host queue entries for the read holds, and the
  scrubber moves on in the cycle after a write-back.
* The stager adds up its index entry addresses at the start.
* The packer's oldest queued word waits in a register at the writer's boundary, so
  the command multiplexer sees no LUT RAM of the packer.

The cycles that this adds are listed in the specification's "Corner turn pipeline".
On 03bba94 the worst paths were spread over the unit, each with 6 to 8 levels and
most of its delay in routes between the units. On 229271c both seeds end in the
stager's wrap check, where the descriptor's window and the replica length are added
and compared with the transform size in one cycle:

```
ERROR: Max frequency for clock       'sram_clock': 133.82 MHz (FAIL at 200.00 MHz)
Info: 2.24 ns logic, 5.24 ns routing (03bba94 seed 1, stager entry into the wrap flag)
ERROR: Max frequency for clock       'sram_clock': 128.55 MHz (FAIL at 200.00 MHz)
Info: 1.65 ns logic, 6.12 ns routing (03bba94 seed 2, arbiter host flags through the capture grant into the queue pointer)
Info: 3.21 ns logic, 4.51 ns routing (229271c seed 1, staging.descriptor into staging.descriptor, 7.72 ns)
Info: 3.21 ns logic, 4.55 ns routing (229271c seed 2, the same path, 7.76 ns)
```

What limits the SRAM clock is that every grant still reaches its requester in the
same cycle. The capture grant runs from the arbiter's flags across 30 columns into
the packer's queue, and the lane and staging grants into the read registers. A
registered grant would need every requester to offer its next request as well,
because capture and the lanes must be able to take the bus in consecutive cycles,
and it would change the issue timing of the SRAM port models. The split wrap
check removed seed 1's path of 03bba94 but lost 6 and 10 MHz on the two seeds, so it
was not kept. It is still the next change to make, now that the path ends both
seeds of 229271c, but no run of it on 229271c was made.

## Tests

`bash tb/sram/run.sh` passes on 229271c (lint, read_slang and seven testbenches,
the FIFO testbench also with `OUTPUT_REGISTER`), and the arbiter testbench now
also checks that at most one grant is given in a cycle. All 31 planted faults of
`tb/sram/mutants.txt` were run the way `tb/sram/run.sh --mutants` runs them, on the
RTL of 03bba94 before the last change to the packer's discard flag, and every one
was caught. Four of the rows had to follow rewritten lines first (see the commit
that changes the file). `make -C formal/murphi model` passes unchanged (sram_port
1,326,665 states in 18 s, sram_pipe 867,856 states in 127 s), since the models'
rules are untouched.

`bash tb/top/four_state.sh` failed on 8a7005a. Its checks found no unknown
signal, but the packer's word case warned of an unknown index in two cycles
without a chosen channel, and the script counts the warning as an unexpected line.
229271c restores the old discard in such cycles, and the run then passed:

```
checked 221 signals at 3023192 samples, 0 unknown
FOURSTATE PASS
PASS four_state
```

`JOBS=2 bash tb/top/run.sh short` on 229271c ended `100 passed, 1 failed`, the
failure being the listed miss `clock_loss_left departure_offset` (164.7 ns as
before). Every line that the cases expect to match matches the model, and outside
that miss the departure offsets stay between 950.35 and 950.38 us. The weights
case, the only short case at W = 6,600, keeps the bus load of capture and the lanes
within 70 % over 10 us:

```
departure offset 950.3578 to 950.3778 us, spread 19.9 ns
SRAM peak over 10 us: 69.8 % data halves, 100.0 % all
```

The cases ran at 5.2 to 6.0 us/s and took 1,157 s. Three earlier attempts are
worth noting. The one on 03bba94 stopped in the Verilator build, because the
top-level upset log still read the arbiter's encoded choice, which 8a7005a takes
from the grants instead. The first on 8a7005a timed out in five of its six cases,
because the machine was shared with other simulations at a load of about 26 and
the cases ran at 3.5 us/s against the 1,800 s limit. The second on 8a7005a gave the
same 100 passes and the same listed miss.

## What failed or was not run

The SRAM clock misses 200 MHz on both seeds, so `tb/sram/synth.sh` fails. Only
latency 2 and seeds 1 and 2 were run. `bash tb/top/run.sh full`, and with it the
bus load at full size, was not run. The whole design was not placed and routed, so
the crossing of the writer's choice to the SRAM pins in the full layout was not
measured, and `tools/check_crossings.py` was not run on the new prefetch register.
The planted faults were not run again after 229271c.
