# Compression lane

`compression_lane` range-compresses one channel per pass. It reads the W window
samples from its prefetch FIFO, appends N - W zeros of its own, and streams the N
points through a block floating point FFT, the replica product and an IFFT. The line
leaves in natural bin order with one exponent, `LANE_LATENCY` = 18,369 cycles after
`pass_start`, in every mode. Two instances run in lockstep on the processing clock
and share the replica store's read port, because they present the same address in
the same cycle.

## Structure

Both transforms are chains of 13 radix-2 single-path delay feedback stages
(`lane_sdf_stage`). The FFT runs decimation in frequency with spans 4,096 down to 1,
and the IFFT decimation in time with spans 1 up to 4,096. Between the butterflies
`lane_rotator` applies -j or +j to the last quarter of each block (odd stages) or
the twiddle of the stage pair (even stages). The FFT rotates after its butterfly and
the IFFT before it. After the FFT stages 4, 6, 8, 10 and 12, `lane_bfp` buffers one
sub-block (512, 128, 32, 8 and 2 samples), finds its largest magnitude on the way in
and applies the rounding shift on the way out.

A stage that the mode does not use writes every sample into its delay memory and so
becomes a plain delay of its span. The FFT bypasses its first 13 - log2n stages and
the IFFT its last ones, so the pipeline latency never changes. In the 4,096-point
mode FFT stage 2 and IFFT stage 12 run as lone radix-2 stages with their own
twiddles.

Every sample carries its exponent beside it. Inside an FFT sub-block the exponent is
constant. Between the replica product and IFFT stage 1, `lane_align` holds one block
of `ALIGN_BLOCK` (1,024) samples in block RAM, finds the block's largest exponent as it
enters and rounds every sample to that exponent as it leaves. IFFT stages 1 to 10
then merge blocks of equal exponent and have no aligner. Stages 11 to 13 still align
their two blocks to the larger exponent before the butterfly, so after the last stage
the line has exactly one exponent.

The exponent of any sample is the sum of five BFP shifts of at most 3 plus shifts that
the whole line shares, so no alignment moves a block by more than 15 bits
(`ALIGN_DISTANCE_MAX` in `lane_pkg`). The shifters and round-up windows of
`lane_align` and of the three remaining aligners are built for 15 bits only. The model
raises an error if a larger distance ever occurs.

Each module carries a small control word (`lane_ctrl_t`) beside the data: the first
sample of a pass, the valid span, the pass tag and log2n. The long delays regenerate
it from a counter that restarts with every pass (`lane_token`).

## Memories

| Store | Span or size | Word | Placed in | Protection |
| --- | --- | --- | --- | --- |
| FFT delay, stages 1 to 5 | 4,096 to 256 | 2 `FFT_WIDTH` + 2 | block RAM | parity per mantissa |
| IFFT delay, stages 9 to 13 | 256 to 4,096 | 2 `IFFT_WIDTH` + 2 | block RAM | parity per mantissa |
| Other delays, sub-block buffers of 128 to 2 | 8 to 128 | as above | LUT RAM or registers | parity per mantissa |
| Delays of FFT stages 11 to 13 and IFFT stages 1 to 3 | 1 to 4 | as above | registers or LUT RAM | none, like pipeline registers |
| Sub-block buffer after stage 4 | 512 | 2 `FFT_WIDTH` + 2 | block RAM | parity per mantissa |
| Look-ahead buffer at the IFFT input | 1,024 | 2 `IFFT_IN_WIDTH` + `EXPONENT_BITS` + 3 | block RAM | parity per mantissa and on the exponent |
| Twiddles of 8,192 and 2,048 points | 1,024 and 256 | 36 + 7 | block RAM | (43,36) SECDED, corrected at the read |
| Twiddles of 512 points and less | 64 and less | 36 | LUT ROM | configuration memory |

Only the first octant of each twiddle table is stored, as `c` and `s`, and the read
unfolds it by symmetry. `tools/gen_twiddles.py` writes the tables into
`lane_twiddle_pkg.sv` and checks every point of every table against the direct
formula. FFT stage s and IFFT stage 14 - s use the same table through its two ports.
Scrubbing the twiddle tables through a spare port is not built yet, so a single upset
stays in a table until reconfiguration. It is still corrected at every read.

A delay memory is a few words shorter than its span, by the pipeline depth of its
stage. It is written every cycle and its read address trails the write address by
a constant. An upset in the address counter therefore disturbs only the
words in flight at that moment.

## Errors and flags

Every pass gets a two-bit tag at `pass_start`. Each module reports its errors with
the tag of the pass it is sending out, and the lane keeps one flag word per tag,
cleared when the tag is handed out again. `out_flags` is the word of the line at
`out_last`.

| Flag | Set by |
| --- | --- |
| `FLAG_PARITY` | a sample with bad parity from the FIFO, or a parity error in a delay memory, sub-block buffer or look-ahead buffer word that feeds the line |
| `FLAG_COUNT` | the FIFO was empty when a window sample was due (a zero is used), or the pass did not consume exactly W samples |
| `FLAG_STORE_DOUBLE` | `replica_error` for one of the line's bins, or an uncorrectable twiddle word |

The sample parity is even parity with `sample_parity[1]` over I and
`sample_parity[0]` over Q. A window longer than N reads N samples and sets
`FLAG_COUNT`.

## Resources

One lane out of context takes about 16,000 LUT4, 5,600 CCU2C, 770 LUT RAM cells,
25,400 flip-flops, 60 DP16KD and 55 MULT18X18D with the widths of `dbf_pkg` today,
which nextpnr packs into 34,292 TRELLIS_COMB cells. It reaches 138.9 and 142.2 MHz
on seeds 1 and 2 against a 133 MHz target (`bash flow/ooc.sh compression_lane 133`).
The look-ahead alignment took the lane down from 42,008 TRELLIS_COMB cells, 21,900
LUT4 and 27,400 flip-flops, at the cost of three block RAMs. Two lanes still fill
82 % of the device's logic cells, so they do not yet fit next to the other units.

## Timing of a pass

| Event | Cycle after `pass_start` |
| --- | --- |
| first `sample_read` | 1 |
| first `replica_read` | 9,004 |
| `out_first` | 18,369 |
| `out_last` | 18,368 + N |

Passes must start more than the earlier pass's N plus a few cycles apart, so at
least 8,200 cycles in the 8,192-point mode. The schedule's 9,000 cycles meet this.
Every counter in the lane restarts with the pass that reaches it.
