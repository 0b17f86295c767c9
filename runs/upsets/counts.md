# Corrections reported by the design in each run

Pulses of each RAM's decoders, less those of the case without upsets, against the reads that the bench saw of words still upset.

| Run | Upsets | Group | Corrected (design, beyond the case) | Uncorrectable | Bench reads |
| --- | --- | --- | --- | --- | --- |
| short_single_00 | 36 | line_buffer | 3 | 0 | 3 |
| short_single_00 | 36 | output_fifo | 3 | 0 | 3 |
| short_single_00 | 36 | replica_store | 5 | 0 | 5 |
| short_single_00 | 36 | sram | 23 | 0 | 23 |
| short_single_00 | 36 | twiddle | 3294 | 0 | 3294 |
| short_single_00 | 36 | weight_store | 131 | 0 | 131 |
| short_single_01 | 36 | line_buffer | 3 | 0 | 3 |
| short_single_01 | 36 | output_fifo | 2 | 0 | 2 |
| short_single_01 | 36 | replica_store | 6 | 0 | 6 |
| short_single_01 | 36 | sram | 22 | 0 | 22 |
| short_single_01 | 36 | twiddle | 1469 | 0 | 1469 |
| short_single_01 | 36 | weight_store | 67 | 0 | 67 |
| short_single_02 | 34 | line_buffer | 3 | 0 | 3 |
| short_single_02 | 34 | output_fifo | 3 | 0 | 3 |
| short_single_02 | 34 | replica_store | 6 | 0 | 6 |
| short_single_02 | 34 | sram | 23 | 0 | 23 |
| short_single_02 | 34 | twiddle | 1344 | 0 | 1344 |
| short_single_02 | 34 | weight_store | 67 | 0 | 67 |
| short_single_03 | 17 | line_buffer | 1 | 0 | 1 |
| short_single_03 | 17 | output_fifo | 0 | 0 | 1 |
| short_single_03 | 17 | replica_store | 2 | 0 | 2 |
| short_single_03 | 17 | sram | 9 | 0 | 9 |
| short_single_03 | 17 | twiddle | 46 | 0 | 46 |
| short_single_03 | 17 | weight_store | 1 | 0 | 1 |
| short_single_04 | 7 | twiddle | 922 | 0 | 922 |
| short_double_05 | 29 | line_buffer | 0 | 6 | 6 |
| short_double_05 | 29 | output_fifo | 0 | 1 | 1 |
| short_double_05 | 29 | replica_store | 0 | 27 | 27 |
| short_double_05 | 29 | sram | 0 | 15 | 15 |
| short_double_05 | 29 | weight_store | 0 | 66 | 66 |
| short_double_06 | 18 | line_buffer | 0 | 4 | 4 |
| short_double_06 | 18 | output_fifo | 0 | 2 | 2 |
| short_double_06 | 18 | replica_store | 0 | 14 | 14 |
| short_double_06 | 18 | sram | 0 | 6 | 6 |
| short_double_06 | 18 | twiddle | 603 | 603 | 603 |
| short_double_06 | 18 | weight_store | 0 | 177 | 177 |
| short_double_07 | 15 | output_fifo | 1 | 3 | 4 |
| short_double_07 | 15 | replica_store | 0 | 5 | 5 |
| short_double_07 | 15 | sram | 0 | 6 | 6 |
| short_double_07 | 15 | twiddle | 181 | 181 | 181 |
| short_double_07 | 15 | weight_store | 0 | 205 | 205 |
| weights_single_15 | 36 | line_buffer | 2 | 0 | 2 |
| weights_single_15 | 36 | output_fifo | 3 | 0 | 3 |
| weights_single_15 | 36 | replica_store | 5 | 0 | 5 |
| weights_single_15 | 36 | sram | 20 | 0 | 20 |
| weights_single_15 | 36 | twiddle | 2000 | 0 | 2000 |
| weights_single_15 | 36 | weight_store | 163 | 0 | 163 |
| weights_single_16 | 36 | line_buffer | 2 | 0 | 2 |
| weights_single_16 | 36 | output_fifo | 3 | 0 | 3 |
| weights_single_16 | 36 | replica_store | 9 | 0 | 9 |
| weights_single_16 | 36 | sram | 22 | 0 | 22 |
| weights_single_16 | 36 | twiddle | 1184 | 0 | 1184 |
| weights_single_16 | 36 | weight_store | 67 | 0 | 67 |
| weights_single_17 | 33 | line_buffer | 3 | 0 | 3 |
| weights_single_17 | 33 | output_fifo | 2 | 0 | 2 |
| weights_single_17 | 33 | replica_store | 8 | 0 | 8 |
| weights_single_17 | 33 | sram | 18 | 0 | 18 |
| weights_single_17 | 33 | twiddle | 792 | 0 | 792 |
| weights_single_17 | 33 | weight_store | 35 | 0 | 35 |
| weights_single_18 | 16 | line_buffer | 1 | 0 | 1 |
| weights_single_18 | 16 | output_fifo | 1 | 0 | 1 |
| weights_single_18 | 16 | replica_store | 2 | 0 | 2 |
| weights_single_18 | 16 | sram | 8 | 0 | 8 |
| weights_single_18 | 16 | twiddle | 334 | 0 | 334 |
| weights_single_18 | 16 | weight_store | 1 | 0 | 1 |
| weights_single_19 | 9 | output_fifo | 1 | 0 | 1 |
| weights_single_19 | 9 | sram | 4 | 0 | 4 |

The same runs as the host reads them at the end of the case. RAM_CORRECTED counts only the replica store's lane port and the line buffers.

| Run | SRAM_CORRECTED beyond the model | RAM_CORRECTED beyond the model |
| --- | --- | --- |
| short_single_00 | 23 | 5 |
| short_single_01 | 22 | 6 |
| short_single_02 | 23 | 6 |
| short_single_03 | 9 | 2 |
| short_single_04 | 0 | 0 |
| weights_single_15 | 20 | 4 |
| weights_single_16 | 22 | 8 |
| weights_single_17 | 18 | 8 |
| weights_single_18 | 8 | 2 |
| weights_single_19 | 4 | 0 |
