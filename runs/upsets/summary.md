# Campaign summary

13 runs and 2 baselines finished, 111 min of simulation in all. Not run: short_double_08, short_double_09, short_double_10, short_double_11, short_double_12, short_double_13, short_double_14, weights_double_20, weights_double_21, weights_double_22, weights_double_23, weights_double_24, weights_double_25, weights_double_26, weights_double_27, weights_double_28, weights_double_29.

| RAM | Singles run | Injected | Lines identical | Read | Doubles run | Read | Counted | Lines that read it flagged |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sram_half | 20 | 19 | 19 | 19 | 10 | 9 | 9 of 9 | 9 of 9 |
| sram_replica | 20 | 20 | 20 | 20 | 4 | 4 | 4 of 4 | 4 of 4 |
| sram_index | 20 | 20 | 20 | 20 | 3 | 3 | 3 of 3 | 3 of 3 |
| sram_weights | 20 | 20 | 20 | 20 | 1 | 1 | 1 of 1 | 1 of 1 |
| sram_modes | 20 | 20 | 20 | 20 | 10 | 10 | 10 of 10 | 0 of 0 |
| replica_store | 20 | 20 | 20 | 20 | 9 | 9 | 9 of 9 | 9 of 9 |
| weight_store | 20 | 20 | 20 | 20 | 6 | 6 | 6 of 6 | 6 of 6 |
| twiddle | 20 | 20 | 20 | 20 | 2 | 2 | 2 of 2 | 2 of 2 |
| line_buffer | 20 | 20 | 20 | 18 | 10 | 10 | 10 of 10 | 10 of 10 |
| output_fifo | 20 | 20 | 20 | 19 | 7 | 7 | 7 of 7 | 7 of 7 |
| control | 60 | 60 | 60 | | | | | |

No run had a problem.
