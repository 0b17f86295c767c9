# Compression lane testbench

`tb/lane/run.sh` is the CI entry. It checks that the generated twiddle package is
current, lints the lanes with Verilator and with yosys's SystemVerilog frontend,
builds `tb_compression_lane` with `verilator --binary` and runs every `run` line of
`tests/cases/lane/short.txt`. It takes about two minutes on one core. Another case
list can be given as the first argument.

Most cases come from the model's vector writer
(`python3 -m dbf_model.vectors lane ...`). `make_case.py` writes the few that the
writer does not offer, such as a full-scale window of any length or a FIFO that
runs empty once, with the same files and the arithmetic sizes of `dbf_pkg`.

Every pass of a run names one case for each lane, as `lane0case+lane1case`. The
two lanes share N, W and the replica store, so the two cases of a pass must agree on
them, and the testbench stops if they do not. A lane 1 case is either another
channel of the model's scene (`--channel k`) or other echoes against the same
replica (`make_case.py --echo-seed`), so the lanes always carry different data.

The testbench starts the passes of one run 9,000 cycles apart, serves each lane's
window from its own FIFO model with one cycle of read latency and answers replica
reads two cycles later. For every line of each lane it checks:

| Check | Rule |
| --- | --- |
| latency | `out_first` comes exactly `LANE_LATENCY` cycles after `pass_start` |
| bins | `out.bin` counts 0 to N - 1 and `out_last` marks N - 1 |
| data | `out.re`, `out.im` and `out_exponent` equal the model in every bin |
| flags | `out_flags` at `out_last` equal the flags that the run's faults call for |

Plus-arguments inject faults into pass k, and where the fault belongs to one lane,
into lane l only. The other lane's line must then pass every check with no flag.

| Argument | Fault | Expected flag |
| --- | --- | --- |
| `+emptyk.l=i` | lane l's FIFO runs empty once at window sample i | `FLAG_COUNT` in lane l |
| `+parityk.l=i` | window sample i of lane l arrives with bad Q parity | `FLAG_PARITY` in lane l |
| `+memory_flipk.l=t` | lane l's bit 0 of the first FFT delay memory flips t cycles into the pass | `FLAG_PARITY` in lane l |
| `+replica_errork=i` | `replica_error` with the i-th replica word | `FLAG_STORE_DOUBLE` in both lanes |
| `+twiddle_flips=n` | n bits of one word of the 8,192-point twiddle table flip before the run | none for one bit, `FLAG_STORE_DOUBLE` in both lanes of 8,192-point lines for two |

A flipped delay memory bit or a double twiddle error spoils the line itself, so
those lines are compared on flags only. Every other line is compared in full.
