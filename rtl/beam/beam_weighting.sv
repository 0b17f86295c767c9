// One lane's normalizer, weight interpolation and complex weight product
//
// The compressed sample is shifted by its exponent against the waveform's
// normalization exponent, rounded and saturated to NORM_WIDTH. In parallel the
// weight is interpolated from the even and the odd breakpoint next to the bin,
// each taken at the share the caller gives it, and the two are multiplied and
// rounded by WEIGHT_FRAC bits. Every input is taken in the same cycle and the
// result leaves LATENCY cycles later.
module beam_weighting
  import dbf_pkg::*;
#(
  parameter bit  HALF_EVEN    = 1'b0,
  localparam int PRODUCT_BITS = NORM_WIDTH + WEIGHT_WIDTH + 1 - WEIGHT_FRAC,
  localparam int LATENCY      = 10
) (
  input  logic                              clock,
  input  logic signed [IFFT_OUT_WIDTH-1:0]  sample_re,
  input  logic signed [IFFT_OUT_WIDTH-1:0]  sample_im,
  input  logic [EXPONENT_BITS-1:0]          exponent,
  input  logic signed [7:0]                 norm_exponent,
  input  logic [2*WEIGHT_WIDTH-1:0]         weight_even,
  input  logic [2*WEIGHT_WIDTH-1:0]         weight_odd,
  input  logic [15:0]                       share_even,
  input  logic [15:0]                       share_odd,
  output logic signed [PRODUCT_BITS-1:0]    weighted_re,
  output logic signed [PRODUCT_BITS-1:0]    weighted_im,
  output logic                              saturated
);

  localparam int WW    = WEIGHT_WIDTH;
  localparam int SPLIT = 17;

  // normalizer: v = round(m, E_norm - E) is done as one rounding right shift
  // of m << SHIFT_ZERO, so left and right shifts share a single shifter
  localparam int SHIFT_ZERO   = NORM_WIDTH + 1;
  localparam int SHIFT_MAX    = NORM_WIDTH + IFFT_OUT_WIDTH;
  localparam int SHIFTED_BITS = IFFT_OUT_WIDTH + SHIFT_ZERO;
  localparam int SHIFT_BITS   = $clog2(SHIFT_MAX + 2);

  logic signed [9:0]              left_shift;
  logic [SHIFT_BITS-1:0]          right_shift;
  logic [SHIFT_BITS-1:0]          raw_shift, shift_1;
  logic                           left_far, right_far;
  logic [2:0]                     shift_2;
  logic signed [SHIFTED_BITS-1:0] extended_re, extended_im;
  logic signed [SHIFTED_BITS-1:0] coarse_re, coarse_im;
  logic signed [SHIFTED_BITS-1:0] fine_re, fine_im;
  logic [NORM_WIDTH:0]            rounded_re, rounded_im;
  logic [NORM_WIDTH-1:0]          even_re, even_im;
  logic [NORM_WIDTH-1:0]          rounded_held_re, rounded_held_im;
  logic signed [NORM_WIDTH-1:0]   normal_re, normal_im;
  logic                           normal_saturated;
  logic                           tie_re [3], tie_im [3];
  logic                           sign_re [3], sign_im [3];
  logic [IFFT_OUT_WIDTH:0]        lost_re, lost_im;
  logic                           top_re, top_im;
  logic [SHIFT_BITS-1:0]          shift_held;
  logic                           overflow_re [2], overflow_im [2];

  // A tie is a mantissa whose lowest one is the last bit shifted out. Ties
  // round to even when HALF_EVEN is set, which clears the LSB after rounding.
  function automatic int lowest_one(input logic [IFFT_OUT_WIDTH-1:0] value);
    int position = 0;
    for (int index = IFFT_OUT_WIDTH - 1; index >= 0; index--)
      if (value[index])
        position = index;
    return position;
  endfunction

  // We form only the low bits of the shifted value, so overflow is found from
  // the mantissa. It overflows when m << t leaves IFFT_OUT_WIDTH bits, with
  // t = SHIFT_ZERO - shift, or when t is 0 and m is the largest positive
  // mantissa, which rounds up past the top. The bits that each t would lose are
  // registered before the shift picks one, to keep the select off the clamp.
  function automatic logic [IFFT_OUT_WIDTH:0] lost_bits(input logic [IFFT_OUT_WIDTH-1:0] mantissa);
    lost_bits[0] = 1'b0;
    for (int index = 1; index < IFFT_OUT_WIDTH; index++)
      lost_bits[index] = lost_bits[index-1] || mantissa[IFFT_OUT_WIDTH-1-index] != mantissa[IFFT_OUT_WIDTH-1];
    lost_bits[IFFT_OUT_WIDTH] = mantissa != '0;
  endfunction

  function automatic logic overflows(input logic [IFFT_OUT_WIDTH:0] lost, input logic top,
                                     input logic [SHIFT_BITS-1:0] shift);
    if (shift == SHIFT_BITS'(SHIFT_ZERO))
      return top;
    if (shift > SHIFT_BITS'(SHIFT_ZERO))
      return 1'b0;
    return lost[SHIFT_ZERO - int'(shift)];
  endfunction

  if (IFFT_OUT_WIDTH != NORM_WIDTH + 1) begin : g_width_check
    $error("the overflow rule of the normalizer needs IFFT_OUT_WIDTH = NORM_WIDTH + 1");
  end

  assign left_shift = 10'(signed'({1'b0, exponent})) - 10'(norm_exponent);

  // A right shift past the mantissa leaves zero after rounding, and a left
  // shift past NORM_WIDTH saturates every nonzero value, so clamp both. The
  // clamp is applied after the register to keep it off the subtractor path.
  assign right_shift = SHIFT_BITS'(10'(NORM_WIDTH) - left_shift);
  assign shift_1     = left_far ? '0 : right_far ? SHIFT_BITS'(SHIFT_MAX) : raw_shift;

  assign rounded_re = (NORM_WIDTH+1)'(fine_re) + 1'b1;
  assign rounded_im = (NORM_WIDTH+1)'(fine_im) + 1'b1;
  assign even_re    = rounded_re[NORM_WIDTH:1] & ~NORM_WIDTH'(tie_re[2]);
  assign even_im    = rounded_im[NORM_WIDTH:1] & ~NORM_WIDTH'(tie_im[2]);

  always_ff @(posedge clock) begin
    extended_re <= {sample_re, {SHIFT_ZERO{1'b0}}};
    extended_im <= {sample_im, {SHIFT_ZERO{1'b0}}};
    raw_shift   <= right_shift;
    left_far    <= left_shift > 10'(NORM_WIDTH);
    right_far   <= left_shift < -10'(IFFT_OUT_WIDTH);
    tie_re[0]   <= HALF_EVEN && sample_re != '0 && left_shift < 0
                && 10'(lowest_one(sample_re)) == -left_shift - 1;
    tie_im[0]   <= HALF_EVEN && sample_im != '0 && left_shift < 0
                && 10'(lowest_one(sample_im)) == -left_shift - 1;
    // Icarus cannot assign an array slice, so it moves the delay lines an
    // element at a time.
`ifdef __ICARUS__
    for (int step = 1; step < 3; step++) begin
      tie_re[step] <= tie_re[step-1];
      tie_im[step] <= tie_im[step-1];
    end
`else
    tie_re[1:2] <= tie_re[0:1];
    tie_im[1:2] <= tie_im[0:1];
`endif

    coarse_re      <= extended_re >>> {shift_1[SHIFT_BITS-1:3], 3'b000};
    coarse_im      <= extended_im >>> {shift_1[SHIFT_BITS-1:3], 3'b000};
    shift_2        <= shift_1[2:0];
    sign_re[0]     <= extended_re[SHIFTED_BITS-1];
    sign_im[0]     <= extended_im[SHIFTED_BITS-1];
    lost_re        <= lost_bits(extended_re[SHIFTED_BITS-1:SHIFT_ZERO]);
    lost_im        <= lost_bits(extended_im[SHIFTED_BITS-1:SHIFT_ZERO]);
    top_re         <= extended_re[SHIFTED_BITS-1:SHIFT_ZERO] == {1'b0, {(IFFT_OUT_WIDTH-1){1'b1}}};
    top_im         <= extended_im[SHIFTED_BITS-1:SHIFT_ZERO] == {1'b0, {(IFFT_OUT_WIDTH-1){1'b1}}};
    shift_held     <= shift_1;

    fine_re        <= coarse_re >>> shift_2[2:0];
    fine_im        <= coarse_im >>> shift_2[2:0];
    overflow_re[0] <= overflows(lost_re, top_re, shift_held);
    overflow_im[0] <= overflows(lost_im, top_im, shift_held);

    rounded_held_re <= even_re;
    rounded_held_im <= even_im;

    normal_re        <= overflow_re[1] ? {sign_re[2], {(NORM_WIDTH-1){!sign_re[2]}}} : rounded_held_re;
    normal_im        <= overflow_im[1] ? {sign_im[2], {(NORM_WIDTH-1){!sign_im[2]}}} : rounded_held_im;
    normal_saturated <= overflow_re[1] || overflow_im[1];
  end

  always_ff @(posedge clock) begin
`ifdef __ICARUS__
    for (int step = 1; step < 3; step++) begin
      sign_re[step] <= sign_re[step-1];
      sign_im[step] <= sign_im[step-1];
    end
`else
    sign_re[1:2] <= sign_re[0:1];
    sign_im[1:2] <= sign_im[0:1];
`endif
    overflow_re[1] <= overflow_re[0];
    overflow_im[1] <= overflow_im[0];
  end

  // weight interpolation, w = round(w[i] * 2^P + (w[i+1] - w[i]) * f, P),
  // formed as round(w[i] * (2^P - f) + w[i+1] * f, P) with both shares scaled by
  // 2^(15 - P), so the rounding point is bit 15 for every spacing. Each
  // breakpoint bank gets its own share, so w[i] and w[i+1] need no swap when i
  // is odd.
  logic signed [WW-1:0]    even_point_re, even_point_im, odd_point_re, odd_point_im;
  logic signed [16:0]      even_share, odd_share;
  logic signed [WW+16:0]   part_even_re, part_even_im, part_odd_re, part_odd_im;
  logic signed [WW+14:0]   blend_re, blend_im;
  logic signed [WW-1:0]    blend_rounded_re, blend_rounded_im;
  logic                    weight_tie_re, weight_tie_im;
  logic signed [WW-1:0]    weight_re, weight_im;

  always_ff @(posedge clock) begin
    {even_point_re, even_point_im} <= weight_even;
    {odd_point_re, odd_point_im}   <= weight_odd;
    even_share <= signed'({1'b0, share_even});
    odd_share  <= signed'({1'b0, share_odd});

    part_even_re <= even_point_re * even_share;
    part_even_im <= even_point_im * even_share;
    part_odd_re  <= odd_point_re * odd_share;
    part_odd_im  <= odd_point_im * odd_share;

    blend_re <= (WW+15)'(part_even_re) + (WW+15)'(part_odd_re);
    blend_im <= (WW+15)'(part_even_im) + (WW+15)'(part_odd_im);

    blend_rounded_re <= blend_re[WW+14:15] + WW'(blend_re[14]);
    blend_rounded_im <= blend_im[WW+14:15] + WW'(blend_im[14]);
    weight_tie_re    <= HALF_EVEN && blend_re[14:0] == 15'h4000;
    weight_tie_im    <= HALF_EVEN && blend_im[14:0] == 15'h4000;

    weight_re <= blend_rounded_re & ~WW'(weight_tie_re);
    weight_im <= blend_rounded_im & ~WW'(weight_tie_im);
  end

  // complex product, round(v * w, WEIGHT_FRAC)
  //
  // Each NORM_WIDTH x 18 product is split at bit SPLIT of v into two products
  // that fit a MULT18X18D, and the halves are registered before they are added
  // because the multiplier output is too slow to reach an adder in one cycle.
  // The low halves and the high halves of a component are summed apart, and the
  // rounding add joins them. That saves the carry chains of two full-width sums,
  // and it needs SPLIT to sit one bit above the rounding point.
  localparam int LOW_BITS  = SPLIT + WW + 1;
  localparam int HIGH_BITS = NORM_WIDTH - SPLIT + WW + 1;
  localparam logic [WEIGHT_FRAC-1:0] PRODUCT_TIE = 1 << (WEIGHT_FRAC - 1);

  if (SPLIT != WEIGHT_FRAC + 1) begin : g_split_check
    $error("the product rounding needs SPLIT = WEIGHT_FRAC + 1");
  end

  logic signed [NORM_WIDTH-1:0]       value_re, value_im;
  logic signed [WW-1:0]               factor_re, factor_im;
  logic signed [NORM_WIDTH-1:0]       multiplicand [4];
  logic signed [WW-1:0]               multiplier [4];
  logic signed [SPLIT+WW:0]           part_low [4];
  logic signed [NORM_WIDTH-SPLIT+WW-1:0] part_high [4];
  logic signed [LOW_BITS-1:0]         low_sum_re, low_sum_im;
  logic signed [HIGH_BITS-1:0]        high_sum_re, high_sum_im;
  logic [PRODUCT_BITS-1:0]            product_re, product_im;
  logic                               product_tie_re, product_tie_im;
  logic                               product_saturated [4];

  // products rr, ii, ri and ir
  assign multiplicand = '{value_re, value_im, value_re, value_im};
  assign multiplier   = '{factor_re, factor_im, factor_im, factor_re};

  always_ff @(posedge clock) begin
    value_re             <= normal_re;
    value_im             <= normal_im;
    factor_re            <= weight_re;
    factor_im            <= weight_im;
    product_saturated[0] <= normal_saturated;

    for (int index = 0; index < 4; index++) begin
      part_low[index]  <= $signed({1'b0, multiplicand[index][SPLIT-1:0]}) * multiplier[index];
      part_high[index] <= $signed(multiplicand[index][NORM_WIDTH-1:SPLIT]) * multiplier[index];
    end
    product_saturated[1] <= product_saturated[0];

    low_sum_re           <= LOW_BITS'(part_low[0]) - LOW_BITS'(part_low[1]);
    low_sum_im           <= LOW_BITS'(part_low[2]) + LOW_BITS'(part_low[3]);
    high_sum_re          <= HIGH_BITS'(part_high[0]) - HIGH_BITS'(part_high[1]);
    high_sum_im          <= HIGH_BITS'(part_high[2]) + HIGH_BITS'(part_high[3]);
    product_saturated[2] <= product_saturated[1];

    // {high, low[15]} is the high sum at bit 16 plus the rounding bit
    product_re           <= {high_sum_re, low_sum_re[WEIGHT_FRAC-1]}
                          + PRODUCT_BITS'($signed(low_sum_re[LOW_BITS-1:WEIGHT_FRAC]));
    product_im           <= {high_sum_im, low_sum_im[WEIGHT_FRAC-1]}
                          + PRODUCT_BITS'($signed(low_sum_im[LOW_BITS-1:WEIGHT_FRAC]));
    product_tie_re       <= HALF_EVEN && low_sum_re[WEIGHT_FRAC-1:0] == PRODUCT_TIE;
    product_tie_im       <= HALF_EVEN && low_sum_im[WEIGHT_FRAC-1:0] == PRODUCT_TIE;
    product_saturated[3] <= product_saturated[2];

    weighted_re <= product_re & ~PRODUCT_BITS'(product_tie_re);
    weighted_im <= product_im & ~PRODUCT_BITS'(product_tie_im);
    saturated   <= product_saturated[3];
  end

endmodule
