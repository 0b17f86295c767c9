# Passes that take no last sample

Up to 67830b3 a pass that ended without its last sample spoiled the lines of the
intervals after it. Two causes worked together.

The FIFO reader in front of each compression lane (`dbf_top`) owed a block for every
such pass and dropped samples until that many last samples had gone by. It cleared
the debt only at the next interval's pass 0, but the corner turn refills the prefetch
FIFOs from the stage request, about 57 us earlier. A stale debt therefore dropped the
next interval's first blocks, pass 0 sought the first sample of another channel, the
later passes starved and owed again, and the fault carried on from line to line. The
four passes of a W = 0 header fault were enough.

The read start in `corner_read` waited until every live channel had placed its last
sample. A side reset or a lost capture clock in mid-window closes that side's
channels, which never finish, so the read of the interval never started and both
sides' channels were lost. The writer also kept a channel open whose finished frame
was older than the descriptor at the start of a side reset, so that channel passed as
done and was read back from stale SRAM words without a flag.

## Fix

The debt and any open pass window now end at the stage request, when the FIFOs are
emptied too, so the seek for a first sample at pass 0 went (4f538bd). The writer
reports each channel that a side reset closed and that has opened no frame since.
Before its reads start, the reader takes a live channel that was cut after its
interval's descriptor out of the live set. Its passes read as zeros, and the read
report sets the count flag and the side's lost flag, which reach the trailer
(ef2864c). Once allowed, the reads run to their end whatever the writer does, so a
side reset in the next window no longer stops a read whose words are all in the SRAM.

## Runs

The carry cases of the top-level bench stop the right clock 100 us into a window of
3,000 samples at 4,096 points for 900 us (`carry_side_cut`), send W = 0 before
W = 2,500 and W = 3,000 (`carry_empty_window`), and hold both lane readers over two
passes and past the next stage request (`carry_held_reader`). With the design of
67830b3 the carry mode ended `25 passed, 11 failed`:

```
carry_side_cut line 0: flags 0000, trailer 0080, 3508 bytes differ
carry_side_cut line 1: flags 0004, trailer 0084, 3994 bytes differ
carry_empty_window line 1: trailer 0080, 4002 bytes differ
carry_held_reader line 2: trailer 0080, 3948 bytes differ
```

With the mend (ef2864c and the carry cases, `JOBS=1 TOP_LIMIT=3600 bash tb/top/run.sh carry`):

```
line 0 pulse 1000: 12028 bytes at 1338.530 us, offset 950.373 us, flags 0000, trailer 0084, 0 bytes differ
line 1 pulse 1001: 12028 bytes at 1838.505 us, offset 950.363 us, flags 0004, trailer 0004, 0 bytes differ
```

The mode ended `35 passed, 1 failed`. Every line of the three cases is bit-exact but
the W = 0 line of `carry_empty_window`, whose exponent byte is 06 where the model gives
00 (5 bytes with the CRC). That byte belongs to the header fault's own line and is
left alone here. The held readers took their holds as planned:

```
reader hold for reader_held_into_next_stage from 1088.136 us
line 1 pulse 1001: 4828 bytes at 1838.505 us, offset 950.363 us, flags 0000, trailer 0080, 0 bytes differ
reader hold for reader_held_into_next_stage released at 1778.136 us
line 2 pulse 1002: 6028 bytes at 2338.505 us, offset 950.378 us, flags 0000, trailer 0000, 0 bytes differ
```

The corner turn testbench (`tb/sram`) gained three side resets. On the RTL of 67830b3
the first never finishes its read, and every interval after it then fails (3,681
errors). With only the writer's closing of an older finished frame taken out
(`done_before_descriptor`), the second reads E-H from stale words:

```
ERROR 872700000: interval 7 did not finish: passes 0 0
ERROR 653700000: lane 1 channel 4 sample 0: 82517f first 1 last 0, expected 000000
```

| Check | 67830b3 | mended |
| --- | --- | --- |
| `carry_side_cut`, cut line and the three after | 4 lines wrong, 3,508 to 4,982 bytes each | 4 lines bit-exact, cut line trailer 0084 |
| `carry_empty_window`, the two valid lines | both wrong with the count flag | both bit-exact |
| `carry_held_reader`, line after the holds | wrong, 3,948 bytes, count flag | bit-exact |
| `tb/sram`, side 0 reset in mid-window | read never starts | A-D zero, count and left lost flags, next interval bit-exact |
| `tb/sram`, side 1 reset between descriptor and window | not reached (E-H from stale words without the writer's part of the mend) | E-H zero, count and right lost flags |
| `tb/sram`, side 1 reset during a held read of the interval before | not run | the held read comes back whole |
| `tb/sram` planted faults `cut_awaited`, `done_before_descriptor`, `read_stops`, `no_cut_lost_flag`, `no_overflow_flag` | | each caught |
| `tb/top/run.sh short` | | 154 passed, 0 failed (4f538bd and ef2864c) |
| `tb/top/run.sh clock_loss` | | 39 passed, 0 failed |

In the short run the lines that a capture side's reset cuts in `capture_resets_sides`
now leave with trailers 0082 and 0084, the count flag and the reset side's lost flag,
where the bench allows a flagged or missing line:

```
line 0 pulse 1000: 6028 bytes at 1338.530 us, offset 950.369 us, flags 0000, trailer 0082, 2706 bytes differ
line 1 pulse 1001: 6028 bytes at 1838.505 us, offset 950.354 us, flags 0000, trailer 0084, 2528 bytes differ
line 2 pulse 1002: 540 bytes at 2338.505 us, offset 950.364 us, flags 0000, trailer 0000, 0 bytes differ
```

`bash tb/sram/synth.sh 2 1` did not build, because `tb/sram/sram_domain.sv` has no
`replica_reading` for the corner turn's port of that name, at 67830b3 as well.

Not run on the mend: synthesis, place and route and the SRAM domain out of context,
so the timing of the reader's added live set logic at 150 MHz is unchecked, and the
whole `tb/sram/run.sh --mutants` list, of which only the five planted faults named
above were run.

## Merged with the other mends, 3eefdbb

The four mends of this state (SRAM writes across a reset, the lane readers' carry,
header faults, the scrubber's registers) were merged with their acceptance tests at
3eefdbb, and every listed miss of those tests was taken out. `.ci/run` in a clean
clone of 3eefdbb: 19 checks passed, 0 failed, in 15 min 7 s, the top-level short run
244 passed, 0 failed, every case below half its limit (missed_header 715 s, the
carry cases 629 to 695 s, the header cases 495 to 580 s, scrub_registers 479 s). On
the same tree `JOBS=6 bash tb/top/run.sh long` gave 114 passed, 0 failed and
`JOBS=3 bash tb/top/run.sh full` 48 passed, 0 failed, with the bus load, departure
spread and prefetch low-water marks of cf18a29. Out of context on 099d779 (the same
RTL) the SRAM domain reaches 156.2 / 140.8 / 140.2 / 140.6 MHz against 200
(`runs/unit-ooc/sram.md`) and the control unit's control clock 77.0 to 80.5 MHz
against 73.3, its processing clock 130.1 MHz against 133.3 on seed 2
(`runs/unit-ooc/control-single-copies.md`).
