# Top-level simulation

`tb/top/run.sh` drives the real `dbf_top` in Verilator at its pins (see
`tb/top/README.rst`) and compares every output line byte for byte with the chain
model.

## Short cases, commit de300dd

`bash tb/top/run.sh short` ended `32 passed, 3 failed` in 275 s of simulation. All
seven lines of the short case match the model, across the three transform lengths, a
mode change, a header with W + L - 1 = N + 1 (flagged) and one with W + L - 1 = N (not
flagged), a false start of header, SRAM single and double upsets, and a side that
loses and regains its clock. The three failures are listed misses, all caused by the
missing library read-back path (`spi_library_readback` twice and
`sram_reset_access`). Before the fixes of commits 9db9983 and de300dd no line
matched: a library read reached the SRAM as a write, staging wrote the weights at the
wrong addresses, and the 16-word capture FIFOs overflowed while the first sample
waited for its descriptor.

## After the area work, commit a27e4b7

The lanes now run as one unit with a look-ahead alignment at the IFFT input
(LANE_LATENCY 18,369 instead of 17,367), the weights are staged after the last pass,
and the control, beam, capture and corner turn were cut. `bash tb/top/run.sh short`
ended `43 passed, 4 failed`, the four being the listed library read-back misses. It
now also runs the `weights` case, five intervals at 2 kHz that change weight set at
every interval with W = 6,600 at 8,192 points and W = 2,048 at 2,048 points. Before
the weight hold two of its lines differed from the model (4,968 and 1,144 bytes); now
all five match.

`bash tb/top/run.sh full` ended `13 passed, 2 failed` (the read-back and SRAM peak
misses) in 288 s of simulation:

```
departure offset 950.3429 to 950.3626 us, spread 19.7 ns
SRAM interval 1: 48.0 % data halves (18000 writes, 18000 reads), 63.2 % all
SRAM interval 5: 52.8 % data halves (19800 writes, 19800 reads), 67.5 % all
SRAM peak over 10 us: 84.0 % data halves, 100.0 % all
```

The six full-size lines match the model and the departure offset has not moved,
because the departure is fixed by the schedule and the lines now reach the line
buffer about 1,000 cycles later, still 71 us before it. The SRAM peak stays over 70 %
for the same reason as before.

## Library read-back, commit 2afa6a3

With the SPI read-back path built, `bash tb/top/run.sh short` ended `47 passed, 0
failed`: `spi_library_readback` in the short, resets and weights cases and
`sram_reset_access` pass and left the list of misses. `bash tb/top/run.sh full`
ended `14 passed, 1 failed`, the failure being the listed `sram_peak`. The departure
offset and the SRAM load did not move:

```
departure offset 950.3429 to 950.3626 us, spread 19.7 ns
SRAM interval 1: 48.0 % data halves (18000 writes, 18000 reads), 63.2 % all
SRAM peak over 10 us: 84.0 % data halves, 100.0 % all
```

## Full-size sequence, commit de300dd

`bash tb/top/run.sh full` ran four intervals of 6,000 samples and two of 6,600 at
8,192 points and 2 kHz, 4.27 ms of simulated time in 266 s. All six lines match the
model. The list of misses still named these six lines from before the fixes, so the
run exited 1 on them; the list was corrected afterwards.

```
departure offset 950.3429 to 950.3626 us, spread 19.7 ns
SRAM interval 1: 48.0 % data halves (18000 writes, 18000 reads), 63.2 % all
SRAM interval 5: 52.8 % data halves (19800 writes, 19801 reads), 67.7 % all
SRAM peak over 10 us: 83.8 % data halves, 100.0 % all
MISS sram_peak: peak 83.8 % over the limit (at 4272.686 us)
```

| Check | Result |
| --- | --- |
| Six full-size lines bit-exact | pass |
| Departure offset constant | 950.34 to 950.36 us, spread 19.7 ns |
| SRAM load per interval | 48.0 % of the bus for the data halves at 6,000 samples, 52.8 % at 6,600 |
| SRAM peak over 10 us | 83.8 %, against 70 %: not met |
| Library read-back | not built |

The peak comes from both lane readers filling their 2,048-sample prefetch FIFOs back
to back when a read starts; the readers need pacing. The full sequence runs outside
CI.

## Release candidate tree, RTL of commit 11767b7

The RTL of 11767b7 holds the read pacing, the pointer re-initialization, the control
reset that keeps pending slots, VOTER_REPAIRS, the new training search and the
twiddle scrubber. The bench of the commit that adds this section also states the
measured rates; it changes no check.

`make test` (working tree of 42b5d92 plus the pin-plan and floorplan files of
11767b7, which the simulation does not read) ran `tb/top/run.sh short` with the
short, resets, weights, clock_loss and scrub cases: 82 passed, 0 failed, departure
offsets 950.35 to 950.38 us in every case. In the clock_loss case the right side's
clock stops for three intervals, during training and just after its return, and the
side was clean again 1, 2, 2 and 1 intervals after each return (limit 10).

`bash tb/top/run.sh full` (four intervals of 6,000 samples, two of 6,600, 8,192
points, 2 kHz): 16 passed, 0 failed, `sram_peak` no longer listed. 4.36 ms simulated.

```
departure offset 950.3578 to 950.3778 us, spread 19.9 ns
SRAM interval 1: 48.0 % data halves (18000 writes, 18000 reads), 63.0 % all
SRAM interval 5: 52.8 % data halves (19800 writes, 19800 reads), 67.8 % all
SRAM peak over 10 us: 69.8 % data halves, 100.0 % all
rate capture interval 1: 48000 samples of 8 channels written in 373.95 us, 16.045 MS/s a channel
rate capture interval 5: 52800 samples of 8 channels written in 411.43 us, 16.042 MS/s a channel
rate line 1: W 6000, interval period 499.985 us (2000.1 Hz), payload 192000 bits, 384.0 Mb/s a period, 639.1 Mb/s over its 300.40 us on the pairs
rate line 4: W 6600, interval period 499.985 us (2000.1 Hz), payload 211200 bits, 422.4 Mb/s a period, 639.2 Mb/s over its 330.40 us on the pairs
```

| Rate | Required | Measured |
| --- | --- | --- |
| Input, per channel | 16 MS/s, eight channels | 16.04 to 16.06 MS/s on all eight, every interval (span of the SRAM writes of an interval) |
| Pulse repetition | 2 kHz | 2000.1 Hz (start of header to start of header, stimulus 30 and -20 ppm) |
| Output payload | 384 Mb/s at 6,000 samples | 384.0 Mb/s; 422.4 Mb/s at 6,600 samples |
| Output pairs while a line leaves | two pairs of 400 Mb/s, 8b10b | 639 Mb/s of payload over the line's time on the pairs, 99.9 % of the 640 Mb/s that the pairs carry after 8b10b |
| Latency | start of departure within two intervals | 950.36 to 950.38 us; last symbol of a 6,600-sample line 1,280.8 us after its interval start |

`bash tb/top/run.sh pointers`: 17 passed, 0 failed. Upsets in a capture FIFO write
pointer, a prefetch FIFO read pointer and the line buffer reader's address counter,
each in mid-pass, spoil only the line of the interval hit, which carries its flag.

`bash tb/top/run.sh clock_loss`: the right-side case passes; the same stops on the
left side (`clock_loss_left`) pass every check but `departure_offset`, with the
departures at 950.2082 to 950.3728 us, a spread of 164.7 ns against the 100 ns
tolerance. It is listed as a known miss.

`FOUR_STATE_AFTER_US=1000 FOUR_STATE_TIMEOUT=10000 bash tb/top/four_state.sh` ran the
smoke case in Icarus to 1,125 us in 1,989 s: lanes trained at 108.6 us, first
interval accepted at 127.5 us, first beam line on the pairs from 1,075.3 to 1,078.9
us, 215 signals checked at every sample after their domain's reset, 0 unknown, and
the planted unknown caught. `FOURSTATE PASS`.

`bash tb/top/run.sh modes` (mode sequence of the design review's R6: 8,192/6,000,
2,048/1,500 with a new replica, 2,048/160 twice, 8,192/6,000 at 2 kHz) on the RTL of
11767b7: 15 passed, 0 failed, all five lines bit-exact against the model.

## Smoke line and the planted run, commits e341ad7 and 9d8c615

`bash tb/top/run.sh planted` ends with a one-byte miss and exit 1, which reads like
an RTL difference from the model:

```
  line 0 byte 37: received ff, expected fe
MISS smoke_2048_w64: line 0 differs from the model (1 bytes)
9 passed, 1 failed
```

Byte 37 is the byte that the planted run itself changes. `make_case.py --plant`
flips the low bit of byte 37 of the first expected line (the high byte of Q in
sample 5, after the 16 header bytes), in the expected file only. The model's line
holds ff there, and that is what the RTL sends. The same run on the tree of 13771f2
reports the same byte with the same values and also ends 9 passed, 1 failed, exit 1,
and `make_case.py` writes the same smoke line at 13771f2 and at 8a7d8f3. There is
no first failing commit to bisect, and neither the RTL nor the model is wrong. Two
gaps in the bench were behind it. The smoke line was compared unchanged only by
`make netlist-sim`, never in an RTL run. The planted run counted the smoke line's
own check, which it fails on purpose, as an unlisted failure, so the mode could
never pass.

We now run the smoke case unplanted in the short run, which CI runs, and alone as
`tb/top/run.sh smoke`. In the planted run the smoke line's check is replaced by
`planted_corrupt_line`, which passes only on the single-byte miss and on the exact
report of the planted byte with the model's value received
(`line 0 byte 37: received ff, expected fe`). A second differing byte or a wrong
received value still fails it.

| Run | Before | After |
| --- | --- | --- |
| `tb/top/run.sh planted` | 9 passed, 1 failed, exit 1 (13771f2) | 10 passed, 0 failed, exit 0 (9d8c615) |
| Smoke line unplanted in RTL | not run | 0 bytes differ, 10 passed, 0 failed (`tb/top/run.sh smoke`, e341ad7) |
| Short run, CI | 6 cases, 100 passed, 1 failed (8acf54a, CI) | 7 cases, 109 passed, 1 failed (9d8c615) |

`JOBS=2 bash tb/top/run.sh short` on 9d8c615 ended 109 passed, 1 failed, exit 0, the
failure being the listed `clock_loss_left departure_offset`. Every line matches the
model except lines 2 and 3 of the resets case, which the SRAM reset cuts and which
leave with the count flag, as before:

```
smoke: simulated 1533.286 us, speed 4.198 us/s
PASS smoke smoke_2048_w64
simulation wall time 1275 s
FAIL clock_loss_left departure_offset, known miss: while the left side is lost ...
109 passed, 1 failed
```

The smoke case adds 9 checks and about 490 s of one core to the short run (488 s
here, beside six other cases on a shared machine). The run starts every case at
once and its wall time is set by the longest case (clock_loss, 1,275 s here), so on
the four cores of CI we expect about two more minutes, well inside the 40-minute
limit of the top check. CI itself was not rerun on this branch, so the CI time is an
estimate. No RTL or model file changed, so the unit testbenches and `make
netlist-sim` were not rerun, and no bisection was run.

## Release 1.0, RTL of commit 461990f

Every run below is a step of `make release` in a clean clone of 461990f
(`runs/release`), run beside the whole design's place and route.

- `make test`: the short cases 110 passed, 0 failed; the longest, clock_loss, took
  1,185 s of wall time at 5.2 us/s. Departures 950.35 to 950.38 us after the interval
  start, spread at most 25.6 ns (clock_loss_left). Each side was clean again 1 or 2
  intervals after its clock came back.
- `tb/top/run.sh full` (the full and modes sets): 30 passed, 0 failed, in 1,132 s. The
  six full lines are bit-exact. Capture wrote 16.036 to 16.053 MS/s a channel, the
  interval period was 499.985 us (2000.1 Hz), the payload 384.0 Mb/s a period at 6,000
  samples and 422.4 at 6,600. The SRAM data halves were busy 48.0 % of an interval at
  6,000 samples and 52.8 % at 6,600, and 69.8 % over the worst 10 us. Departures 950.358
  to 950.378 us, spread 19.9 ns.
- `tb/top/run.sh pointers`: 17 passed, 0 failed. `tb/top/run.sh modes`: 15 passed,
  0 failed.
- `make netlist-sim`: the smoke line byte for byte on the synthesized netlist, the
  planted byte caught, at 2.1 us/s after a build of 1,405 s.
- `FOUR_STATE_AFTER_US=1000 make four-state`, run again at f4cd0ba on the same RTL
  after the release step had hit its time limit: 0 of 221 signals unknown over
  1,125 us, the first beam line from 1,075.3 to 1,078.9 us, the planted unknown caught,
  3,245 s of simulation.
