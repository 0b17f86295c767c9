# Control unit out of context with its single copies triplicated

The single registers that fed the control copies (the level synchronizers, the lane
count, the header feeder and the lane stamp offer) and the LIBRARY_STATUS bits were
triplicated between 3d8757b and e936c25 (specification, "Flip-flops held once").
Every run below is `bash tb/tmr/place.sh` (heap placer, router2, copy regions, Yosys
0.69+post and nextpnr-ecp5 0.11.1), seeds 1 and 2 with the script's own run without
regions, and seeds 3 and 4 with `OUT=build/tmr/place34`. The seeds 3 and 4 of
3d8757b were routed from that tree's netlist, synthesized as the script does, with
the same nextpnr command. The three middle rows come from working trees that were
not committed.

## First try: header byte and stamp in the copies

With the header byte and the offered stamp in the copies' state, the 80-way byte
multiplexer sat behind the accept voter and drove all three copy regions:

```
control_clock: 59.35 MHz (FAIL at 73.34 MHz), seed 1
control.accept_voter -> header_rotation[3] -> feed_byte (7 LUTs) -> control.copies[0].copy: 2.02 ns logic, 14.83 ns routing
```

Both load anew every cycle, so they moved into three registers beside the
multiplexers, one reset with each copy, and a voter (`feed_voter`). That gave 73.4 /
68.2 MHz on seeds 1 and 2. The worst path then ran from the voted header lane
through an eight-way choice of the lane count into the filing of a header, so the
copies now hold the lane one-hot, with a flag registered a cycle ahead that says
whether it counts.

## Second fix: the event crossings at the SRAM clock

Seeds 2 to 4 then missed the SRAM clock, whose only logic in this unit is the SRAM
event crossing. Its send decision compared all 16 count bits behind the acknowledge
compare:

```
sram_clock: 185.84 MHz (FAIL at 200.00 MHz), seed 2
sram_event_crossing.pending -> acknowledge compare -> send -> pending CE: 1.29 ns logic, 4.09 ns routing
```

3d8757b misses it on seed 4 as well (197.8 MHz). Each event crossing now keeps a flag
of pending counts, and the SRAM clock reaches 266.7 MHz and more on every seed.

## Figures

| Tree | Seed | Control (73.3) | Processing (133.3) | SRAM (200) |
| --- | --- | --- | --- | --- |
| 3d8757b (5ba375d record) | 1 / 2 | 82.0 / 79.8 | 144.3 / 134.0 | 214.0 / 246.9 |
| 3d8757b | 3 / 4 | 79.1 / 83.2 | 149.0 / 159.6 | 219.9 / **197.8** |
| header byte and stamp in the copies | 1 | **59.4** | 150.6 | 210.5 |
| feed registers beside the copies | 1 / 2 | 73.4 / **68.2** | **119.0** / **133.1** | 227.3 / 207.4 |
| one-hot lane and its count flag | 1 / 2 / 3 / 4 | **73.2** / 82.0 / 74.9 / 78.2 | 149.4 / 142.4 / 143.7 / 159.2 | 217.7 / **185.8** / **189.9** / **180.8** |
| e936c25, pending flags | 1 / 2 / 3 / 4 | **71.3** / 76.5 / **70.5** / 77.0 | 150.8 / 148.1 / 151.6 / 149.6 | 304.1 / 266.7 / 302.8 / 302.0 |

Misses are in bold. Every run met hold, both capture clocks met 160 MHz, the
placement check passed on every seed with regions and failed on the runs without
them (24 errors), as it should.

## What is left

At e936c25 the control clock keeps its third in hand on seeds 2 and 4 only. On
seeds 1 and 3 it misses 73.3 MHz by 0.4 and 0.6 ns on a path from a copy across the
voter band into copy 2, where the voted phase or rotation reaches the exit test of
`COLLECT`:

```
control_clock: 71.31 MHz (FAIL at 73.34 MHz), seed 1
control.copies[0].copy.accept_state -> control.accept_voter (phase) -> control.copies[2].copy.accept.next (8 LUTs): 2.02 ns logic, 12.01 ns routing
control_clock: 70.45 MHz (FAIL at 73.34 MHz), seed 3
control.copies[2].copy.accept_state -> control.accept_voter (rotation) -> control.copies[2].copy.accept.next (8 LUTs): 2.02 ns logic, 12.18 ns routing
```

The lane count now reaches that cone through the voter too, where it used to come
from one register. 55 MHz is met on every seed with at least 28 % in hand. The whole
design was not placed and routed with this change.

We also tried the exit test of `COLLECT` registered a cycle ahead in the copies, which
leaves `COLLECT` one cycle later, on the netlist of e936c25 with that change alone
(not committed). It gave 71.0 / 74.2 MHz on seeds 1 and 3, and the processing clock
fell to 121.7 MHz on seed 1, so the spread between placements hides any gain and
the change was left out.

## Top level

`JOBS=2 bash tb/top/run.sh short` on e936c25 passed all 129 checks of its eleven
cases in 40 minutes, the reset, clock loss, upset and library cases among them
(`resets_control` departure offset 950.3591 to 950.3744 us, spread 15.2 ns). No
top-level case injects an upset into the new synchronizers, feed registers or
state bits; the injection bench of `tb/tmr` covers them.

## With the scrubber's registers and the W > N compare, 3eefdbb

`bash tb/tmr/place.sh 1 2 3 4` on 3eefdbb, whose control unit adds SCRUB_ADDRESS and
SCRUB_PASSES (two bank fields loaded from one handshake) and the `W > N` compare of
rotation 5 in every copy. It ran beside the top-level long and full runs (load 9 to
12). Every copy cell is inside its rectangle on all four seeds, hold is met, and the
run without regions fails the copy check with 24 errors, as it must.

| Clock (target, MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| control (73.3) | 77.0 | 74.0 | 80.1 | 80.5 |
| processing (133.3) | 155.4 | 130.1 FAIL | 161.5 | 143.3 |
| SRAM (200) | 246.6 | 263.7 | 272.4 | 271.7 |
| capture 0 / 1 (160) | 186.0 / 192.9 | 183.5 / 215.3 | 201.5 / 205.9 | 207.4 / 167.9 |

The control clock now keeps its third in hand on every seed. The processing clock
misses on seed 2 in the schedule, from the synchronized slot-busy levels through the
firing index into `firing_depart`, 6.2 ns of which about 1.1 ns is logic; the other
seeds meet it with 8 to 21 % in hand. The schedule did not change, so the miss is the
placement of a larger unit, and the script fails on it.
