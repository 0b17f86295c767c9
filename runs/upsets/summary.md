# Campaign summary

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

38 runs and 2 baselines finished, 279 min of simulation in all. Not run: none. Not injectable: none.

| RAM | Singles run | Injected | Lines identical | Read | Doubles run | Read | Counted | Lines that read it flagged |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sram_half | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 20 of 20 |
| sram_replica | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 20 of 20 |
| sram_index | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 20 of 20 |
| sram_weights | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 20 of 20 |
| sram_modes | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 0 of 0 |
| replica_store | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 20 of 20 |
| weight_store | 20 | 20 | 20 | 20 | 20 | 20 | 20 of 20 | 20 of 20 |
| twiddle | 20 | 20 | 20 | 12 | 20 | 17 | 17 of 17 | 17 of 17 |
| line_buffer | 20 | 20 | 20 | 18 | 20 | 18 | 18 of 18 | 18 of 18 |
| output_fifo | 20 | 20 | 20 | 17 | 20 | 17 | 17 of 17 | 17 of 17 |
| control | 60 | 60 | 60 | | | | | |

No run had a problem.
