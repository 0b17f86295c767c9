# Corrections reported by the design in each run

Written by `python3 tools/upset_campaign.py report` from the campaign runs on tree `9472c55`.

Pulses of each RAM's decoders, less those of the case without upsets, against the reads that the bench saw of words still upset.

| Run | Upsets | Group | Corrected (design, beyond the case) | Uncorrectable | Bench reads |
| --- | --- | --- | --- | --- | --- |
| short_single_00 | 36 | line_buffer | 3 | 0 | 3 |
| short_single_00 | 36 | output_fifo | 3 | 0 | 3 |
| short_single_00 | 36 | replica_store | 13 | 0 | 13 |
| short_single_00 | 36 | sram | 25 | 0 | 25 |
| short_single_00 | 36 | twiddle | 159 | 0 | 153 |
| short_single_00 | 36 | weight_store | 131 | 0 | 131 |
| short_single_01 | 36 | line_buffer | 3 | 0 | 3 |
| short_single_01 | 36 | output_fifo | 1 | 0 | 1 |
| short_single_01 | 36 | replica_store | 11 | 0 | 11 |
| short_single_01 | 36 | sram | 23 | 0 | 23 |
| short_single_01 | 36 | twiddle | 10 | 0 | 4 |
| short_single_01 | 36 | weight_store | 195 | 0 | 195 |
| short_single_02 | 34 | line_buffer | 3 | 0 | 3 |
| short_single_02 | 34 | output_fifo | 3 | 0 | 3 |
| short_single_02 | 34 | replica_store | 14 | 0 | 14 |
| short_single_02 | 34 | sram | 23 | 0 | 23 |
| short_single_02 | 34 | twiddle | 64 | 0 | 60 |
| short_single_02 | 34 | weight_store | 195 | 0 | 195 |
| short_single_03 | 17 | line_buffer | 1 | 0 | 1 |
| short_single_03 | 17 | output_fifo | 1 | 0 | 1 |
| short_single_03 | 17 | replica_store | 4 | 0 | 4 |
| short_single_03 | 17 | sram | 9 | 0 | 9 |
| short_single_03 | 17 | twiddle | 2 | 0 | 0 |
| short_single_03 | 17 | weight_store | 41 | 0 | 41 |
| short_single_04 | 7 | twiddle | 4 | 0 | 2 |
| short_double_05 | 28 | line_buffer | 0 | 6 | 6 |
| short_double_05 | 28 | replica_store | 0 | 23 | 23 |
| short_double_05 | 28 | sram | 0 | 16 | 16 |
| short_double_05 | 28 | weight_store | 0 | 65 | 65 |
| short_double_06 | 15 | line_buffer | 0 | 4 | 4 |
| short_double_06 | 15 | replica_store | 0 | 15 | 15 |
| short_double_06 | 15 | sram | 0 | 6 | 6 |
| short_double_06 | 15 | weight_store | 0 | 177 | 177 |
| short_double_07 | 10 | replica_store | 0 | 4 | 4 |
| short_double_07 | 10 | sram | 0 | 6 | 6 |
| short_double_07 | 10 | weight_store | 0 | 202 | 202 |
| short_double_08 | 9 | output_fifo | 0 | 1 | 1 |
| short_double_08 | 9 | replica_store | 0 | 4 | 4 |
| short_double_08 | 9 | sram | 0 | 4 | 4 |
| short_double_08 | 9 | weight_store | 0 | 202 | 202 |
| short_double_09 | 7 | sram | 0 | 4 | 4 |
| short_double_09 | 7 | twiddle | 937 | 937 | 893 |
| short_double_09 | 7 | weight_store | 0 | 45 | 45 |
| short_double_10 | 7 | sram | 0 | 5 | 5 |
| short_double_10 | 7 | twiddle | 801 | 801 | 714 |
| short_double_11 | 6 | output_fifo | 0 | 1 | 1 |
| short_double_11 | 6 | sram | 0 | 3 | 3 |
| short_double_11 | 6 | twiddle | 352 | 352 | 318 |
| short_double_12 | 5 | output_fifo | 0 | 1 | 1 |
| short_double_12 | 5 | sram | 0 | 3 | 3 |
| short_double_12 | 5 | twiddle | 75 | 75 | 71 |
| short_double_13 | 6 | output_fifo | 0 | 2 | 2 |
| short_double_13 | 6 | sram | 0 | 2 | 2 |
| short_double_13 | 6 | twiddle | 11 | 11 | 0 |
| short_double_14 | 5 | output_fifo | 0 | 2 | 2 |
| short_double_14 | 5 | sram | 0 | 2 | 2 |
| short_double_14 | 5 | twiddle | 354 | 354 | 308 |
| short_double_16 | 1 | output_fifo | 0 | 1 | 1 |
| weights_single_17 | 36 | line_buffer | 2 | 0 | 2 |
| weights_single_17 | 36 | output_fifo | 2 | 0 | 2 |
| weights_single_17 | 36 | replica_store | 6 | 0 | 6 |
| weights_single_17 | 36 | sram | 21 | 0 | 21 |
| weights_single_17 | 36 | twiddle | 41 | 0 | 35 |
| weights_single_17 | 36 | weight_store | 163 | 0 | 163 |
| weights_single_18 | 36 | line_buffer | 2 | 0 | 2 |
| weights_single_18 | 36 | output_fifo | 3 | 0 | 3 |
| weights_single_18 | 36 | replica_store | 14 | 0 | 14 |
| weights_single_18 | 36 | sram | 23 | 0 | 23 |
| weights_single_18 | 36 | twiddle | 6 | 0 | 0 |
| weights_single_18 | 36 | weight_store | 195 | 0 | 195 |
| weights_single_19 | 33 | line_buffer | 3 | 0 | 3 |
| weights_single_19 | 33 | output_fifo | 2 | 0 | 2 |
| weights_single_19 | 33 | replica_store | 11 | 0 | 11 |
| weights_single_19 | 33 | sram | 18 | 0 | 18 |
| weights_single_19 | 33 | twiddle | 29 | 0 | 23 |
| weights_single_19 | 33 | weight_store | 67 | 0 | 67 |
| weights_single_20 | 16 | line_buffer | 1 | 0 | 1 |
| weights_single_20 | 16 | output_fifo | 1 | 0 | 1 |
| weights_single_20 | 16 | replica_store | 4 | 0 | 4 |
| weights_single_20 | 16 | sram | 8 | 0 | 8 |
| weights_single_20 | 16 | twiddle | 9 | 0 | 7 |
| weights_single_20 | 16 | weight_store | 129 | 0 | 129 |
| weights_single_21 | 9 | output_fifo | 1 | 0 | 1 |
| weights_single_21 | 9 | sram | 4 | 0 | 4 |
| weights_double_22 | 25 | line_buffer | 0 | 3 | 3 |
| weights_double_22 | 25 | replica_store | 0 | 24 | 24 |
| weights_double_22 | 25 | sram | 0 | 15 | 15 |
| weights_double_23 | 14 | line_buffer | 0 | 4 | 4 |
| weights_double_23 | 14 | replica_store | 0 | 17 | 17 |
| weights_double_23 | 14 | sram | 0 | 5 | 5 |
| weights_double_23 | 14 | weight_store | 0 | 165 | 165 |
| weights_double_24 | 10 | line_buffer | 0 | 1 | 1 |
| weights_double_24 | 10 | replica_store | 0 | 10 | 10 |
| weights_double_24 | 10 | sram | 0 | 5 | 5 |
| weights_double_24 | 10 | weight_store | 0 | 162 | 162 |
| weights_double_25 | 9 | sram | 0 | 6 | 6 |
| weights_double_25 | 9 | weight_store | 0 | 234 | 234 |
| weights_double_26 | 8 | sram | 0 | 6 | 6 |
| weights_double_26 | 8 | twiddle | 173 | 173 | 141 |
| weights_double_26 | 8 | weight_store | 0 | 69 | 69 |
| weights_double_27 | 8 | sram | 0 | 6 | 6 |
| weights_double_27 | 8 | twiddle | 838 | 838 | 732 |
| weights_double_28 | 6 | sram | 0 | 5 | 5 |
| weights_double_28 | 6 | twiddle | 165 | 165 | 153 |
| weights_double_29 | 6 | output_fifo | 0 | 1 | 1 |
| weights_double_29 | 6 | sram | 0 | 3 | 3 |
| weights_double_29 | 6 | twiddle | 8 | 8 | 0 |
| weights_double_30 | 4 | output_fifo | 0 | 1 | 1 |
| weights_double_30 | 4 | sram | 0 | 2 | 2 |
| weights_double_30 | 4 | twiddle | 68 | 68 | 56 |
| weights_double_31 | 2 | sram | 0 | 1 | 1 |
| weights_double_31 | 2 | twiddle | 392 | 392 | 334 |
| weights_double_32 | 2 | output_fifo | 0 | 1 | 1 |
| weights_double_32 | 2 | twiddle | 364 | 364 | 317 |
| weights_double_33 | 2 | output_fifo | 0 | 2 | 2 |
| weights_double_34 | 1 | output_fifo | 0 | 1 | 1 |
| weights_double_35 | 1 | output_fifo | 0 | 1 | 1 |
| weights_double_36 | 1 | output_fifo | 0 | 1 | 1 |
| weights_double_37 | 1 | output_fifo | 0 | 1 | 1 |

The same runs as the host reads them at the end of the case. RAM_CORRECTED takes every on-chip memory by the rule of the interface document, "SPI register port".

| Run | SRAM_CORRECTED beyond the model | RAM_CORRECTED beyond the model |
| --- | --- | --- |
| short_single_00 | 24 | 21 |
| short_single_01 | 22 | 19 |
| short_single_02 | 23 | 22 |
| short_single_03 | 9 | 7 |
| short_single_04 | 0 | 1 |
| weights_single_17 | 20 | 13 |
| weights_single_18 | 22 | 22 |
| weights_single_19 | 18 | 18 |
| weights_single_20 | 8 | 7 |
| weights_single_21 | 4 | 1 |
