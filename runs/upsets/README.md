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

The figures below come from a partial campaign on commit 13771f2 with this bench, before the
twiddle scrubber, the read pacing and the control reset changes. The campaign is to be
run again in full on the release tree, and these tables replaced.

All 10 single runs (5 a case, with 7 to 36 upsets each) and 3 of the 20 double runs
finished. A run took 6.1 to 8.7 minutes on a loaded machine, about 10 us of simulated
time a second against 20 without the bench's watchers. The 15 runs with the two
baselines took 1.8 hours of simulation and about 55 minutes of wall time on three jobs,
so the whole campaign of 32 runs needs about two hours on three cores, not the 90
minutes aimed at.

| RAM | Singles run | Injected | Lines identical | Read | Doubles run | Read | Counted | Lines that read it flagged |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sram_half | 20 | 19 | 19 | 19 | 10 | 9 | 9 of 9 | 9 of 9 |
| sram_replica | 20 | 20 | 20 | 20 | 4 | 4 | 4 of 4 | 4 of 4 |
| sram_index | 20 | 20 | 20 | 20 | 3 | 3 | 3 of 3 | 3 of 3 |
| sram_weights | 20 | 20 | 20 | 20 | 1 | 1 | 1 of 1 | 1 of 1 |
| sram_modes | 20 | 20 | 20 | 20 | 10 | 10 | 10 of 10 | 0 of 0 |
| replica_store | 20 | 20 | 20 | 20 | 9 | 9 | 9 of 9 | 9 of 9 |
| weight_store | 20 | 20 | 20 | 20 | 6 | 6 | 6 of 6 | 6 of 6 |
| twiddle | 20 | 20 | 20 | 20 | 2 | 2 | 2 of 2 | 2 of 2 |
| line_buffer | 20 | 20 | 20 | 18 | 10 | 10 | 10 of 10 | 10 of 10 |
| output_fifo | 20 | 20 | 20 | 19 | 7 | 7 | 7 of 7 | 7 of 7 |
| control | 60 | 60 | 60 | | | | | |

"Read" counts the upsets that some reader (lane, staging, scrubber, beam, framer) took at
least once while the word was upset. The two line buffer upsets that were never read
landed on bins that the last pass rewrote, and the output FIFO single that the
decoders never corrected is upset 197, in the FIFO's own parity bit (bit 43), which the
code does not cover and nobody checks. Its double is therefore a single to the code: it
was corrected, and its line carries no line-double flag. All 60 control upsets took, the
copies agreed with the voted state six cycles later, and every line was bit-identical.

Every design correction count equals the bench's count of reads of upset words in every
run (`counts.md`), for example 23 SRAM corrections against 23 reads in `short_single_00`,
which the host also read as SRAM_CORRECTED 24 against the model's 1.

Per RAM: `sram_half.md`, `sram_replica.md`, `sram_index.md`, `sram_weights.md`,
`sram_modes.md`, `replica_store.md`, `weight_store.md`, `twiddle.md`, `line_buffer.md`,
`output_fifo.md` and `control.md`. `summary.md` and `counts.md` are written by the
script.

## What failed, and what was not run

Only the first three double runs of the short case were run (62 of the 200 doubles):
the campaign was stopped there to keep within the time set for this work, and the
other 17 runs (138 doubles, the rest of the short case and all of the weights case)
have not been run. Their verdict is open. `python3 tools/upset_campaign.py run --top
build/top/upsets` runs them from the same build and keeps the finished runs. Of the 62
that ran, 61 were read by a line or the scrubber, every one was counted by its decoders,
and every line that read one carried the RAM's flag (all 10 mode table doubles were
read by the scrubber alone and reached no line).

Upset 1 (an interval half of lane G in the interval whose right clock is stopped) was
never placed, because capture never writes that channel in that interval. The draw was
kept as it is.

Two faults of the bench were found and fixed before these runs, neither in the design.
Verilator shares the arguments of a waiting task between the processes that call it, so
the first runs placed every upset at one word; each upset now has its own process. A
single process that placed the upsets in time order stopped at the first that could not
be placed, which left most of the first full run without upsets.

The twiddle tables are corrected at every read but not scrubbed, so a single stays until
the end of the case; the campaign draws them and sees them corrected at every read. The
tables report no corrections of their own, so the bench counts a non-zero syndrome as
one. RAM_CORRECTED counts only the replica store's lane port and the line buffers, so
weight store, output FIFO, twiddle and scrubber corrections reach the host nowhere. The
`resets` case carries no upsets, because its cut lines would hide theirs.
