# Release 1.0 run at 461990f

`make release` (`flow/release.sh`) ran once as a whole in a clean clone of commit
461990f, with an empty HOME, on the 15 cores of the build machine. It took 161 min 49 s
of wall time (1,151 min of CPU). Every step ran to its end and left one log; the
summary that the script writes is below, in the order in which the steps ended. The
script exited with a failure, as it must while any step fails.

```
synth                  PASS                576 s  make synth PYTHON=python3
test                   PASS               1425 s  make test PYTHON=python3
model                  PASS                 75 s  make model
model-faults           PASS                 27 s  make model-faults
quantization           PASS                 84 s  make quantization PYTHON=python3
ooc-lanes              PASS               2103 s  bash flow/ooc.sh compression_lane 133 '1 2'
pnr                    FAIL (exit 2)      2251 s  make pnr SEEDS='1 2 3 4' PYTHON=python3
ooc-beam               PASS                148 s  PRE_PACK=tb/beam/clocks.py bash flow/ooc.sh beam_unit 133 '1 2'
crossings-1            PASS                 43 s  make crossings ROUTED=build/pnr/seed1 ...
budget-1               PASS                  9 s  make interface-budget ROUTED=build/pnr/seed1 ...
copies-1               FAIL (exit 2)         5 s  make copies ROUTED=build/pnr/seed1 ...
crossings-2            PASS                 45 s  make crossings ROUTED=build/pnr/seed2 ...
budget-2               PASS                  8 s  make interface-budget ROUTED=build/pnr/seed2 ...
copies-2               FAIL (exit 2)         6 s  make copies ROUTED=build/pnr/seed2 ...
ooc-sram               FAIL (exit 1)       136 s  bash tb/sram/synth.sh 2 1 2
crossings-3            PASS                 46 s  make crossings ROUTED=build/pnr/seed3 ...
budget-3               PASS                  9 s  make interface-budget ROUTED=build/pnr/seed3 ...
copies-3               FAIL (exit 2)         6 s  make copies ROUTED=build/pnr/seed3 ...
ooc-capture            PASS                 91 s  LPF=build/release/capture_fit.lpf bash tb/capture/synth.sh 1 2
crossings-4            PASS                 59 s  make crossings ROUTED=build/pnr/seed4 ...
budget-4               PASS                  9 s  make interface-budget ROUTED=build/pnr/seed4 ...
ooc-output             PASS                 21 s  bash flow/ooc.sh output_framer 133 '1 2'
copies-4               FAIL (exit 2)         6 s  make copies ROUTED=build/pnr/seed4 ...
bitstream              PASS                  4 s  make bitstream && ls -l build/pnr/dbf_top.bit
multiboot              FAIL (exit 2)        22 s  make multiboot
ooc-output-side        PASS                 30 s  bash tb/output/synth.sh
top-full               PASS               1132 s  bash tb/top/run.sh full
ooc-control            PASS                288 s  bash tb/tmr/place.sh 1 2
coverage               PASS               2509 s  make coverage
top-pointers           PASS               1254 s  bash tb/top/run.sh pointers
top-modes              PASS               1224 s  bash tb/top/run.sh modes
four-state             FAIL (exit 2)      1504 s  FOUR_STATE_AFTER_US=1000 make four-state
netlist-sim            PASS               2150 s  make netlist-sim PYTHON=python3
upsets                 FAIL (exit 1)      5199 s  JOBS=5 bash tb/top/run.sh upsets
```

## The failed steps

- **pnr** and **copies-1 to 4**: the known misses of the whole design. Every fabric
  clock but the control clock misses on every seed (the output word clock meets on
  seed 3), and no seed holds the control copies in their rectangles (24 errors on each).
  The netlist and all four routed configurations are byte for byte those of the run
  of 93b94ba recorded in `runs/whole-design`, so the figures are the same to the last
  digit.
- **ooc-sram**: the SRAM clock of the SRAM domain misses 200 MHz out of context on
  both seeds (125.7 / 123.0 MHz).
- **upsets**: every single upset left every line bit-identical and every double that a
  reader took was counted and flagged every line that read it. The campaign script
  exits 1 because upset 1 of the committed draw is never injected (capture does not
  write its word in that interval), which it counts as a failure.
- **multiboot**: a fault of the flash packing, found by this run. The working image,
  which ecpmulti writes uncompressed with its block RAM contents, is 2.41 MB, so in
  the old 64 Mbit map of 2 MiB slots its second copy at 0x600000 ran past the end of
  the flash, and ecpmulti wrote a 4.3 GB file with no jump command in the last 256
  bytes; the layout check failed on it. ace5d69 packs the image for a 128 Mbit part
  (working image at 0, golden at 0x800000, copy at 0xC00000, jump at 0xFFFF00), and
  `make multiboot BUILD=<this run's build folder>` at f4cd0ba, on this run's seed 1
  configuration, passes: working 2,405,485 of 4,194,304 bytes, golden 1,927,977,
  copy 2,405,485, the jump command reading 0x800000. The golden image meets its
  clocks (reference 270.6 MHz against 50, edge clock 1,418.4 against 200, word clock
  396.5 against 100).
- **four-state**: a fault of the run's time limit. Icarus was stopped at the script's
  fixed 1,500 s, before the end of the 1,125 us window that reaches the first beam
  line (the run of e43b3ad took 1,989 s). f4cd0ba gives the limit 4 s a simulated us;
  the run again at f4cd0ba, on RTL unchanged from 461990f, is given under "Four-state
  run".

## Figures

Simulation, every check of the CI set (`make test`): 18 passed, 0 failed; the top-level
short cases 110 passed, 0 failed, with the longest case (clock_loss) 1,185 s of its
1,800 s limit; the planted-fault runner caught 5 of 5 faults.

| Step | Figure |
| --- | --- |
| model | sram_port 1,326,665 states, sram_pipe 867,856 states, both pass |
| model-faults | four planted rule faults each caught |
| quantization | 1,040 cases, worst loss 0.200 dB, none over the target (the report is `runs/quantization/quantization.md`) |
| top-full | full and modes sets 30 passed, 0 failed: four 6,000- and two 6,600-sample lines at 8,192 points bit-exact; 16.036 to 16.053 MS/s a channel; 2000.1 Hz; 384.0 Mb/s of payload at 6,000 samples and 422.4 at 6,600; SRAM data halves 48.0 % an interval at 6,000 samples and 52.8 % at 6,600, 69.8 % over the worst 10 us; departures 950.358 to 950.378 us, spread 19.9 ns |
| top-pointers | 17 passed, 0 failed |
| top-modes | 15 passed, 0 failed |
| coverage | 97.9 % of lines (3,305 of 3,375), 35 excluded |
| netlist-sim | the smoke case byte for byte on the synthesized netlist, the planted byte caught, 11 checks passed |
| upsets | 200 single RAM upsets and 60 control upsets, every line bit-identical; 191 doubles read, each counted and its lines flagged (`runs/upsets`) |
| clock loss | after a three-interval loss of either side, the side is clean again 1 or 2 intervals after its clock returns (limit 10) |

Units out of context, two seeds each, hold met on every run:

| Unit | Clock | Target (MHz) | Seed 1 / seed 2 (MHz) |
| --- | --- | --- | --- |
| compression lane | processing | 133 | 133.5 / 141.5 |
| beam unit | processing | 133.3 | 147.8 / 154.1 |
| beam unit | SRAM | 200 | 206.1 / 235.3 |
| beam unit | output word | 133.3 | 221.8 / 237.8 |
| SRAM domain | SRAM | 200 | 125.7 / 123.0 (missed) |
| SRAM domain | processing | 133.3 | 142.8 / 155.8 |
| SRAM domain | capture 0 / 1 | 160 | 201.2 / 187.6 and 196.0 / 167.0 |
| SRAM domain | control | 73.3 | 221.1 / 219.9 |
| capture side | word | 160 | 170.3 / 165.8 |
| capture side | forwarded clock | 320 | 634.1 / 551.3 |
| output framer | output word | 133 | 155.6 / 169.4 |
| output word side | output word | 133 | 149.3 / 146.2 |
| control, copies in their rectangles | control | 73.3 | 82.0 / 79.8 |
| control, copies in their rectangles | processing | 133.3 | 144.3 / 134.0 |

Whole design, four seeds, all routed, no hold violation:

| Clock | Target (MHz) | Seeds 1 / 2 / 3 / 4 (MHz) |
| --- | --- | --- |
| processing | 100 | 83.5 / 75.7 / 80.1 / 83.2 |
| SRAM | 150 | 75.1 / 81.3 / 79.8 / 83.2 |
| right capture word | 120 | 92.1 / 89.8 / 95.4 / 92.6 |
| left capture word | 120 | 77.1 / 83.8 / 82.9 / 88.5 |
| output word | 100 | 97.1 / 96.9 / 102.4 / 95.5 |
| control | 55 | 56.6 / 66.5 / 57.3 / 64.7 |
| edge clocks | 240 and 200 | met on every seed |

Crossings on every seed: 135 crossings, 2,029 loads, each synchronized and inside its
bound, the planted crossing named and the quartered bounds failing. Interface budgets
on every seed: SRAM write data and drive enable on +1.63 ns, drive enable off +6.83 ns,
read setup +3.10 ns and hold +0.77 ns, lanes +0.38 ns each side, output pairs +4.8 ns.
Bitstream of seed 1: 1,880,501 bytes compressed. Synthesis: 53,679 LUT4 equivalents,
62,400 flip-flops, DP16KD 206 of 208, MULT18X18D 138 of 156.

`routed-461990f-seed1.png` is the placement of seed 1, one colour a unit.

## Four-state run

`FOUR_STATE_AFTER_US=1000 make four-state` at f4cd0ba, whose RTL is that of 461990f,
in a clean clone after the release run had ended, passed in 3,249 s (1,125 us of
simulated time in 3,245 s, 0.35 us/s):

```
lanes trained: 108.566 us
first interval accepted: 127.457 us
first staging: 127.537 us, done 142.617 us
first beam line: 1075.325 us, ended 1078.895 us
SPI frames: 24, 0 reads differ
checked 221 signals at 26150580 samples, 0 unknown
planted unknown caught
simulated 1125.100 us
```

That is 1.39 times under the limit of 4 s a simulated us that f4cd0ba set, too close
for a run beside the other steps, so the next commit gives 6 s a simulated us.
