# Output framer at 133 MHz out of context

The framer now meets 133 MHz out of context on both seeds, with hold met. The
decisive run is `bash flow/ooc.sh output_framer 133 "1 2"` at a4947a0, made as two
runs of the same command with one seed each (`"1"`, then `"2"`) so that no more
than one placer ran beside the top-level testbench. Tools and settings are those of
the unit record at 0275e3e: Yosys 0.69, nextpnr-ecp5 0.11.1, static placer, router1.

## Cause

At 96678c3 the framer chose the symbol bytes of a slot and encoded them in the
same cycle. A path started at the state, the header count or the owed count, went
through the expected kind of the head word, `stale` and `primed`, the byte
multiplexer of the frame state, and then either the CRC-32 update or the 8b/10b
encoder into its symbol register. That is 14 LUT levels (31 steps). Inside the
encoder, the balanced test of each sub-block form was written as a count of ones,
which Yosys built as an adder chain in series with the running disparity.

```
Warning: Max frequency for clock 'clock': 91.00 MHz (FAIL at 133.00 MHz)
Info: 2.91 ns logic, 8.07 ns routing      (seed 1, 10.99 ns, 31 steps, into the symbol register)
Warning: Max frequency for clock 'clock': 90.54 MHz (FAIL at 133.00 MHz)
Info: 2.91 ns logic, 8.13 ns routing      (seed 2, 11.05 ns, 31 steps)
```

## Fix

We split the slot into two cycles. At a take the chosen bytes go into a send
register, and the encoders and the CRC take them in the next cycle. The serializer
never takes in two consecutive cycles (a take leaves at least six bits in the
gearbox), so the symbol is ready for the next take and the link carries the same
bits at the same moments. The output testbench asserts the spacing of the takes,
and its serial capture is identical, bit for bit, to the one at 96678c3.

The byte choice itself was then the limit. Bytes that need no head word (the
header, the low half of a sample or trailer word, the CRC's low half and end of
line) are now chosen one take ahead into a held word, and the header shifts out
16 bits a take instead of passing an 8-to-1 multiplexer. Every source of a slot
but one is zero, so the byte pair is an OR of the held word, the head word's upper
half and a few small terms. The owed count keeps its own nonzero and one flags, the
encoder's balanced forms are constants, and `symbol_take` leaves a gearbox
register. Last, `pop`, `stale`, `primed` and the word choice test the head word's
kind bits directly in the states that use them, which took the state out of the
word's decode.

The worst paths now run from the state or the head word through the byte choice
into the send register, seven LUT levels:

```
Info: Max frequency for clock 'clock': 155.64 MHz (PASS at 133.00 MHz)
Info: 1.65 ns logic, 4.77 ns routing      (seed 1, 6.43 ns, 17 steps, into send_odd)
Info: Max frequency for clock 'clock': 169.43 MHz (PASS at 133.00 MHz)
Info: 1.65 ns logic, 4.25 ns routing      (seed 2, 5.90 ns, 17 steps, into send_even)
```

## Results

| Tree | Change | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | FF |
| --- | --- | --- | --- | --- | --- |
| 0275e3e | unit record | 93.7 | 95.7 | 505 | 242 |
| 96678c3 | branch start | 91.0 | 90.5 | 522 | 242 |
| 3cc1362 | encode in the cycle after the take | 131.5 | 128.4 | | |
| 0ef0d31 | held word and OR of the byte sources | 151.4 | 152.3 | | |
| 28026c0 | header as the last four header words | 150.4 | 152.1 | | |
| a4947a0 | head word decoded per state | 155.6 | 169.4 | 566 | 283 |

Hold is met on every run. The rows between the start and a4947a0 were made with the
same command on the tree of each commit. The 96678c3 figures are lower than those
of 0275e3e, because 13db9a1 added the rule that takes an uncorrectable word by its
place in the line.

## Output word side

`tb/output/synth.sh` places the rest of the output word clock's logic with the
framer: the output FIFO's read side and its SECDED decode, the word slice, the
flag toggle and the gearbox, all without the I/O cells, which need their pads. The
FIFO's write side runs on a second clock with the same target. At 36a8a96, whose
RTL is that of a4947a0, both seeds meet:

| Seed | Output word (MHz) | Write side (MHz) | Hold |
| --- | --- | --- | --- |
| 1 | 148.8 | 249.1 | met |
| 2 | 154.1 | 242.4 | met |

Before the head word was decoded per state, this run showed the framer's `pop`
seven LUT levels deep into the enable of the whole word slice (7.22 ns on seed 2).
Both worst paths now end in the framer's send register again, from the slice's
uncorrectable bit (seed 1) and from the held word (seed 2), eight LUT levels.

## Not run or still open

The whole design was synthesized (`make synth`, 53,591 LUT4 equivalents) but not
placed again, so the output word clock's figure there (79.5 MHz at best at bfc80f6)
is not updated. The gearbox's I/O cells were not placed. No third or fourth seed was
run. The output word side had no run before these changes to compare against.

On the RTL of a4947a0, `bash tb/output/run.sh` passes (16 lines, 804 code words),
`JOBS=2 bash tb/top/run.sh short` gives 100 passed and 1 failed, the failure being
the listed miss `clock_loss_left departure_offset` at its recorded 950.2082 to
950.3728 us, and the short case departs at 950.3578 to 950.3778 us as before.
`FOUR_STATE_AFTER_US=1000 FOUR_STATE_TIMEOUT=10000 bash tb/top/four_state.sh` passes,
with 0 of 215 signals unknown and the first beam line on the pairs from 1,075.325 to
1,078.895 us.
