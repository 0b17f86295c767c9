# Header faults

Four headers sent at 2 kHz on all eight lanes, each followed by a valid interval,
came out wrong on the RTL of 67830b3. The `header_*` cases of the top-level bench
(9060106, `JOBS=3 bash tb/top/run.sh header` on the model of c52f3a8) gave:

```
line 0 pulse 1000: 12028 bytes ..., flags 0001, trailer 0080, 3076 bytes differ
line 0 pulse 1000: 428 bytes ..., flags 0800, trailer 0800, 280 bytes differ
line 0 pulse 1000: 26432 bytes ..., flags 0801, trailer 0881, 8646 bytes differ
line 0 pulse 1000: 6028 bytes ..., flags 0800, trailer 0800, 5963 bytes differ
```

## Cause

`start_accept` had no `W > N` compare, so W = 3,000 at 2,048 points was a valid
header. Nothing acted on the header-invalid flag once it was set. The sequencer
handed the header's log2 N and W to the lanes, the beam unit weighted and summed
every lane output, and the stager's index checks only set the flag. For W > N the
lanes gave N bins, the beam reader waited a pass spacing for bins 2,048 to 2,999
and then sent the buffer as it stood. The framer, out of samples by then, sent the
line's trailer with only its own count flag, which is where the header's wrap flag
was lost.
The stager also did not flag an absent weight set (0 breakpoints).

## Fix

- `start_accept` compares the whole window with N + 1 at rotation 5, in every
  control copy, and keeps a window above 8,191 as 8,191 (a933035).
- `interval_sequencer` runs the lanes at 8,192 points for a header fault, so they
  take exactly the W samples that the corner turn reads back. `beam_unit` takes no
  bin of a header-invalid line, sends W zero samples with exponent 0 and ignores
  the words its reader reads. A W = 0 line holds its trailer until a first sample
  would have been staged. The stager flags an absent weight set and a replica entry
  of length 0 (f45af58).
- The model keeps the wrap flag of a faulty header, W up to 8,191 and 6,600 captured
  samples (a0b593d). The specification and interface document say so (5e085b8).

## Runs

The beam bench measures the cycles from each departure to the fifth staged word,
which the framer's start of line follows:

```
tb_beam: line lead 14 cycles      (every computed line, and both header-invalid lines)
line 11: 0 bins: FAIL: trailer 0: 210008cc, expected 000008cc; lead 10 cycles, line 0 took 14
```

The second line is the beam unit of 67830b3 on the same plan: the W = 0 line starts
four cycles early and carries the lanes' exponent.

The same four headers, each followed by a valid interval, ran on the build of this
branch in one case of eight intervals (not kept as a case file, the bench's own are
the `header_*` cases), 5.42 ms simulated in 1,175 s:

```
line 0 pulse 1000: 12028 bytes at 1338.530 us, offset 950.373 us, flags 0801, trailer 0801, 0 bytes differ
line 2 pulse 1002: 428 bytes at 2338.505 us, offset 950.378 us, flags 0800, trailer 0800, 0 bytes differ
line 4 pulse 1004: 26432 bytes at 3338.455 us, offset 950.358 us, flags 0801, trailer 0881, 0 bytes differ
line 6 pulse 1006: 6028 bytes at 4338.430 us, offset 950.363 us, flags 0800, trailer 0800, 0 bytes differ
departure offset 950.3529 to 950.3778 us, spread 24.8 ns
```

The `header_*` cases of 9060106 merged into this branch (not committed, their four
misses taken off the list): `JOBS=1 bash tb/top/run.sh header` ended `45 passed, 0
failed`, every header-invalid line 10.2 ns from the valid line of its case. With the
lane reader changes of the FIFO debt mend (ef2864c) merged as well, the same header
run ended `45 passed, 0 failed` with the same departures, and `tb/sram/run.sh`
passed. `JOBS=3 bash tb/top/run.sh short` on that merge, with the header cases in
it, ended `198 passed, 0 failed`, departures spread at most 15.2 ns, 2,105 s of
simulation.

| Line | 67830b3 | This branch |
| --- | --- | --- |
| W = 3,000, N = 2,048, L = 300 | flags 0001 / 0080, 3,076 bytes differ | 0801 / 0801, bit-exact |
| log2 N = 10, W = 100 | 0800 / 0800, 280 bytes differ | 0800 / 0800, bit-exact |
| W = 6,601, N = 8,192, L = 1,593 | 0801 / 0881, 8,646 bytes differ | 0801 / 0881, bit-exact |
| W = 1,500, replica 200 absent | 0800 / 0800, 5,963 bytes differ | 0800 / 0800, bit-exact |
| W = 0 in the beam bench | lead 10 cycles | 14, as every line |

`JOBS=2 bash tb/top/run.sh short` on this branch: 154 passed, 0 failed, departures
950.35 to 950.38 us, spread at most 15.2 ns, 3,145 s of simulation at a load of 27.
Synthesis: 60,878 LUT4 equivalents and 69,507 flip-flops (60,639 and 69,503 before),
`tools/check_tmr_netlist.py` passes with 953 voted feedback bits a copy.

Not run: a W of 8,192 or more at the top level (the control bench checks that its
descriptor holds 8,191), an absent weight set at the top level (the corner turn
bench checks its flag), the control clock out of context with the new compare, and
the long and full runs.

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

## Log2 N byte of 16 or more, before its mend

The header_log2n_16 and header_log2n_27 cases send a log2 N byte of 16 (W = 100,
the 8,192-point replica of L = 1,593) and of 27 (W = 2,000, the 2,048-point replica
of L = 300), each followed by a valid interval at 4,096 points. The model expects
byte 6 to hold the byte, and flags 0x0800 because W + L - 1 is far below
N = 2^16 or 2^27. On the RTL of a5faaad both lines leave on time with W zero
samples and exponent 0, but with only the low four bits of the byte and the wrap
flag that N = 1 and N = 2,048 would give (144cec1, `JOBS=4 TOP_LIMIT=3600 bash
tb/top/run.sh header`):

```
  line 1 byte 6: received 00, expected 10
  line 1 byte 11: received 01, expected 00
  line 1 byte 419: received 01, expected 00
MISS log2n_16_window_100: line 1 differs from the model (7 bytes)
  line 0 byte 6: received 0b, expected 1b
  line 0 byte 11: received 01, expected 00
  line 0 byte 8019: received 01, expected 00
MISS log2n_27_window_2000: line 0 differs from the model (7 bytes)
66 passed, 2 failed
```

The other four of the seven bytes are the CRC. Every other check of the two cases
passed, among them the valid lines around the faults and the departure of each
faulty line within 15.1 ns of the valid ones. The two line checks are listed misses
of the short and header runs until the RTL keeps the whole byte. With them listed,
`JOBS=4 bash tb/top/run.sh short` at 652fb1f ended `265 passed, 2 failed` and exited
with 0, the two new cases taking 411 s and 351 s of simulation against 557 s for
missed_header, the longest.

The mend (3ad0065) carries the whole byte in the descriptor, puts it in byte 6 and
works the wrap flag out from N = 2^byte, a byte above 15 counting as 15. On the merge
of the mend and the cases (b3c77f9), with the two misses taken out of the list,
`JOBS=6 bash tb/top/run.sh header` ended `68 passed, 0 failed`.

| Line | a5faaad | b3c77f9 |
| --- | --- | --- |
| log2 N byte 16, W = 100, L = 1,593 | byte 6 00, flags 0801 / 0801, 7 bytes differ | byte 6 10, flags 0800 / 0800, bit-exact |
| log2 N byte 27, W = 2,000, L = 300 | byte 6 0b, flags 0801 / 0801, 7 bytes differ | byte 6 1b, flags 0800 / 0800, bit-exact |
