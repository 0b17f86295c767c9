# Top-level upset campaign

We flip bits in every protected RAM and in the control copies while `dbf_top` runs the
`short` and `weights` cases of `tb/top`, and compare every line with the model. The
upsets were drawn once by `tools/upset_campaign.py draw` (seed 20417) into
`tests/cases/upsets/draw.tsv` before any run: 20 a RAM, half in each case, and 60 in the
control copies (a fifth of them in the reset synchronizers). Each RAM upset is run once
as a single and once more, at the same word and time, with a second bit.

The runs come from `tb/top/run.sh upsets`, which builds the bench and hands the cases to
`python3 tools/upset_campaign.py run --top build/top/upsets`. The same command picks up
a campaign where it stopped, and `report` rewrites the tables from the finished runs.

## Method

The bench (`tb/top/upset_injection.svh`) flips each word 1.2 ns after a rising edge of
the clock that reads it, and from then on logs every read of the word while it still
holds the flipped value. A write puts a codeword there, which is never within two bits
of the flipped one, so the end of the upset is seen as well. At the end it prints the
correction and uncorrectable pulses of every RAM's decoders, and the host reads the
upset counters over SPI as in every case.

Upsets share a run where they cannot meet. A single run takes at most three upsets of a
RAM, each in a different interval, and never two in one word. A double run takes doubles
that would set the same line flag only in different intervals. A double in a store that
nothing rewrites (library words, twiddle tables) is put back by the bench at the start
of the next interval's staging or passes, so that each flagged line has one cause.
Control upsets ride with the singles, at least 5 us apart, and six control cycles after
each one the bench checks that all three copies equal the voted state.

A single passes when every line is bit-identical and every check of the case passes,
the upset counter reads excepted, which the upsets move on purpose and which are
tabulated instead. A run of singles that fails would be run again one upset at a time.
A double passes when every line that read it carries the RAM's flag in its trailer
(bit 5 for the SRAM, 9 for the replica store, weight store and twiddle tables, 8 for the
line buffers and output FIFO), the decoders counted it, and every line that no double
reached is bit-identical.

The windows of the draw come from the schedule and from watching the accesses of the
cases without upsets. The lanes read an interval half as soon as the last channel is in,
so a half upset is timed from the capture write of its word. The mode tables are read by
the scrubber alone, which passes them in the first 30 us, so their upsets come before it.

## Results

The whole campaign ran on the RTL of commit 11767b7 (twiddle scrubber, read pacing,
control reset that keeps pending slots, VOTER_REPAIRS), with the bench and judge of
the commit that adds this section: `JOBS=8 bash tb/top/run.sh upsets`, 30 runs and
two baselines, 173 minutes of simulation in about 40 minutes of wall time. The judge
now also leaves VOTER_REPAIRS (which the control upsets move) and the corrected,
uncorrectable and syndrome bits of LIBRARY_STATUS (which move when the host reads a
library word that holds an upset) to the counter tables; before that change every
run of singles failed on those two reads alone.

| RAM | Singles run | Injected | Lines identical | Read | Doubles run | Read | Counted | Lines that read it flagged |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sram_half | 20 | 19 | 19 | 19 | 20 | 19 | 19 of 19 | 19 of 19 |
| sram_replica | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 20 of 20 |
| sram_index | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 19 of 20 |
| sram_weights | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 20 of 20 |
| sram_modes | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 0 of 0 |
| replica_store | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 20 of 20 |
| weight_store | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 19 of 20 |
| twiddle | 20 | 20 | 20 | 12 | 20 | 17 | 17 of 17 | 16 of 17 |
| line_buffer | 20 | 20 | 20 | 18 | 20 | 18 | 18 of 18 | 18 of 18 |
| output_fifo | 20 | 20 | 20 | 17 | 20 | 17 | 17 of 17 | 16 of 17 |
| control | 60 | 60 | 60 | | | | | |

Every single upset left every line bit-identical, all 200 in the RAMs and all 60 in
the control copies, whose copies agreed with the voted state six cycles after each.
"Read" counts the upsets that some reader took while the word was upset; the others
landed on words rewritten before any read (the single-upset twiddle words that no
pass read before the scrubber wrote them back, line buffer bins that the last pass
rewrote, output FIFO words already sent).

Every double that was read was counted. Four doubles were read and counted, but a line
that read them left without its flag. These are misses, kept in the tables and in the
README's known issues:

| Upset | RAM | Case, interval | Line without its flag |
| --- | --- | --- | --- |
| 49 | sram_index, word 0x10105 | short, 1 | line 1 lacks bit 5 |
| 129 | weight_store, bank 1 word 0x302 | short, 1 | line 1 lacks bit 9 |
| 154 | twiddle, 8,192-point table word 0x1e0 | weights, 2 | line 2 lacks bit 9 (line 1 flagged) |
| 199 | output_fifo, word 0x17 | short, 1 | line 1 lacks bit 8 |

Their cause has not been found yet. Each may be a read by a path that does not set the
line flag (a scrub or staging read of the same word counted in the same decoder) or a
late read after the line's trailer left; the per-RAM tables give the reads and times.
Upset 197 sits in the output FIFO's own parity bit (bit 43), which the code does not
cover, so its double is a single to the code and is corrected without a flag.

The design's correction counts equal the bench's reads of upset words in every run and
group (`counts.md`), except the twiddle tables, where the design counts a few more: the
scrubber's reads, which the bench does not watch, correct the word too.

Per RAM: `sram_half.md`, `sram_replica.md`, `sram_index.md`, `sram_weights.md`,
`sram_modes.md`, `replica_store.md`, `weight_store.md`, `twiddle.md`, `line_buffer.md`,
`output_fifo.md` and `control.md`. `summary.md` and `counts.md` are written by the
script.

## What was not run, and what is open

All 32 runs finished. Upset 1 (an interval half of lane G in the interval whose right
clock is stopped) was never placed, because capture never writes that channel in that
interval; the draw was kept as it is.

Two faults of the bench were found and fixed before the first runs, neither in the
design. Verilator shares the arguments of a waiting task between the processes that
call it, so the first runs placed every upset at one word; each upset now has its own
process. A single process that placed the upsets in time order stopped at the first
that could not be placed, which left most of the first full run without upsets.

The twiddle tables are now scrubbed and report their corrections with the
processing upset events. RAM_CORRECTED still does not count the weight store and
output FIFO corrections, which reach the host nowhere. The `resets` case carries no
upsets, because its cut lines would hide theirs. The four unflagged doubles above are
open.
