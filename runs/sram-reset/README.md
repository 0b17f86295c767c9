# SRAM writes across a reset of the SRAM domain

## Cause

A reset of the SRAM domain could cut a write that the arbiter had already issued.
The issue register and every register of `sram_phy` took the SRAM reset
asynchronously. A write sits in the issue register in cycle t, leaves the address and
control registers at edge t+1 and has its data on the bus from edge t+3 until the
parts take it. A reset in those four cycles either cleared CE# and WE# before the parts
registered the command, so the word kept its old value, or released the data pins
before the parts took the data, so the word took whatever the bus held. A host write
is reported done when it is issued, and a scrub write-back cut this way replaced a
library word with a valid code word (data 0 and check byte 0 in the run that showed
it), which no later read flags.

## Fix

- The issue register takes no reset. It takes `any_issue && !reset`, so a reset only
  stops new commands, and a command already issued reaches the pins.
- The pin registers and the write pipeline take a pin reset that rises four SRAM
  cycles after the SRAM reset, at the edge at which the last write issued before the
  reset releases the bus anyway, and falls as soon as the reset ends. The output,
  tristate and input registers of each data pin still share one set/reset.
- The last two of the SRAM domain's three synchronizer stages have no set, so the
  reset rises on an SRAM clock edge. The issue register reads it as data in the same
  cycle in which the reset clears the grants and offers, and cannot take a command
  that the reset has half cleared.
- The pin registers and the write pipeline power up at their reset values, as the
  device configures them, because the pin reset comes only once the SRAM clock runs.

The first form of the third step put the two clocked stages after the three set
stages. `JOBS=2 bash tb/top/run.sh resets` then gave 44 passed and 3 failed:

```
MISS sram_reset_access: register 0026 read 00000008, expected 00000000 under mask 0000003e (at 2119.166 us)
MISS spi_library_refused: register 0026 read 00000018, expected 00000010 under mask 0000003e (at 4036.435 us)
```

The bench releases the SRAM synchronizer at the last SCLK edge of a LIBRARY_READ
frame. With two more stages the SRAM reset ended two cycles later, so the strobe
arrived while the control copies still saw the SRAM domain in reset and was dropped
(bit 3), and the dropped bit it left set failed the next case's check. The clocked
stages now replace the last two set stages, so the release takes three edges as
before, and both cases pass.

Without the power-up values a two-state simulator starts the pin registers at zero.
Once the bench counted the parts' writes from the first SRAM edge, it found a write
to address 0 from the released bus at 1.34 us, the first edge after PLL 0 locked, and
33 writes for the 32 it issued.

## Runs

Every run is on this machine with Verilator 5.046, Icarus 13.0, yosys 0.69+post and
nextpnr-ecp5 0.11.1, beside other work at a load average of 6 to 23. "Before" is
67830b3 with `replica_reading` connected in `tb/sram/sram_domain.sv`, without which
the out-of-context script did not elaborate.

`tb/sram/tb_sram_reset.sv` runs the corner turn behind `clock_reset` and the ZBT
model. A released data pin shows a pattern instead of the written data. Each trial
puts one reset, the soft reset or the SRAM domain reset forced on the domain's reset
net 1.3 ns after an edge, into one cycle after a host write, a scrub write-back or a
host read sits in the issue register.

| Check | Before | After |
| --- | --- | --- |
| host write, reset in cycle 0 to 7, both resets (16 trials) | 8 lost: the old word kept in cycles 0 and 1, the bus pattern written in 2 and 3 | 16 of 16 hold their data |
| scrub write-back, the same (16 trials) | 8 lost in the same cycles | 16 of 16 |
| host read, reset in cycle 0 to 5, then the same read (12 trials) | 12 of 12 answered | 12 of 12 |
| data pins driven exactly in the data phase of each write, from the first edge | 8 misses | none |
| writes taken by the parts against writes issued | 28 for 32 | 32 for 32 |
| `tb/sram/run.sh` | | PASS, 120 s (`run_checks.py --only sram`) |
| planted fault `pin_reset_early` (pin reset after three cycles) | | caught |

The acceptance bench of fbc1fed (`tb_issued_writes`, a soft reset, a board reset,
PLL 0 out of lock with its outputs stopped, the synchronizer forced and an upset of
its last stage, each at 1.0 and 5.0 ns into six cycles after a host write and after
a scrub write-back) was run on a scratch merge of this branch with its known misses
taken out: 12 of 12 checks passed, 122 trials, no miss. Its own record gives ten
failing checks on 67830b3.

| Other check | Result |
| --- | --- |
| `tools/lint.sh`, `run_checks.py --only lint crossing` | PASS, PASS |
| `run_checks.py --only tmr` | PASS, 170 s |
| `JOBS=2 bash tb/top/run.sh resets` (resets and capture_resets) | 47 passed, 0 failed, the two cases side by side in 15 min |
| `JOBS=3 bash tb/top/run.sh short` (the twelve CI cases) | 154 passed, 0 failed |
| `make four-state` (150 us of the smoke case, SRAM reset at 2.5 us) | PASS |
| `make synth`, then `nextpnr-ecp5 --pack-only` of the whole design | packs; 20 address pins, CE#, WE# and the clock on I/O output registers, ADV/LD# tied low as before, and all 72 data pins with their output, tristate and input registers in the I/O logic, on `corner.phy.pin_reset` and the SRAM clock |
| `run_checks.py --only pack tmr-netlist` | PASS, PASS |
| `tb/sram/run.sh --mutants` | 43 planted faults caught, `pin_reset_early` among them; `store_stage_race` fails with "no change made", because its expression has not matched `replica_store.sv` since the read windows (67830b3 as well) |

The SRAM domain out of context, `BUILD=$PWD/build/sram bash tb/sram/synth.sh 2 1 2`
and the same with seeds 3 and 4 (SRAM clock target 200 MHz):

| Tree | LUT4 / FF | SRAM seed 1 / 2 / 3 / 4 (MHz) | processing (133.3) |
| --- | --- | --- | --- |
| before | 7,972 / 8,421 | 154.2 / 149.9 / 146.2 / 150.9 | 156.1 to 162.9 |
| after | 7,961 / 8,425 | 151.8 / 137.8 / 148.3 / 146.1 | 157.9 to 166.1 |

The SRAM clock misses 200 MHz before and after. In both trees the worst paths lie in
the writer, the stager and the readers, which the fix does not touch, and no failing
endpoint lies in `sram_phy`. The arbiter's own failing endpoints reach -0.47 to
-0.66 ns after and -0.10 to -0.94 ns before, so the gate on the issue register costs
nothing that the seeds show. The second seed's lower figure after comes from the
writer's half decision (`next_half`, -2.26 ns).

## Not checked

- The reset into the middle of a write on a routed netlist. The benches are RTL.
- The pin reset's release and the issue register's gate are timed paths, but an
  upset of the synchronizer's last stage still raises the SRAM reset at any time.
  The issue register is then safe only while the gate path from the reset is shorter
  than the path through the grants' asynchronous clear, which the timing report does
  not compare.
- The whole design was not placed and routed with the change, so the interface
  budget and the crossing check of a routed netlist were not run on it.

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
