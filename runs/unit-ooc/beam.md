# Beam unit out of context at efa7068

The beam unit was synthesized alone and placed and routed out of context on the
tree of commit efa7068, on seeds 1 and 2, with the same tools and settings as the
run of every unit at 0275e3e (see the README here). The commands were

```
bash flow/ooc.sh beam_unit 133 "1 2"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json build/ooc/beam_unit/beam_unit.json --freq 133 --placer static --seed <seed> \
  --pre-pack tb/beam/clocks.py --report <report> --write <routed> --log <log> \
  --quiet --timing-allow-fail
```

and the second one, which routes the same netlist with the SRAM clock at 200 MHz
and the processing and output word clocks at 133.3 MHz, is the run that decides.
As at 0275e3e, both runs gave the same figures to the last digit. A fresh synthesis
of the committed tree gave a netlist byte for byte equal to the one that was routed.
Every clock meets its target on both seeds, and no routed log reports a hold
violation.

## Causes and fixes

**Processing clock, staging head into the output FIFO.** The staging FIFO is LUT
RAM with an unregistered read, and its head went through the crossing encoder into
the output FIFO's LUT RAM in one cycle. We now encode the word as it enters the
staging FIFO, which holds the 43-bit code word, so the output FIFO is written
straight from the staging head. No cycle is added. The path then ended in the
normalizer of lane 0, where the clamped shift selected from the mantissa's
lost-bit chain (`raw_shift -> overflow_re`, 21 steps). That chain and the top-value
compare are now registered beside the shift, and the select uses the cycle that the
overflow flag used to spend in a delay register, so `beam_weighting` keeps its ten
cycles.

**SRAM clock, the scrubber's class.** The RTL already registers the syndrome before
the class, but Yosys turned the table of correctable syndromes in
`beam_ecc_correct` into a ROM (`memory_bmux2rom`), merged the syndrome register
into its read port as an address register (`memory_dff`) and mapped it back with
the register behind the table. The scrubbed code word thus ran through the syndrome
tree and the table into `scrub_single`. The same happened in every `beam_ecc_check`.
The class is now taken from the two one-hot decodes of the syndrome halves that the
correction already uses, no ROM is inferred, and the syndrome register stays where
the RTL puts it. A first form, one compare per column, did not collapse and left
eight LUT levels behind the register.

**SRAM clock, the weight store's port A.** With the class fixed, two more paths
stood out. The staged word went through the scrubber's multiplexer and the encoder
and then fanned out to the twelve DP16KD of the four banks, with about 2.8 ns of
routing on the last net. The encoded word, its address and the write enables are
now registered before the banks. The other path was the block RAM's own 4.1 ns
clock-to-output into `scrub_raw`. Port A of the weight banks now reads through the
DP16KD output register. Yosys does not infer that register, so `beam_ram` places
the DP16KD cells itself under synthesis (`REGISTER_A`), and simulation keeps the
behavioural array with an extra register. The scrubber waits the two extra cycles
in `SCRUB_ADDRESS` and `SCRUB_RAM`, takes nine SRAM cycles a word, and a staged
weight lands at the third SRAM clock edge instead of the second. The synthesized
`beam_ram` with `REGISTER_A` was simulated against its behavioural form with the
DP16KD model of the netlist testbench (16,016 random reads on both ports, no
mismatch, and the form without the register fails the same check).

```
Info: Max frequency for clock   'sram_clock': 226.96 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'output_clock': 217.63 MHz (PASS at 133.32 MHz)
Info: Max frequency for clock        'clock': 139.39 MHz (PASS at 133.32 MHz)
```

(seed 1). The worst paths left are these:

```
seed 1  processing  output_fifo.write_clear ... -> output_fifo.write_gray: 7.17 ns, 2.54 ns logic, 4.64 ns routing
seed 2  processing  output_fifo.write_clear ... -> output_fifo.write_gray: 7.02 ns, 2.50 ns logic, 4.51 ns routing
seed 1  SRAM        weights.scrub_fixed -> weights.write_code: 4.41 ns, 13 steps
seed 2  SRAM        weight_write -> weights.write_code: 4.29 ns, 11 steps
```

The processing clock now ends in the output FIFO's restart. The FIFO's write count
is subtracted and compared in one carry chain, decides `output_restart`, and that
clears the write pointer ahead of its increment and its Gray code, with 0.33 ns in
hand on seed 1.

## Before and after

| Clock | Target (MHz) | 0275e3e, seeds 1 / 2 | efa7068, seeds 1 / 2 |
| --- | --- | --- | --- |
| processing | 133.3 | 131.0 / 135.9 | 139.4 / 142.6 |
| SRAM | 200 | 154.2 / 157.0 | 227.0 / 233.0 |
| output word | 133.3 | 242.1 / 207.9 | 217.6 / 210.0 |

| Cells | LUT4 | CCU2C | FF | LUT RAM | DP16KD | MULT18X18D | TRELLIS_COMB packed |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 0275e3e | 3,967 | 554 | 6,251 | 31 | 58 | 24 | 5,393 |
| efa7068 | 3,968 | 554 | 6,412 | 33 | 58 | 24 | 5,406 |

The 161 flip-flops are the weight store's port A registers and the normalizers'
lost-bit registers, and the two LUT RAM cells hold the wider staging words. Of the
58 DP16KD, the twelve of the weight banks use the output register on port A.

## Whole design and tests

`make synth pack` on the tree of efa7068 synthesized and packed the whole design:
53,528 LUT4 equivalents, 61,336 flip-flops, 206 DP16KD (99 %) and 138 MULT18X18D.
`bash tb/beam/run.sh` passed (8 own lines, the full-size model line and 4,872 SECDED
checks), `tools/lint.sh` passed, and the planted fault m008 in the scrubber is still
caught (`python3 tools/mutants.py run --id m008 --skip-baseline`).

`JOBS=2 bash tb/top/run.sh short` on efa7068 failed, 12 passed and 89 failed. Five of
its six cases ran into the limit of 1,800 s each, because the script runs the six
side by side and the machine was at a load of about 20. Only scrub (11 checks) and
the planted missing expected file passed, so that run tells nothing about the other
cases. The simulator of that build was then run on each remaining case with the
case's own arguments and a limit of 3,600 s, three at a time:

| Case | Checks passed | Departure offsets (us) | Wall time (s) |
| --- | --- | --- | --- |
| short | 16 of 16 | 950.358 to 950.378 | 1,223 |
| resets | 22 of 22 | 950.352 to 950.372 | 1,195 |
| weights | 13 of 13 | 950.358 to 950.378 | 952 |
| clock_loss | 19 of 19 | 950.353 to 950.378 | 1,287 |
| clock_loss_left | 18 of 19 | 950.208 to 950.373 | 1,252 |

With scrub and the planted file from the first run that makes 100 passed and 1
failed, the failure being the listed miss `clock_loss_left departure_offset` with
the same spread of 164.7 ns. Every line matches the model, except the two lines of
the resets case that its SRAM reset cuts, which carry the count flag as that case
requires. The
departure offsets lie inside the 950.35 to 950.38 us recorded at 42b5d92, apart from
that listed miss. The check of the script itself still fails on a loaded machine,
and a run on an idle one is still owed.

## Not run or still open

The output word clock has lost some of its margin on seed 1 and is still far above
its target. These runs are out of context only, so the weight store's port A
registers and the restart path were not timed in the whole design, and the netlist
testbench (`make netlist-sim`) was not run on the new DP16KD cells. The upset
campaign was not run again. Its upset 197 pairs the output FIFO's parity bit with
bit 20, which the last campaign judged a single to the code, and it must now flag
its line. The intermediate runs that found the normalizer and the port A paths were
made on trees between the commits and are not tabulated.
