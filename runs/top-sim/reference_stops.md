# Library writes across a stop of the PLL 0 reference

The clock and reset plan resets the SRAM domain while PLL 0 is unlocked, and the
SRAM port rule X1 and the interface's library registers want a library write strobed
then to be dropped with LIBRARY_STATUS bit 3, and a write already issued to land
whole. The `reference_stops` case of the top-level bench (cfd23f6) checks this at the
pins. It stops `clk_ref` alone around 31 library writes, with the last reference
edge from 80 ns before to 200 ns after the strobe's last SCLK edge, strobes one write
3 us into a stop and makes one more with every clock running. PLL 0's model drops
its lock 61 ns after the last reference edge. The bench is described in
`tb/top/README.rst`, "Reference stops".

## Runs on the RTL of a5faaad

`JOBS=3 bash tb/top/run.sh reference_stops` on cfd23f6 ended `16 passed, 21
failed` and exited 0, because the 21 are listed misses. The build took 124 s and the
case 3,112 us of simulated time in 146 s on the shared 15-core machine. The same
case ran in 140 s before the misses were listed.

```
library write to e5070: LIBRARY_STATUS 00000000, LIBRARY_ADDRESS 000e5071
MISS stop_before_15: SRAM word e5070 holds ed66ea4d8c6890a961 after a write not reported dropped, expected the new bd13653a478d08d424 (at 766.035 us)
library write to e51f0: LIBRARY_STATUS 00000000, LIBRARY_ADDRESS 000e51f1
MISS strobe_in_stop: a strobe while PLL 0 was unlocked read LIBRARY_STATUS 00000000 and LIBRARY_ADDRESS 000e51f1, expected bit 3 and e51f0 (at 2999.540 us)
```

| Last `clk_ref` edge against the strobe | LIBRARY_STATUS | LIBRARY_ADDRESS | Word at the part | Writes at the part | Check |
| --- | --- | --- | --- | --- | --- |
| -80 to +40 ns (19 writes) | 0 | stepped on | old | 0 | fails |
| +45 to +200 ns (12 writes) | 0 | stepped on | new | 1 | passes |
| 3 us into a 28 us stop, read before it ends | 0 | stepped on | old | 0 | fails |
| no stop | 0 | stepped on | new | 1 | passes |

Every write is taken, including the one strobed while PLL 0 is unlocked, and none
is reported dropped. A write whose request has not reached the SRAM side before the
clock stops is lost without a report, so the library keeps a stale word. This is
what the reset plan and known issue 25 lead to: the SRAM domain's reset waits for an
SRAM clock edge, and PLL 0 stops that clock when it drops its lock, so the host
crossing stays ready until the reset that follows the relock flushes the request.
The failing checks are the 19 `stop_*` checks up to `stop_after_40`,
`strobe_in_stop` and `library_words`, which finds the same lost words at the end.
`library_idle`, `spi_identification`, the 12 later stops and `write_after_stops`
pass. No write went to any other word.

`JOBS=2 bash tb/top/run.sh smoke` on the same bench ended `10 passed, 0 failed` (build
154 s, 6 min 52 s in all), and `tools/run_checks.py --only model docs lint` passed
all three.

## Runs on the mended RTL of 363da41

The mend gives the SRAM domain a level (`sram_down`) that is high from the rise of
any cause of its reset until that reset ends, clock or no clock. The control copies
and the control side of the library crossing take nothing into the domain while it
is high, and a write that the SRAM side has taken stays pending in the register bank
until the arbiter reports it issued. A write still pending when the SRAM reset ends
is flagged as dropped.

`JOBS=2 bash tb/top/run.sh reference_stops` on the merge of 363da41 and fb023bc, with
the 21 misses taken out of the list, ended `37 passed, 0 failed` (143 s of simulation,
22.4 us/s).

| Last `clk_ref` edge against the strobe | LIBRARY_STATUS | LIBRARY_ADDRESS | Word at the part | Writes at the part |
| --- | --- | --- | --- | --- |
| -80 to +10 ns, and +20 ns (14 writes) | 0x08 | not stepped on | old | 0 |
| +15 ns and +25 to +40 ns (5 writes) | 0x08 | stepped on | old | 0 |
| +45 to +200 ns (12 writes) | 0 | stepped on | new | 1 |
| 3 us into a 28 us stop, read before it ends | 0x08 | not stepped on | old | 0 |
| no stop | 0 | stepped on | new | 1 |

Up to +10 ns the strobe reached the register bank after PLL 0 had dropped its lock,
so no request was raised. From +15 to +40 ns the request was taken first and the
reset, which rose after the relock, emptied the crossing before the write was issued.
Which of the two a stop near +15 to +20 ns gives depends on the control clock's phase
against the SCLK edge, which differs from one write to the next. No word was written
outside the case's writes.

## The checks on planted input

The paths that the RTL of a5faaad does not reach were run by hand from the same build,
with lines added to the end of a copy of the case's SPI script: a write to 0xE6000
judged against wrong words, a write strobed under a forced SRAM reset and then
written again over SPI after its status read, and a write below the library.

```
MISS planted_landed_address: a write to e6005 not reported dropped left LIBRARY_ADDRESS at 000e6001 (at 3185.140 us)
MISS planted_landed: a write with every clock running read LIBRARY_STATUS 00000000 and LIBRARY_ADDRESS 000e6001, expected e6002 (at 3214.240 us)
MISS planted_dropped_address: a dropped write to e7005 left LIBRARY_ADDRESS at 000e7000 (at 3316.090 us)
MISS planted_late_write: SRAM word e7000 holds ac4444444433333333 after a dropped write, expected its old 000000000000000000 (at 3359.740 us)
MISS planted_late_write: SRAM word e7000 written at 3359.334 us, after LIBRARY_STATUS reported the write dropped at 3264.090 us (at 3359.740 us)
MISS planted_refused: LIBRARY_STATUS read 00000010, with bits other than dropped (at 3447.040 us)
MISS library_words: SRAM word e6000 written 1 times, last at 3155.628 us, and no library write went there (at 3447.040 us)
```

Under the forced SRAM reset the strobe read LIBRARY_STATUS 0x00000008 with
LIBRARY_ADDRESS left at 0xE7000, as the interface wants, so the register bank drops a
strobe when the SRAM domain's reset is high.

## Not run

A mixed word is judged by the same
comparison as a lost one and was not planted on its own. The case stops only
`clk_ref`, never `clk_ref_control`, carries no lane traffic and uses no soft reset.
