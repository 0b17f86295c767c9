# ruzizi-dbf

A radiation-tolerant image of an eight-channel SAR elevation beamformer for the
Lattice ECP5 LFE5U-85F, speed grade 8, CABGA554. Eight LVDS lanes of 12-bit I/Q
are deframed and written to an external 72-bit SECDED SRAM while the previous
pulse interval is read back channel by channel. Two compression lanes, built as one
unit with a shared control, range-compress each channel by fast convolution (block
floating point FFT, replica product, IFFT at 2,048, 4,096 or 8,192 points), and the
beam unit normalizes, weights and sums the
eight lines into one beam line, which leaves as 16-bit I/Q on two 400 Mb/s pairs.
The sequencer, header vote and register bank are triplicated.

The design is described in `doc/specification.rst`, its ports, pins, formats and
registers in `doc/interface.rst`, and the review of the plan in
`doc/design_review.rst`.

## Release

This is version 1.0. Its RTL is that of 461990f; the later commits change the flash
image's map, the four-state run's time limit, the upset tables' first line and the
records, and no RTL. Every unit is built at full size, the beam
lines are bit-exact against the model at the top level, and every functional check in
the status table passes, apart from the listed misses. Every unit but the SRAM domain
meets its clocks out of context with a third in hand. The whole design is placed and
routed on four seeds and meets its interface budgets and crossing bounds, but not its
fabric clocks: the processing clock reaches 83.5 MHz against 100 and the SRAM clock
83.2 MHz against 150 (known issue 1).

`make release` ran once as a whole in a clean clone of 461990f and gives every figure
of the status table (161 min on 15 cores, `runs/release`). Of its 34 steps, 25 passed.
The nine that failed are the whole design's clocks and copy placement on each seed
and the SRAM domain out of context (known issues 1 and 2), the upset campaign, whose
script counts the never-injected upset 1 as a failure though every upset it injected
passed, and two faults of the release scripts that the run found: the flash image
overran its 64 Mbit map and the four-state run hit a fixed time limit. Both are mended
(ace5d69, f4cd0ba), and those two steps were run again on the same RTL, as their rows
say.

### Since 1.0

Main carries the redesign for closing the whole design, which is not yet a release.
The capture FIFOs are 64-sample LUT RAM beside each side's pins, with a side packer
that codes each word with SECDED and a field parity and sends it over registered
links to a writer that chooses between the two sides and decides a cycle ahead. The
SRAM arbiter decides a cycle ahead and registers its grant, every requester holds two
offers, and the Murphi models check that timing and the host's library reads. A
frame binds to its interval only while the interval's descriptor is current for its
side, so a channel that misses a frame is back in step at the next interval. Block
RAM is down from 206 to 176 blocks. The compression lanes' shared counters and
tokens have check copies that flag the lines they can spoil, the control's
synchronizers, lane count, header feeder and library status are triplicated,
RAM_CORRECTED and RAM_UNCORRECTABLE count every protected memory, and a scrub
write-back waits while a pass may read its word. Every logic cell has a region in
`constraints/floorplan.json`, the control copies and voters are held in theirs by a
partition of the die, and every routed run writes a report of all failing endpoints
by source and destination unit (`tools/endpoint_report.py`). A header-invalid
line leaves as W zero samples with its flags at the fixed departure, `W > N` is a
header fault, and the stager also flags absent index entries. The lane readers'
debt of a starved pass ends at the next stage request, and a side cut in mid-window
costs only its own channels, which the line's trailer flags as lost. A reset of the
SRAM domain lets every write already issued finish at the pins, and the register
bank reports every library write that such a reset drops, also while PLL 0 is
unlocked and the SRAM clock stopped. A header-invalid line carries the log2 N byte as
received. SCRUB_ADDRESS
and SCRUB_PASSES show the scrubber's progress. The release's place and route runs
without `--timing-allow-fail`. The status rows name
the commit and run of each figure. The whole design of the redesign has not been
routed, and what it has not yet met is in the known issues.

## Building and testing

The test command is

    make test

which `.ci/run` calls after installing what it needs. It runs, five at a time and
each with its own log in `build/logs/`: the Verilator and yosys lint of the whole
design, the model's unit tests, the pin check, every unit testbench, the top-level
testbench on short frames, synthesis of the whole design and nextpnr's packer. It
ends with a line of passed and failed counts.

The top-level cases of `make test` are short forms of at most three intervals
(`tb/top/run.sh short`): short_upsets and short_side_loss split the short case,
resets_sram, resets_processing and resets_control take one domain reset each,
capture_resets_sides and capture_resets_sram split the capture reset case,
weights_short and clock_loss_left_short shorten their cases, missed_header loses one
lane's header, scrub and smoke run whole, scrub_registers reads the scrubber's
registers against its reads on the SRAM bus, the six header cases each send
one header fault followed by a valid interval, the three carry cases end passes
without their last sample (a side lost in mid-window, a window of zero samples, lane
readers held past the next stage request), and reference_stops stops PLL 0's
reference around library writes. The full-length short, resets,
capture_resets, weights, clock_loss and clock_loss_left cases run in `make release`
(`tb/top/run.sh long`). The limit of each top-level case and its time in CI are in
`tb/top/README.rst`. At 999eb22 `.ci/run` took 16 min 32 s from a clean clone on 15
cores, and the longest top-level case 804 s of its 1,800.

Other targets, run outside CI:

| Target | What it does |
| --- | --- |
| `make model` | the two Murphi models of the SRAM port protocol (rumur) |
| `make model-faults` | shows each planted protocol fault caught by the models |
| `make quantization` | the full quantization report of the bit-exact model |
| `make full-sim` | the full-size top-level sequence (6,000 samples, 8,192 points, 2 kHz) |
| `bash tb/top/run.sh long` | the full-length top-level cases that `make test` runs shortened |
| `make four-state` | the four-state run of the top level in Icarus, over the first 150 us of the smoke case (`FOUR_STATE_AFTER_US=1000` to the end of the first beam line) |
| `make ooc-lane` | out-of-context place and route of one compression lane |
| `make pnr SEEDS="1 2 3 4"` | place and route of the whole design, the seeds side by side, each placed and then routed from its placed netlist |
| `make bitstream`, `make multiboot` | the bitstream and the dual-boot flash image with the golden image |
| `make mutants` | the planted-fault table in `tests/cases/mutants/` |
| `make coverage` | line coverage of the unit and top-level testbenches |
| `make netlist-sim` | the smoke case on the synthesized netlist |
| `make crossings`, `make interface-budget` | the clock crossing check and the interface budgets of a routed run |
| `JOBS=8 bash tb/top/run.sh upsets` | the upset campaign of `runs/upsets` |
| `make copies` | the placement check of the control copies on a routed seed (`ROUTED=build/pnr/seedN`) |
| `make release` | every step behind the status table below, in four streams side by side, one log each, with a summary in `build/release/summary.txt` (`flow/release.sh`, about three hours on 15 cores) |

The FPGA tools are those of the machine image (yosys 0.69 with read_slang,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13); `.ci/run` installs Python,
NumPy, pytest and make from Debian's packages and falls back to Debian's FPGA
packages only when a tool is missing. A build folder under /var/cache can be linked
to `build/`; CI starts with an empty one.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `pkg` (shared sizes and formats), `capture`, `sram`, `lane`, `beam`, `output`, `control`, `top`, `golden`, `common`, `ecp5` (cell declarations for synthesis) |
| `sim/` | simulation models of the ECP5 primitives and of the ZBT SRAM, written here |
| `tb/` | one testbench folder per unit, `tb/top` for the whole device |
| `model/` | the bit-exact and double-precision Python models |
| `formal/murphi/` | the SRAM port protocol models |
| `constraints/` | the LPF, generated by `tools/pinplan.py` |
| `flow/` | synthesis and place-and-route scripts |
| `tools/` | pin plan and checks, the host library tool `dbf-library`, report tools |
| `runs/` | records of the runs that decided something |
| `tests/cases/` | test inputs written here |

## Status

Each figure names the commit of the tree it came from and the run that made it. A run
record in `runs/` gives the detail.

| Requirement or check | State | Figure | Commit, run |
| --- | --- | --- | --- |
| Quantization loss at most 0.5 dB below floating point, with 0.2 dB in hand | met in the bit-exact model | worst 0.200 dB over 1,040 cases (all three lengths, replica lengths up to the longest valid, spread of weight phases); per channel 0.185 dB | 1032df3, `make quantization` (the same figures); 461990f, `make release` (`make quantization`), `runs/quantization` |
| SRAM port protocol model-checked before its RTL | met on the registered-grant issue timing | both Murphi models pass (sram_port 2,018,633 states in 35 s, sram_pipe 1,288,907 in 231 s, host reads in the cycle model); nine planted rule faults each caught by the expected assertion | 37c8d0c, `make model`, `make model-faults` |
| Compression lanes bit-exact against the model | met | both lanes with different data, every bin and exponent at 2,048, 4,096 and 8,192 points and across a mode change; twiddle scrub with single, double and collision upsets; one flip of each checked counter and token flags exactly the passes the rule names, every other line bit-exact; 28 of 28 runs | e5034a2, `tb/lane/run.sh` in `.ci/run`; 540210e, `tb/lane/run.sh --mutants` (5 of 5 planted faults caught) |
| Compression lanes out of context, a third above 100 MHz | met on one seed of two with the check copies (known issue 3) | 136.3 / 131.1 MHz against 133 on seeds 1 and 2, hold met (461990f: 133.5 / 141.5) | 540210e, `flow/ooc.sh compression_lane 133`, `runs/unit-ooc/lanes.md`; 461990f, `make release` |
| Beam unit out of context | met on two seeds | processing 147.8 / 154.1 MHz against 133.3, SRAM clock 206.1 / 235.3 against 200, output word 221.8 / 237.8 against 133.3, hold met | 461990f, `make release` (`flow/ooc.sh beam_unit` with `tb/beam/clocks.py`), `runs/release` |
| Capture side with a third in hand | met for the lanes alone; not met with the FIFOs and packer | lanes alone: word clock 170.3 / 165.8 MHz against 160, edge clock 634.1 / 551.3 against 320, hold met (461990f); with FIFOs and packer: word clock 139.9 / 139.7 / 147.1 against 160 (3ac1406), packer SRAM clock 215.3 / 202.1 / 196.2 against 200 with the link check bits (abe7e59), LUT RAM read 3.93 to 4.12 ns against its 10.00 ns bound | 461990f, `make release`; 3ac1406 and abe7e59, `tb/capture/synth.sh`, `runs/unit-ooc/capture.md` |
| SRAM clock domain at 150 MHz with a third in hand | not met (known issue 2) | with both capture packers and links and every clock at its target: SRAM clock 164.0 / 171.6 / 166.6 / 162.3 MHz against 200 on seeds 1 to 4, processing 145.2 to 157.4 against 133.3, capture 194.9 to 221.5 against 160, control 176.6 to 231.2 against 73.3; 323342b, with the library write accounting and the whole log2 N byte: SRAM 160.6 / 152.4 / 153.2 / 146.3; 5d6cb6c, before the reset, carry, header and scrubber mends: SRAM 158.7 / 143.1 / 155.6 / 152.8 (125.7 / 123.0 at 461990f) | 6482af6, `tb/sram/synth.sh 2 1 2 3 4`, `runs/unit-ooc/sram.md`; 323342b and 5d6cb6c, `tb/sram/synth.sh`; 461990f, `make release` |
| SRAM pins on I/O registers | met | every address, control and clock pin on its output register (`sram_adv_ld_n` tied) and every data pin with its output, tristate and input registers in its I/O logic on the SRAM clock, 95 registers in SIOLOGIC, on all four routed seeds | 461990f, `make release` (`make interface-budget` on each seed), `runs/release` |
| Control clock at 55 MHz with a third in hand | met on four seeds for every clock of the unit, control and processing above their figures of 67830b3 (known issue 21) | control 87.0 / 82.4 / 84.6 / 85.2 MHz against 73.3 on seeds 1 to 4 (77.8 / 76.7 / 82.4 / 82.2 at 323342b, 73.2 / 81.1 / 75.6 / 74.9 at 67830b3), processing 175.6 / 163.1 / 185.5 / 177.5 against 133.3 (175.2 / 160.4 / 135.6 / 148.6 at 323342b, 159.1 / 158.1 / 141.6 / 149.5 at 67830b3), SRAM 234.2 to 263.4 against 200, capture 205.4 to 241.5 against 160, hold met; every copy cell inside its rectangle | 2c60bcb, `tb/tmr/place.sh 1 2 3 4`, `runs/unit-ooc/control-single-copies.md`; 323342b and 67830b3, the same |
| Output word clock with a third in hand | met out of context | framer 164.8 / 165.9 MHz against 133 (155.6 / 169.4 at 461990f); the framer with the output FIFO's read side, word slice and gearbox 154.8 / 156.1 (149.3 / 146.2 at 461990f, with the flag toggle); the serializer's I/O cells need their pads and were not placed alone | ec540ec, `flow/ooc.sh output_framer 133 "1 2"`, `tb/output/synth.sh`; 461990f, `make release`, `runs/release` |
| Three control copies kept apart through synthesis | met | three copies of 1,006 flip-flops, every voter fed by three drivers, 1,019 voted feedback bits a copy and 26 from the feed registers beside them (3eefdbb: 991 and 1,005; e5034a2: 953) | 999eb22, `tools/check_tmr_netlist.py` in `.ci/run`; 3eefdbb and e5034a2, the same |
| A single upset in the triplicated control leaves the outputs bit-identical | met at RTL for the copies, their synchronizers, feeder and library status; not for the control flip-flops still held once (known issue 20) | 3,106 upsets, every state, synchronizer, feed and reset-synchronizer flip-flop of each copy, outputs and host-readable registers compared every cycle; VOTER_REPAIRS counts the 3,033 outside the synchronizers; 60 further control upsets at the top level at 461990f, every line bit-identical | 6e422dd, `tb/tmr/run.sh`; 461990f, the upset campaign, `runs/upsets` |
| Copies placed in separate regions | met out of context only; not met in the whole design | out of context every cell inside its rectangle on all four seeds; with the partition the copy check passes on every placed seed of 461990f but none of those placements routed, and the redesigned netlist did not legalise with it (known issue 1); the routed release seeds had 24 errors each | e936c25, `tb/tmr/place.sh`; 117e886 and 3d8757b, `runs/whole-design`; 461990f, `make release` |
| Whole design fits the LFE5U-85F | met, with 84 % of the flip-flop sites used (known issue 23) | 61,360 LUT4 equivalents, 70,204 flip-flops, 1,687 TRELLIS_DPR16X4, DP16KD 176 (85 %, against the plan's 166, known issue 18), MULT18X18D 138 (88 %); 3eefdbb, before the library write accounting, the whole log2 N byte and the timing work of 323342b to 6482af6: 61,195 LUT4 equivalents and 69,789 flip-flops; e5034a2, before the scrubber's registers, the header fault mend and the SRAM pin reset: 60,639 LUT4 equivalents and 69,503 flip-flops; 3d8757b, before the lane check copies: 56,392 LUT4 equivalents and 64,665 flip-flops; 461990f: 53,679 LUT4 equivalents, DP16KD 206, bitstream 1,880,501 bytes compressed (seed 1) | 999eb22, `make synth` in `.ci/run`; 3eefdbb and e5034a2, the same; 3d8757b, `make synth`; 461990f, `make release`, `runs/release` |
| Every clock met after place and route, on four seeds | not met (known issue 1) | the release's place and route without `--timing-allow-fail` stops before placement on the netlist of 67830b3, the datapath region at 105 % of its LUT and flip-flop sites (seeds 1 and 2; 3 and 4 not run); the redesigned netlist (3d8757b) did not legalise with the static placer and was placed on one seed by the heap placer without regions, and its routing had not converged when this state landed (`runs/whole-design`); at 461990f all four seeds routed against the real targets with no hold violation; seeds 1 / 2 / 3 / 4: processing 83.5 / 75.7 / 80.1 / 83.2 MHz against 100, SRAM 75.1 / 81.3 / 79.8 / 83.2 against 150, right capture word 92.1 / 89.8 / 95.4 / 92.6 and left 77.1 / 83.8 / 82.9 / 88.5 against 120, output word 97.1 / 96.9 / 102.4 / 95.5 against 100 (met on seed 3), control 56.6 / 66.5 / 57.3 / 64.7 against 55 (met), both edge clocks met on every seed; netlist and routed configurations byte for byte those of 93b94ba | a4848a4, `make pnr ALLOW_FAIL= SEEDS='1 2'`; 461990f, `make release` (`make pnr SEEDS="1 2 3 4"` with `--timing-allow-fail`), `runs/release`, `runs/whole-design` |
| Every beam line bit-exact at the top level | met in simulation | CI cases (`tb/top/run.sh short`, twenty-three cases of at most three intervals, missed_header and carry_side_cut of four, among them the six header fault cases, the three carry cases, scrub_registers and reference_stops, whose 33 library writes meet stops of PLL 0's reference): 303 passed, 0 failed, no listed miss (3eefdbb: 244 of the first twenty); the full-length long run (short, resets, capture_resets, weights, clock_loss, clock_loss_left) 114 passed, 0 failed at 36b0fb9 (and at 3eefdbb and db87473); full, modes and prefetch 48 passed, 0 failed at 36b0fb9 and at 3eefdbb; pointers (the three pointer upsets of 461990f, five lane register flips and four link word flips, each flagged line and every other line bit-exact): 47 passed, 0 failed at 36b0fb9, at 3eefdbb and at ea18530, and its planted case with a flag left out of the expectation fails as it must; at 461990f, short (short, resets, weights, clock_loss, clock_loss_left, scrub, smoke): 110 passed, 0 failed, no listed miss left, also with the framer's new rule and counts (ec540ec: resets, clock_loss and clock_loss_left ran past the 1,800 s limit on a machine at a load of about 28 and passed when run again from the same build with 4,000 s, about 1,550 s each); full and modes (four 6,000- and two 6,600-sample lines at 8,192 points and 2 kHz, five mode changes): 30 passed, 0 failed; modes alone 15 passed; pointers 17 passed | 999eb22, `.ci/run`; 36b0fb9, `JOBS=6 bash tb/top/run.sh long`, `JOBS=3 bash tb/top/run.sh full` and `JOBS=3 TOP_LIMIT=3600 bash tb/top/run.sh pointers`; 3eefdbb, `.ci/run`, `JOBS=6 bash tb/top/run.sh long` and `JOBS=3 bash tb/top/run.sh full`; db87473, `JOBS=6 bash tb/top/run.sh long`; 3eefdbb, `JOBS=3 TOP_LIMIT=3600 bash tb/top/run.sh pointers`; ea18530, the same and `pointers_planted`; 461990f, `make release` (`make test`, `tb/top/run.sh full`, `modes`, `pointers`); 0bac61e, `JOBS=3 bash tb/top/run.sh short`; `runs/release` |
| Departure at constant latency | met in simulation | 950.35 to 950.38 us after the interval start, spread at most 25.6 ns in every short case and 19.9 ns in the full case (950.3578 to 950.3778 us at 36b0fb9 and at 3eefdbb), measured from the start corrected by the side offset while a side is lost; against the lost side's own timing a stale offset would move it by about 25 ns an interval of loss (known issue 4) | 36b0fb9 and 3eefdbb, `tb/top/run.sh full`; 461990f, `make release` (`make test`, `tb/top/run.sh full`); 4e55b57, `runs/top-sim/clockloss.md` |
| SRAM bus load at most 70 % | met in simulation | 48.0 % of the data halves an interval at 6,000 samples, 52.8 % at 6,600, 69.6 % over the worst 10 us in the full case and 69.5 % in the prefetch case (W = 3,500 to 6,000, prefetch low-water marks 1,109, 712 and 450 samples, no dry cycle); 461990f: 48.0 %, 52.8 % and 69.8 % | 36b0fb9, 3eefdbb and cf18a29, `JOBS=3 bash tb/top/run.sh full` (full, modes, prefetch: 48 passed, 0 failed, the same figures); 461990f, `make release`, `runs/release` |
| Rates: eight lanes at 16 MS/s, 2 kHz, 384 Mb/s out | met in simulation | 2000.1 Hz, 384.0 Mb/s of payload at 6,000 samples (422.4 at 6,600); capture writes of a window take 15.94 to 15.97 MS/s a channel from first to last write, against 16.036 to 16.053 measured at 461990f (known issue 24) | 36b0fb9, 3eefdbb and cf18a29, `tb/top/run.sh full` (the same rates); 461990f, `make release`, `runs/release` |
| Later change: 6,600-sample window | simulated, not closed | two 6,600-sample lines bit-exact in the full run, bus load 52.8 % an interval, prefetch low-water mark 290 samples, no dry cycle | 36b0fb9, 3eefdbb and cf18a29, `tb/top/run.sh full`; 461990f, `make release` |
| Single upsets in every protected RAM leave the lines bit-identical | met in simulation | 200 single upsets, 20 in each of ten RAMs, every one injected, and 60 in the control copies, all lines bit-identical | 9472c55, `JOBS=5 bash tb/top/run.sh upsets` (57 min, the same tables as at 06179bc and 5d0c2a1); 06179bc (RTL of 3eefdbb), the same; 5d0c2a1, the same (38 runs and 2 baselines, 59 min); 461990f, `make release`; `runs/upsets` |
| Double upsets counted and their lines flagged | met in simulation | every one of the 200 drawn doubles injected; every double that a reader took was counted and flagged every line that read it, in all ten RAMs (192 of the 200 were read, upset 1 among them), and the campaign exited 0 | 9472c55, `JOBS=5 bash tb/top/run.sh upsets` (57 min, the same tables as at 06179bc and 5d0c2a1); 06179bc (RTL of 3eefdbb), the same; 5d0c2a1, the same; 461990f, `make release`; `runs/upsets` |
| Lane training from any tap, clock loss and return | met on both sides | edge at tap 0 and across the tap range on both sides in `tb/capture`; after a three-interval loss of either side the side is clean again 1 or 2 intervals after its clock returns (limit 10) | 461990f, `make release` (`tb/capture/run.sh` and clock_loss, clock_loss_left in `make test`) |
| Line coverage at least 90 % | met | 97.9 % of lines (3,305 of 3,375), 35 excluded lines listed with their reasons | 461990f, `make release` (`make coverage`), `tb/coverage/README.rst` |
| Netlist smoke test | met at 06179bc; not remade on the merged tree | the synthesized netlist (61,195 LUT4 equivalents) with cell models written here sends the smoke case byte for byte, departure 950.373 us, and the planted byte is caught; at 9472c55 the netlist's Verilator build (`--output-groups 0`) failed, because the bench's end-of-run fork was split from its join across two functions, and with the fork replaced by a flag the same Verilator build of the RTL with those options passes, but the netlist build and run were not made again | 06179bc (RTL of 3eefdbb), `make netlist-sim`; 461990f, `make release` |
| Clock crossings listed from the routed netlist and bounded | met on four seeds | 135 crossings, 2,029 loads, every one synchronized and inside its bound on seeds 1 to 4; the SRAM read data do not cross a clock; the check names a planted crossing and fails with its bounds quartered | 461990f, `make release` (`make crossings` on each seed), `runs/release` |
| External interface timing budgets | met on four seeds, on assumed part and board figures | SRAM write data and drive enable on +1.63 ns, drive enable off +6.83 ns, read setup +3.10 ns and hold +0.77 ns (known issue 14), address and control +1.63 ns; lanes +0.38 ns each side, output pairs +4.8 ns; the check fails on seed 3 of bfc80f6, whose data registers are in the fabric | 461990f, `make release` (`make interface-budget` on each seed), `runs/release` |
| Every port has its pin and I/O standard | met | 114 port bits on 126 pins, checked against the Trellis database | 461990f, `make release` (`tools/check_pins.py` in `make test`) |
| Golden image and dual-boot flash | built, not tried on a board | golden image meets its clocks; the flash image for a 128 Mbit part holds the working image, the golden image at 0x800000, the second copy and the jump command, checked slot by slot; the release run's own step failed on the earlier 64 Mbit map, which the working image with its block RAM contents overran | 461990f, `make release` (failed step); f4cd0ba, `make multiboot` on the release run's seed 1, `runs/release` |
| CI from a clean clone with an empty HOME | met | 19 checks passed, 0 failed, in 16 min 16 s on 15 cores; the top-level cases 303 passed, the longest (carry_side_cut) 793 s of its 1,800, every case below half its limit; at 097d838 15 min 41 s (772 s), at 999eb22 16 min 32 s (804 s), at 3eefdbb 15 min 7 s, at 89e5f28 15 min 30 s | 7d58b5e, `.ci/run`; 097d838, 999eb22, 3eefdbb and 89e5f28, the same |
| Planted faults caught by CI | met | 5 of 5 run faults caught; the SRAM domain's own table, 50 of 50 caught (17750bb: 45 of 45) | 3eefdbb, `make mutants` in `.ci/run`; 6482af6, `tb/sram/run.sh --mutants`; 17750bb, the same |
| Four-state run (Icarus) shows no unknown control output after reset | not met on the merged redesign (known issue 29); met to the end of the first beam line at 461990f | 30bb98e: 0 of 179 signals unknown to 1,125 us, lanes trained at 108.6 us, first interval accepted at 127.5 us, but the output domain was never reset in Icarus, so the framer stayed unknown and the first beam line never left; with the bench's output reset pulse (9d8fc6f) an 8 us run resets the framer, but the bench's new check finds the capture domains never armed, so `make four-state` fails over 150 us (be13303), and the whole run has not been made; 461990f: 0 of 221 signals unknown to 1,125 us, first beam line 1,075.3 to 1,078.9 us; the planted unknown caught | 30bb98e, `FOUR_STATE_AFTER_US=1000 make four-state`; 9d8fc6f, a shortened run; be13303, `make four-state`; f4cd0ba, the same on the RTL of 461990f, `runs/release` |

## Known issues

These are open, each with its cause. A failing test stays in its testbench as a listed miss.

1. The whole design misses every fabric clock but the control clock and, on one seed
   of four, the output word clock. Four attempts are recorded in `runs/whole-design`,
   each with its cause: hard blocks anchored by an earlier placement (169df8f), the
   planned floorplan (11767b7), the domain resets out of the logic cones (0275e3e),
   and every unit pipelined at the causes its out-of-context run showed, with the
   SRAM data registers in their I/O logic and three registers in front of each
   capture FIFO (93b94ba, repeated byte for byte by the release run of 461990f). The
   best figures of the last four seeds: processing 83.5 MHz against 100, SRAM 83.2
   against 150, right capture word 95.4 and left 88.5 against 120, output word 102.4
   against 100 (met on seed 3, 95.5 to 97.1 on the others). What limits them is
   distance on a die that the lanes fill, with units that follow whichever block RAM
   they touch. The redesigned netlist (3d8757b) has not been routed: the static
   placer's strict legaliser did not finish in up to two hours with the copies held
   or without any region, because 77 % of the flip-flop sites are used, and the heap
   placer placed one seed of two without regions, whose routing began at 122,138
   overused wires and had not converged when this state landed
   (`runs/whole-design`, "Netlist of 3d8757b"). The release's place and route, now
   without `--timing-allow-fail`, does not place the present netlist (67830b3, 83 %
   of the flip-flop sites): on seeds 1 and 2 the pre-place script stops with the
   datapath region at 105 % of its LUT and flip-flop sites (`runs/whole-design`,
   "Release place and route without --timing-allow-fail"). With a reference pin for
   each PLL (1323a09), only seed 3 of four routed (`runs/clock`).
2. The SRAM domain reaches 164.0 / 171.6 / 166.6 / 162.3 MHz out of context against
   200 MHz on seeds 1 to 4, with both capture sides' packers and links and both
   capture clocks at their 160 MHz (6482af6, `tb/sram/synth.sh 2 1 2 3 4`; 158.7 /
   143.1 / 155.6 / 152.8 at 5d6cb6c before the reset, carry, header and scrubber
   mends, 160.6 / 152.4 / 153.2 / 146.3 at 323342b with them, the library write
   accounting and the whole log2 N byte). Every seed meets the SRAM clock's own
   150 MHz and its figure before the mends, but the unit misses its third in hand
   on every seed. What limits it: the capture packers' FIFO read reset and their
   take from the link across 37 to 51 tiles (seeds 1 and 4), the replica store's
   staging write into its block RAMs across 76 tiles, the writer's decision from
   its chosen parts and the readers' pass end, with 73 to 85 % of their delay in
   routes. The seed-to-seed spread of placement alone is up to 28 MHz
   (`runs/unit-ooc/sram.md`).
3. Out of context the beam unit, the capture sides' SRAM clock and the output word
   clock meet their targets with a third in hand on two seeds, but the compression
   lanes with their check copies meet 133 MHz on seed 1 only (136.3 / 131.1 MHz at
   540210e, the worst path the quarter rotator's select, as before the checks), and
   the capture side's word clock with its FIFOs and packer misses 160 MHz (139.9 /
   139.7 MHz at 3ac1406). The control copies are in their rectangles only out of
   context. The prefetch FIFO's output register is a fabric register, because yosys
   does not place the DP16KD's own.
4. While a side's clock is lost, the interval start follows the other side's stamps
   corrected by the side offset of the last interval with both sides, and the top-level
   testbench measures the departure from that corrected start (25.6 ns of spread in
   `clock_loss_left`, 4e55b57). The offset goes stale while the side is away: at the
   testbench's 50 ppm between the two forwarded clocks the sides part by 25 ns an
   interval, so against the lost side's own timing the four-interval loss would
   spread the departures by about 120 ns, over the 100 ns tolerance. No test checks
   this, and the design cannot follow the drift of a side that it does not see.
5. A line whose header holds an output FIFO double while the framer is out of step
   does not leave at all. Out of step means after a reset of the output domain, or
   after a line whose two trailer words did not both arrive clean in their slots, and
   in that state an uncorrectable word between lines is dropped, because it cannot be
   told from a stray word of a cut line (specification, "Output framer between
   lines"). RAM_UNCORRECTABLE counts the double, but the line has no flag to carry.
6. Host reads are model-checked in the cycle model only. A read waits one cycle at
   the head of the host queue. The upset counters and the library read-back word are
   held once, outside the control copies (specification, "Flip-flops held once", gives
   the reason). The replica and weight store scrubbers count nothing, so a single that
   a scrubber repairs before any read is not counted, and events of one class in the
   same processing cycle count once.
7. VOTER_REPAIRS: two upsets in the same copy in the same cycle cancel in its parity,
   and an upset in a copy's synchronizer is outvoted but not counted, because the
   three synchronizers may see an input edge a cycle apart.
8. A scrub write-back of a library word waits while the sequencer's read window says
   that a pass may read it (specification, "Scrub write-backs against lane reads"),
   so at 2 kHz a replica write-back can wait up to 443 us and a weight write-back up
   to 266 us, and a waiting scrubber checks no other word. The read windows add five
   two-flop crossings that have no routed figure, and the ordering rule has had no
   design review or model check. The `read_windows` check runs in short_upsets,
   weights_short and scrub only.
9. Both PLLs take their feedback from CLKOP over general routing, so fabric delay and
   its jitter are inside each PLL's loop. The golden image's PLL takes its reference
   from the primary network, because the golden image also clocks fabric registers on
   `clk_ref`. The drift of the forwarded clocks' direct path after training is
   assumed (0.10 ns), not measured, and the reference clocks' jitter is not budgeted,
   because neither the board's figure nor the PLL's tolerance is known here. The board
   must drive both reference pins (`clk_ref` on N21, `clk_ref_control` on N6).
10. Pipeline registers of the data path carry no protection; an upset there can spoil
    samples of one line without a flag. The counters, modes and tokens that the two
    lanes share are checked against copies and flag both lines of the pass they
    spoil, but a few cases remain open (specification, "Shared counters and
    tokens"): a flip that removes a pass's first loses its line without a flag, the
    lanes' output registers are not checked, and the top-level `pointers` run flips
    one bit of five lane registers and of two link word registers, in pass 2 only
    and on the left side only (no BFP offset, token count, queue LUT RAM entry or
    skid register).
11. The four-state run needs Icarus forms of about ten modules under `__ICARUS__`;
    yosys proved nine equal, and the rest rest on Verilator runs with those forms.
12. The golden image's fallback has not been tried on a board; no board is available.
13. The requirements' unit estimates are not met: the two lanes take about 44,000 LUT4
    equivalent against 27,000, the beam unit about 5,600 against 3,000 and the corner
    turn about 6,500 against 4,300, mostly for the word widths and the pipelining.
14. The SRAM read data are caught on the SRAM clock itself, and the read budget's hold
    margin (0.77 ns) rests on the assumed board traces of 1.0 ns each way and the
    part's tDOH of 1.5 ns, and traces shorter by more than 0.38 ns each way leave none
    (interface document, "SRAM").
15. A first word opens on the latest descriptor only while that descriptor is current
    for its side, counted in the side's own time, which stops while its intake holds a
    word that the writer has not taken (specification, "Binding a frame to its
    interval"). If a side were held for more than about 440 us between a descriptor
    and the next frame, a channel that missed that frame could still open on it for
    one interval; those frames overflow and carry the count flag, and the channel is
    back in step at the next interval. The rule was written against a writer that
    decides in the cycle after its intake and merged with the one that decides two
    cycles later (b65d4ab); the corner path and corner turn benches pass on the merge,
    and the `missed_header` case runs in CI.
16. The side packer's word register (`emit_word`, one cycle a word) and the writer's
    intake fields after their parity check carry no check, so an upset there can still
    spoil a sample or a frame without a flag (specification, "Link word checks"). A
    field error near the end of a window can flag the next line as well. The LUT RAM
    read crossing is listed and bounded by the crossing check (3.93 to 4.12 ns against
    10.00 ns on the routed capture side harness), but not yet on a routed whole design.
17. Only the three control copies and their voters are held in their regions, by a
    partition of the die, and fixed LUT and flip-flop pairs pull them there. Every
    other unit has its region as a label that the region check reports against,
    because the static legalizer ran for over an hour with all ten regions held and
    the heap placer stopped on a capture flip-flop (`doc/floorplan.rst`). The capture
    regions were widened to 1,064 and 837 tiles to take each side's FIFOs and packer
    (62 and 79 % of their LUT places at 3d8757b), and the plan's free third is not
    kept everywhere. At 3d8757b the 407 voter LUTs that feed all three copies are
    packed with copy 1's registers, at the bottom of the stack, so their paths to copy
    0 cross the stack. The stack order should follow the copy that holds them.
18. Block RAM is 176 of 208 against the plan's budget of 166 (specification, block RAM
    table): the steps that remain would cost 4,085 logic cells or weaken the twiddle
    tables' protection. Not yet run on the merged redesign: coverage, the multiboot
    flash image and `make release`, so those status rows are still those of 461990f
    or of the branch they name.
19. The lane readers share their credit with capture, so a capture that catches up
    after waiting for its descriptor takes that time from the readers. At 6,600
    samples a prefetch FIFO has 571 SRAM cycles of reads to spare in a pass, which
    covers a descriptor wait of 4.4 us. A lane that misses its start of header holds
    the collection window open for up to 20 us, and the line of the interval being
    read can then run dry and carry the count flag (specification, "Waits of the
    writers and readers"). No test makes that wait.
20. Some flip-flops on the control clock are held once, and one upset in them can
    change the output: the SPI port (138), the clock supervisor (46), the
    control-clock side of the crossings (187 in `control_unit`, about 210 in
    `corner_turn`) and the `control_reset` synchronizer. A write strobe raised
    outside a frame repeats the last frame as a write, a supervisor upset resets a
    side's capture for 100 us, a crossing upset can lose or move one interval's
    line, and the reset synchronizer resets all of them. The requirements' unit table
    holds the SPI port and the clock supervision once, and nothing here is
    triplicated yet (specification, "Flip-flops held once", design review T5). The
    three feed registers of the header byte and lane stamp sit together beside the
    feeder's multiplexers, not in their copies' regions, so an upset of two of them
    in one cycle is not masked.
21. Out of context the control unit's figures move by several MHz with any change to
    its netlist, because its worst paths are mostly routing through the voter band.
    At 2c60bcb every clock meets its target on seeds 1 to 4, and the control and
    processing clocks are above their figures of 67830b3, but seed 2's control clock
    only just (82.4 against 81.1 MHz). The
    merged tree of 323342b had fallen below that figure on seed 2 (76.7 MHz) and
    below the processing figures of seeds 3 and 4 (135.6 and 148.6 against 141.6 and
    149.5 MHz), the processing paths without a change in their RTL. The control
    clock's worst paths run from a copy through the accept voter into the
    earliest-stamp walk of `SEARCH`, the filing of a header or the start adder, seven
    or eight LUTs behind the voter (`runs/unit-ooc/control-single-copies.md`). 55 MHz
    and 100 MHz are met with 49 % and 63 % in hand. The whole design has not been
    placed and routed with the change. The schedule's rework was shown equivalent to
    the earlier one with yosys `equiv_induct` and start acceptance's by a random
    side-by-side simulation (four seeds of 2 million cycles), but neither check is
    committed, so only the unit and top-level benches guard them.
22. The writer applies its decision a cycle after making it, so a dropped word's
    overflow mark is lost if a descriptor binds that channel's already ended
    provisional frame in the very next cycle (e4b6600). No testbench makes that case.
23. The redesign's additions cost flip-flops and logic: the lanes' check copies about
    3,500 LUT4 and 4,000 flip-flops, the capture FIFOs and packers with their check
    bits about 3,000 flip-flops, the triplicated control 313 LUT4 and 174
    flip-flops, and SCRUB_ADDRESS and SCRUB_PASSES with their crossing 382 LUT4
    equivalents and 266 flip-flops (6e422dd against e5034a2). At 3d8757b, before
    the check copies, 77 % of the flip-flop sites were used and the static placer's
    legaliser did not finish (known issue 1).
24. In the full case of cf18a29 the capture writes of a 6,000-sample window span
    376.0 to 376.5 us (15.94 to 15.96 MS/s a channel from the first write to the
    last), where the release run of 461990f reported 16.036 to 16.053 MS/s. The lines
    are bit-exact and the capture FIFOs never hold more than 2 samples, so no sample
    is lost, but the cause of the difference (the longer capture path, the writer's
    one word of a side in three cycles, or the measure itself) has not been found.
25. The SRAM domain's reset synchronizer asserts its last two stages on an SRAM clock
    edge, so that a reset never clears the issue register in the middle of a command
    and every issued write finishes at the pins (`runs/sram-reset`). Its reset
    therefore rises only while the SRAM clock runs, up to two SRAM cycles after its
    cause. An upset of its last stage can still raise it at any time, and the issue
    register is then safe only if the reset's path through the gate beats the path
    through the grants' asynchronous clear, which no timing report compares. Because
    PLL 0 can stop the SRAM clock, the other domains take the SRAM domain as in reset
    from `sram_down`, the OR of the synchronizer's stages, and the register bank holds
    a library write until the arbiter's issue toggle moves. That toggle is a single
    flip-flop without reset: an upset of it while a write is pending, followed by a
    reset that drops the write, would leave the drop unreported. The report of a
    dropped write also relies on the SRAM reset ending at least one SRAM cycle after
    the last command it lets through, which the synchronizer gives, and on the bank
    deciding one control cycle later (`runs/top-sim/reference_stops.md`).
26. The header fault mend leaves some cases unmodelled or untested. The stager still
    stages the library entries that a faulty header names, so for an absent replica it
    reads from word 0 of the interval data, and an SRAM double there would flag the
    zero line, which the model does not. The model calls a weight set too short for W
    invalid, and neither the RTL nor the specification does. No top-level case covers
    these, an absent weight set or a W of 8,192 or more (`runs/top-sim/header_faults.md`).
27. A side reset without a clock loss sets the same lost flag in the line it cuts as
    a clock loss, because the SRAM domain sees only the side's reset. An interval whose
    reads have not started when the next descriptor arrives may zero a channel whose
    data were complete, and after an SRAM reset the next line is flagged but not
    zeroed. The normal schedule reaches neither, and no case makes them. The
    carry_held_reader case holds the lane readers by forcing a corner turn signal from
    the bench, because no pin can hold them (`runs/top-sim/lane_carry.md`).
28. SCRUB_ADDRESS and SCRUB_PASSES cross into the control copies through one
    handshake whose receiving registers are held once, so an upset there shows a wrong
    value until the next transfer (under 0.2 us). The upset campaign does not draw
    the new bank fields or `log2n_upper`, which were added on top of the copies' state
    (the copies' injection bench does), and it draws start acceptance bits below 830
    while that state now has 819, so a new draw could name a bit that does not exist
    (no committed row does). The top-level case reaches the end of the
    library by depositing the scrubber's address from the bench, and no routed design
    has checked the new crossing (`runs/top-sim/scrub_registers.md`).
29. In the four-state run (Icarus) on 30bb98e the first beam line never left. The
    reset synchronizers start at their set value, which Icarus applies at time 0
    without an edge, and the output word clock is held while the output reset is
    high, so the word reset synchronizer was never set and the framer stayed
    unknown. Verilator and the configured device both reset it. The bench now pulses
    the output reset as it does the other domains' and fails any domain whose checks
    it never armed (9d8fc6f, seen to fail with no forced reset). With that check the
    run fails even over its first 150 us (`make four-state` on be13303): the
    capture domains are never armed, because their
    synchronizers also start set without an edge and the bench arms a domain on a
    rising edge of its reset. A pulse of both capture synchronizers at 5.5 us did
    not arm them, since their reset is already high then. Arming on the reset's
    level, or an edge after power-up, remains to be done, and the whole 1,125 us run
    has not been made.
