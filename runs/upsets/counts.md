# Corrections reported by the design in each run

Pulses of each RAM's decoders, less those of the case without upsets, against the reads that the bench saw of words still upset.

| Run | Upsets | Group | Corrected (design, beyond the case) | Uncorrectable | Bench reads |
| --- | --- | --- | --- | --- | --- |
| short_single_00 | 36 | line_buffer | 3 | 0 | 3 |
| short_single_00 | 36 | output_fifo | 3 | 0 | 3 |
| short_single_00 | 36 | replica_store | 5 | 0 | 5 |
| short_single_00 | 36 | sram | 24 | 0 | 24 |
| short_single_00 | 36 | twiddle | 159 | 0 | 153 |
| short_single_00 | 36 | weight_store | 131 | 0 | 131 |
| short_single_01 | 36 | line_buffer | 3 | 0 | 3 |
| short_single_01 | 36 | output_fifo | 1 | 0 | 1 |
| short_single_01 | 36 | replica_store | 6 | 0 | 6 |
| short_single_01 | 36 | sram | 23 | 0 | 23 |
| short_single_01 | 36 | twiddle | 10 | 0 | 4 |
| short_single_01 | 36 | weight_store | 67 | 0 | 67 |
| short_single_02 | 34 | line_buffer | 3 | 0 | 3 |
| short_single_02 | 34 | output_fifo | 3 | 0 | 3 |
| short_single_02 | 34 | replica_store | 6 | 0 | 6 |
| short_single_02 | 34 | sram | 23 | 0 | 23 |
| short_single_02 | 34 | twiddle | 64 | 0 | 60 |
| short_single_02 | 34 | weight_store | 67 | 0 | 67 |
| short_single_03 | 17 | line_buffer | 1 | 0 | 1 |
| short_single_03 | 17 | output_fifo | 0 | 0 | 1 |
| short_single_03 | 17 | replica_store | 2 | 0 | 2 |
| short_single_03 | 17 | sram | 9 | 0 | 9 |
| short_single_03 | 17 | twiddle | 2 | 0 | 0 |
| short_single_03 | 17 | weight_store | 1 | 0 | 1 |
| short_single_04 | 7 | twiddle | 4 | 0 | 2 |
| short_double_05 | 29 | line_buffer | 0 | 6 | 6 |
| short_double_05 | 29 | output_fifo | 0 | 1 | 1 |
| short_double_05 | 29 | replica_store | 0 | 27 | 27 |
| short_double_05 | 29 | sram | 0 | 15 | 15 |
| short_double_05 | 29 | weight_store | 0 | 66 | 66 |
| short_double_06 | 18 | line_buffer | 0 | 4 | 4 |
| short_double_06 | 18 | output_fifo | 0 | 2 | 2 |
| short_double_06 | 18 | replica_store | 0 | 14 | 14 |
| short_double_06 | 18 | sram | 0 | 6 | 6 |
| short_double_06 | 18 | twiddle | 605 | 605 | 603 |
| short_double_06 | 18 | weight_store | 0 | 177 | 177 |
| short_double_07 | 15 | output_fifo | 1 | 2 | 3 |
| short_double_07 | 15 | replica_store | 0 | 5 | 5 |
| short_double_07 | 15 | sram | 0 | 6 | 6 |
| short_double_07 | 15 | twiddle | 208 | 208 | 181 |
| short_double_07 | 15 | weight_store | 0 | 205 | 205 |
| short_double_08 | 12 | output_fifo | 0 | 2 | 2 |
| short_double_08 | 12 | replica_store | 0 | 4 | 4 |
| short_double_08 | 12 | sram | 0 | 5 | 5 |
| short_double_08 | 12 | weight_store | 0 | 204 | 204 |
| short_double_09 | 7 | sram | 0 | 4 | 4 |
| short_double_09 | 7 | twiddle | 407 | 407 | 361 |
| short_double_09 | 7 | weight_store | 0 | 48 | 48 |
| short_double_10 | 6 | sram | 0 | 5 | 5 |
| short_double_10 | 6 | twiddle | 593 | 593 | 533 |
| short_double_11 | 5 | sram | 0 | 3 | 3 |
| short_double_11 | 5 | twiddle | 352 | 352 | 318 |
| short_double_12 | 3 | sram | 0 | 2 | 2 |
| short_double_12 | 3 | twiddle | 11 | 11 | 0 |
| short_double_13 | 3 | sram | 0 | 2 | 2 |
| short_double_13 | 3 | twiddle | 354 | 354 | 308 |
| short_double_14 | 2 | sram | 0 | 2 | 2 |
| weights_single_15 | 36 | line_buffer | 2 | 0 | 2 |
| weights_single_15 | 36 | output_fifo | 2 | 0 | 2 |
| weights_single_15 | 36 | replica_store | 5 | 0 | 5 |
| weights_single_15 | 36 | sram | 21 | 0 | 21 |
| weights_single_15 | 36 | twiddle | 41 | 0 | 35 |
| weights_single_15 | 36 | weight_store | 163 | 0 | 163 |
| weights_single_16 | 36 | line_buffer | 2 | 0 | 2 |
| weights_single_16 | 36 | output_fifo | 3 | 0 | 3 |
| weights_single_16 | 36 | replica_store | 9 | 0 | 9 |
| weights_single_16 | 36 | sram | 23 | 0 | 23 |
| weights_single_16 | 36 | twiddle | 6 | 0 | 0 |
| weights_single_16 | 36 | weight_store | 67 | 0 | 67 |
| weights_single_17 | 33 | line_buffer | 3 | 0 | 3 |
| weights_single_17 | 33 | output_fifo | 2 | 0 | 2 |
| weights_single_17 | 33 | replica_store | 8 | 0 | 8 |
| weights_single_17 | 33 | sram | 18 | 0 | 18 |
| weights_single_17 | 33 | twiddle | 29 | 0 | 23 |
| weights_single_17 | 33 | weight_store | 35 | 0 | 35 |
| weights_single_18 | 16 | line_buffer | 1 | 0 | 1 |
| weights_single_18 | 16 | output_fifo | 1 | 0 | 1 |
| weights_single_18 | 16 | replica_store | 2 | 0 | 2 |
| weights_single_18 | 16 | sram | 8 | 0 | 8 |
| weights_single_18 | 16 | twiddle | 9 | 0 | 7 |
| weights_single_18 | 16 | weight_store | 1 | 0 | 1 |
| weights_single_19 | 9 | output_fifo | 1 | 0 | 1 |
| weights_single_19 | 9 | sram | 4 | 0 | 4 |
| weights_double_20 | 25 | line_buffer | 0 | 3 | 3 |
| weights_double_20 | 25 | replica_store | 0 | 27 | 27 |
| weights_double_20 | 25 | sram | 0 | 15 | 15 |
| weights_double_21 | 15 | line_buffer | 0 | 4 | 4 |
| weights_double_21 | 15 | output_fifo | 0 | 1 | 1 |
| weights_double_21 | 15 | replica_store | 0 | 17 | 17 |
| weights_double_21 | 15 | sram | 0 | 5 | 5 |
| weights_double_21 | 15 | weight_store | 0 | 165 | 165 |
| weights_double_22 | 12 | line_buffer | 0 | 1 | 1 |
| weights_double_22 | 12 | output_fifo | 0 | 2 | 2 |
| weights_double_22 | 12 | replica_store | 0 | 11 | 11 |
| weights_double_22 | 12 | sram | 0 | 5 | 5 |
| weights_double_22 | 12 | weight_store | 0 | 163 | 163 |
| weights_double_23 | 12 | output_fifo | 0 | 2 | 2 |
| weights_double_23 | 12 | sram | 0 | 6 | 6 |
| weights_double_23 | 12 | weight_store | 0 | 237 | 237 |
| weights_double_24 | 11 | output_fifo | 0 | 2 | 2 |
| weights_double_24 | 11 | sram | 0 | 6 | 6 |
| weights_double_24 | 11 | twiddle | 181 | 181 | 141 |
| weights_double_24 | 11 | weight_store | 0 | 70 | 70 |
| weights_double_25 | 11 | output_fifo | 0 | 2 | 2 |
| weights_double_25 | 11 | sram | 0 | 6 | 6 |
| weights_double_25 | 11 | twiddle | 1202 | 1202 | 1049 |
| weights_double_26 | 6 | sram | 0 | 5 | 5 |
| weights_double_26 | 6 | twiddle | 165 | 165 | 153 |
| weights_double_27 | 4 | sram | 0 | 3 | 3 |
| weights_double_27 | 4 | twiddle | 68 | 68 | 56 |
| weights_double_28 | 3 | sram | 0 | 2 | 2 |
| weights_double_28 | 3 | twiddle | 392 | 392 | 334 |
| weights_double_29 | 1 | sram | 0 | 1 | 1 |

The same runs as the host reads them at the end of the case. RAM_CORRECTED counts only the replica store's lane port and the line buffers.

| Run | SRAM_CORRECTED beyond the model | RAM_CORRECTED beyond the model |
| --- | --- | --- |
| short_single_00 | 23 | 8 |
| short_single_01 | 22 | 9 |
| short_single_02 | 23 | 8 |
| short_single_03 | 9 | 3 |
| short_single_04 | 0 | 1 |
| weights_single_15 | 20 | 7 |
| weights_single_16 | 22 | 11 |
| weights_single_17 | 18 | 11 |
| weights_single_18 | 8 | 3 |
| weights_single_19 | 4 | 0 |
