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
