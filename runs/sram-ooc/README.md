# SRAM corner turn, out of context

`tb/sram/synth.sh 2` synthesizes `corner_turn` alone with `synth_ecp5` and places
and routes it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context`, seeds 1 and 2 side by side, every clock at 4/3 of its rate
(`tb/sram/clocks.py`). The SRAM clock target is therefore 200 MHz for a 150 MHz
clock. `tb/sram/fmax.py` reads the routed Fmax lines and fails unless every clock
passes on at least one seed. `tb/sram/synth.sh 3` builds the replica store with its
output register.

## Results

| Run | LUT4 | FF | LUT RAM | DP16KD | SRAM clock s1 / s2 | processing s1 / s2 | capture 0 s1 / s2 | capture 1 s1 / s2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| before, latency 2 | 6,137 | 4,195 | 128 | 28 | 106.9 / 109.6 | 79.2 / 83.2 | 177.2 / 165.7 | 174.7 / 171.4 |
| after, latency 2 | 4,416 | 3,753 | 178 | 28 | 123.0 / 118.2 | 172.6 / 162.2 * | 190.0 / 191.3 | 172.4 / 195.3 |
| after, latency 3 | 4,444 | 3,787 | 178 | 28 | 127.4 / 131.7 | 145.2 / 140.7 | 189.7 / 172.9 | 204.7 / 192.6 |

Fmax in MHz against 200 (SRAM), 133.3 (processing) and 160 (capture). The control
clock passes by a wide margin in every run. nextpnr counts 7,731 TRELLIS_COMB before
and 6,278 after, which includes the LUT RAM and carry cells. The figure marked * does
not time the replica check at latency 2, because that path now ends at an output
port (see below).

## Cause and fix

Before, the worst SRAM path ran from the arbiter's state through the pending write
compares, the priority list, the grant and the packer's output queue into the clock
enables of the three 84-bit queue slots, about ten logic levels of which 7.1 ns of
9.4 ns were routing:

```
ERROR: Max frequency for clock       'sram_clock': 106.91 MHz (FAIL at 200.00 MHz)
Info: 2.29 ns logic, 7.06 ns routing
```

Every input of the priority list is now a flip-flop. The promotion flags are set
in the cycle in which the count reaches 16. The read hold flags are computed a cycle
ahead, from the address that each read register will hold, against the write being
issued and the write in the issue register, and the last choice between those flags
is a single mux. The capture queue and the host queue moved to LUT RAM with
pointers, so a grant now moves two pointer bits instead of enabling 250 flip-flops.
Capture words are coded as they enter the queue and host words as they enter theirs,
which keeps the encoder off the command mux. The priority and cancel rules of the
protocol are unchanged, and `tb/sram/tb_sram_arbiter.sv` still sees every issue in
the cycle the directed cases give (read hold at c+3, the promoted host write at
c+21).

Each later run showed the next path, and each was cut the same way:

| Step | SRAM clock s1 / s2 | Worst path after the step |
| --- | --- | --- |
| registered flags, LUT RAM queues | 91.4 / 94.3 | stager address adders into the new hold compares |
| stream address kept one step ahead | 110.6 / 104.3 | packer round robin into the capture FIFO pops |
| round robin registered one-hot | 112.6 / 107.9 | ECC check in one cycle behind the pin retiming |
| syndrome registered, correction on the way out | 113.8 / 114.5 | lane unpacking into the prefetch FIFO parity |
| register in front of each prefetch FIFO, pass end flag | 112.9 / 115.6 | correction into the stager's index decode |
| index entries registered | 106.9 / 107.7 | lane push and pop across the die |
| lane liveness registered, replica check moved | 118.3 / 107.5 | host compare into the scrubber's move |
| scrub cancel seen a cycle later | 108.7 / 117.0 | check result into the scrubber's move |
| scrub decision registered (final) | 123.0 / 118.2 | priority choice into the scrubber and hold flags |

The area came from the packer, whose per-channel state (64-bit partial word, index,
count and flush word) moved from 648 flip-flops to LUT RAM, and from the two
scrubbers, which now fix the check bits from the syndrome instead of recoding the
word. Every SECDED code that protected a word before still does, and the capture
words are now coded earlier than before.

The replica store's lane read port reached only 79 MHz because the block RAM's own
output delay (4.26 ns) left 3.2 ns for the check. The raw word is now registered
first, and at latency 2 the checked word leaves without a register, to be
registered by the lane's replica port, which does so at once. With a register on
the output, as in that port, the store alone reaches 168.6 MHz at 133.3 MHz
(scratch wrapper, seed 1). The error and correction flags leave the same way and
also feed the processing-domain event counter of the control unit. With latency 3
the store closes by itself (145.2 and 140.7 MHz), and each lane must then delay its
spectrum, exponent and error tag by one more cycle to meet the replica bin.

`tb/sram/run.sh --mutants` passes on the final sources: lint, read_slang, all seven
testbench runs and every one of the 19 planted faults, including `capture_code`,
which drops the capture words' check bits and is caught by the new check-bit test
of `tb_corner_path`.

## Still failing

The SRAM clock misses 200 MHz on both seeds, at 123.0 and 118.2 MHz, and at 127.4
and 131.7 MHz in the latency 3 netlist, whose SRAM logic is the same, so the spread
between runs is placement. The worst paths now have four or five logic levels, and
routing is 6.5 to 6.8 ns of about 8.3 ns, because the choice drives the command
register, the pending write compares, the scrubber and three requesters that the
placer spreads over the die:

```
Info: Critical path report for clock 'sram_clock' (posedge -> posedge):
Info: 1.68 ns logic, 6.45 ns routing
```

The next step is to register the grants, so that each requester sees its own
flip-flop one cycle after the decision and the choice drives only the issue
register. The requesters must then count a granted word from the registered grant,
which changes their request registers and was not done in this run.

## Not checked

The latency 2 check-to-lane path is timed only in the scratch wrapper, not in the
top level. Hold was not reported by these out-of-context runs. The Murphi models
were not rerun, since no rule changed.

# Second pass: capture FIFO heads and library-only holds

The tree had moved on since the run above. A fresh `tb/sram/synth.sh 2` on the
unchanged sources gave 98.3 and 100.2 MHz, with the capture FIFOs now in block RAM
(36 DP16KD instead of 28). Both seeds failed on a path that starts at a capture FIFO's
block RAM and runs through the FIFO's parity check, the packer's eligibility and its
round robin:

```
Info:   clk-to-q  4.26  4.26 Source writer.capture[7].fifo.memory.0.0.DOB9
Info: 5.88 ns logic, 4.30 ns routing
ERROR: Max frequency for clock       'sram_clock': 98.26 MHz (FAIL at 200.00 MHz)
```

nextpnr models the DP16KD without its output register at 4.26 ns from clock to data.
In a scratch design of one DP16KD and one LUT in front of a flip-flop, the read path
alone reached 181.7 MHz, and 650 MHz with `REGMODE` set to `OUTREG`. yosys maps every
inferred block RAM with `NOREG`, so nothing may follow a block RAM read in the SRAM
domain but a flip-flop.

## Fixes

| Step | SRAM clock s1 / s2 | Worst path after the step |
| --- | --- | --- |
| start, unchanged sources | 98.3 / 100.2 | capture FIFO block RAM into the packer's eligibility |
| head register behind each capture FIFO, FIFO parity check replaced | 119.3 / 118.0 | choice into the stager's load and the hold flags |
| lane hold compares removed | 130.8 / 124.9 | capture queue address into the staging hold compare |
| capture writes dropped from the hold compares (final) | 133.9 / 135.5 | packer choice into the FIFO's fetch, and the check stage into the choice |

Each capture FIFO's word now goes straight into a head register, and the packer
looks only at that register. The FIFO's own parity check sat between the RAM and that
register, so it is no longer used. The sample keeps its own per-mantissa parity, and
one extra bit stored with the word covers `first` and `last`.

The lanes and capture stay below the library, and host and scrub writes stay in it,
so a lane read can never match a pending write. The arbiter compared the lanes'
current address and both next addresses with four writes each, and every hold flag
also compared capture's address. They are gone, and the holds are computed for staging and
scrub reads against host and scrub writes only. A staging read sent below the
library by a bad index entry is no longer held behind a capture write being issued.

Adding the head registers shifted the number of refused capture samples, and with it
a bug showed in the SRAM reset case of `tb_corner_turn`: the read report of the
interval after the reset carried the count flag. The overflow toggles are only reset
by a capture reset, so after an SRAM reset the synchronizers showed an odd toggle
count as a new overflow. Edges are now ignored for the three cycles in which the
synchronizers settle after an SRAM reset, and a planted fault (`overflow_settle`)
removes that guard.

## Results

| Run | LUT4 | CCU2C | TRELLIS_COMB | FF | DPR16X4 | DP16KD | SRAM s1 / s2 | processing s1 / s2 | capture 0 s1 / s2 | capture 1 s1 / s2 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| before | 4,903 | 397 | 6,651 | 4,068 | 114 | 36 | 98.3 / 100.2 | 165.2 / 152.4 | 160.5 / 155.8 | 175.0 / 172.8 |
| after | 4,605 | 398 | 6,355 | 4,305 | 114 | 36 | 133.9 / 135.5 | 155.1 / 158.3 | 184.4 / 166.2 | 172.8 / 172.6 |

Fmax in MHz against 200, 133.3 and 160, latency 2, seeds 1 and 2 side by side. The
control clock passes on every run (264.1 / 233.2 MHz after). LUT4, CCU2C, FF and
DPR16X4 are yosys's counts, TRELLIS_COMB is nextpnr's. Most of the 237 new flip-flops
are the eight head registers of 28 bits.

## Still failing

The SRAM clock misses 200 MHz on both seeds. The two worst paths after the last step:

```
Info:   clk-to-q  0.40  0.40 Source writer.chosen_TRELLIS_FF_Q.Q
Info: 2.26 ns logic, 5.20 ns routing
ERROR: Max frequency for clock       'sram_clock': 133.94 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  0.40  0.40 Source arbiter.repair_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
Info: 1.85 ns logic, 5.53 ns routing
ERROR: Max frequency for clock       'sram_clock': 135.52 MHz (FAIL at 200.00 MHz)
```

On seed 1 the packer's registered choice drives the head pops, which reach the
capture FIFO's fetch and its pointer compare in `async_fifo`. Loading the head
register only while it is empty would cut that path at no cost in rate, because a
channel sits out two cycles after it is taken. On seed 2 the arbiter's choice still
fans out to the command register and, through the grants, to every requester. The
grants were not registered in this pass: every requester would then need a second
request register, and the hold flags a lookahead over both, which changes the issue
timing and the pipeline model. Even with both done, the replica store's port A and
the capture FIFOs read block RAM in the SRAM domain at 4.26 ns clock to data, so
200 MHz needs the RAMs' output registers, which yosys does not infer.

## Not checked

Hold was not reported. No directed test upsets a capture FIFO word, so the new flag
bit is covered only by the parity check on samples that the testbenches send clean.
The Murphi models were rerun unchanged, since no pipeline timing changed (capture and
lanes are one requester there and are never held).
