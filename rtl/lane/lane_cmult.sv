// Complex product (a + jb)(c + jd) with three multipliers, rounded by FRAC bits.
// The coefficient arrives with its sums c - d and c + d already formed and
// registered, because one coefficient serves both lanes and its route to the
// far lane's multipliers takes most of a cycle. The data pre-adder feeds the
// MULT18X18D cells, which hold the first three cycles in their own registers.
// An operand wider than 18 bits is split at bit 18, the unsigned low part going
// to one cell and the signed high part to a second cell or, when it has at most
// SMALL_HIGH bits, to gated adds. The high products only reach bits above FRAC,
// so they join the result in the rounding adder.
module lane_cmult
  import dbf_pkg::*;
  import lane_pkg::*;
#(
  parameter int DATA_WIDTH = 17,
  parameter int COEF_WIDTH = 18,
  parameter int OUT_WIDTH  = 18,
  parameter int FRAC       = 16
) (
  input  logic                                          clk,
  input  logic signed [DATA_WIDTH-1:0]                  a,
  input  logic signed [DATA_WIDTH-1:0]                  b,
  input  logic signed [COEF_WIDTH-1:0]                  c,
  input  logic signed [coef_sum_width(COEF_WIDTH)-1:0]  difference_cd,
  input  logic signed [coef_sum_width(COEF_WIDTH)-1:0]  sum_cd,
  output logic signed [OUT_WIDTH-1:0]                   real_out,
  output logic signed [OUT_WIDTH-1:0]                   imag_out
);

  localparam int COEF_SUM = coef_sum_width(COEF_WIDTH);
  localparam int DATA_SUM = DATA_WIDTH + 1;
  localparam int SPLIT = 18;
  localparam int SMALL_HIGH = 2;
  localparam int LOW_BITS = FRAC + OUT_WIDTH;
  localparam int HIGH_SHIFT = SPLIT - FRAC;
  localparam int HIGH_BITS = OUT_WIDTH - HIGH_SHIFT;
  localparam int HIGH_1 = DATA_SUM - SPLIT;
  localparam int HIGH_23 = DATA_WIDTH - SPLIT;
  localparam bit SPLIT_1 = HIGH_1 > 0;
  localparam bit SPLIT_23 = HIGH_23 > 0;
  localparam bit HIGH_IN_DSP = HIGH_1 > SMALL_HIGH;

  if (FRAC < 2 || FRAC >= SPLIT || HIGH_BITS < 1 || COEF_SUM > 18 || HIGH_1 > 18) begin : g_unsupported
    $error("lane_cmult: widths %0d, %0d, %0d and FRAC %0d do not fit the split at bit %0d",
           DATA_WIDTH, COEF_WIDTH, OUT_WIDTH, FRAC, SPLIT);
  end

  // data pre-adder
  logic signed [DATA_SUM-1:0] sum_ab;

  assign sum_ab = DATA_SUM'(a) + DATA_SUM'(b);

  // k1 = c (a + b), k2 = a (c - d), k3 = b (c + d), low parts
  logic [35:0] low_1_3, low_2_3, low_3_3;

  lane_product #(
    .X_WIDTH(SPLIT_1 ? SPLIT : DATA_SUM), .Y_WIDTH(COEF_WIDTH), .X_SIGNED(!SPLIT_1)
  ) product_1 (
    .clk, .x(sum_ab[(SPLIT_1 ? SPLIT : DATA_SUM)-1:0]), .y(c), .product(low_1_3)
  );

  lane_product #(
    .X_WIDTH(SPLIT_23 ? SPLIT : DATA_WIDTH), .Y_WIDTH(COEF_SUM), .X_SIGNED(!SPLIT_23)
  ) product_2 (
    .clk, .x(a[(SPLIT_23 ? SPLIT : DATA_WIDTH)-1:0]), .y(difference_cd), .product(low_2_3)
  );

  lane_product #(
    .X_WIDTH(SPLIT_23 ? SPLIT : DATA_WIDTH), .Y_WIDTH(COEF_SUM), .X_SIGNED(!SPLIT_23)
  ) product_3 (
    .clk, .x(b[(SPLIT_23 ? SPLIT : DATA_WIDTH)-1:0]), .y(sum_cd), .product(low_3_3)
  );

  // high parts, summed as k1 - k3 and k1 - k2 modulo 2^HIGH_BITS
  typedef logic [HIGH_BITS-1:0] high_t;
  high_t high_real_4, high_imag_4;

  if (!SPLIT_1) begin : g_no_high
    assign high_real_4 = '0;
    assign high_imag_4 = '0;

  end else if (HIGH_IN_DSP) begin : g_high_dsp
    logic [35:0] high_1_3, high_2_3, high_3_3;

    lane_product #(.X_WIDTH(HIGH_1), .Y_WIDTH(COEF_WIDTH)) high_product_1 (
      .clk, .x(sum_ab[DATA_SUM-1:SPLIT]), .y(c), .product(high_1_3)
    );

    if (SPLIT_23) begin : g_split_23
      lane_product #(.X_WIDTH(HIGH_23), .Y_WIDTH(COEF_SUM)) high_product_2 (
        .clk, .x(a[DATA_WIDTH-1:SPLIT]), .y(difference_cd), .product(high_2_3)
      );

      lane_product #(.X_WIDTH(HIGH_23), .Y_WIDTH(COEF_SUM)) high_product_3 (
        .clk, .x(b[DATA_WIDTH-1:SPLIT]), .y(sum_cd), .product(high_3_3)
      );
    end else begin : g_whole_23
      assign high_2_3 = '0;
      assign high_3_3 = '0;
    end

    always_ff @(posedge clk) begin
      high_real_4 <= high_t'(high_1_3) - high_t'(high_3_3);
      high_imag_4 <= high_t'(high_1_3) - high_t'(high_2_3);
    end

  end else begin : g_high_fabric
    // A high part f of one or two bits makes f c one of 0, c, -c and -2c,
    // taken as an inverted selection of c and a carry in. The other terms
    // are gated by the sign bits in their registers' own resets.
    logic [1:0] factor_1;
    high_t coef_1, difference_1, sum_1;
    high_t high_real_2, high_imag_2, high_real_3, high_imag_3;

    always_ff @(posedge clk) begin
      factor_1 <= 2'(signed'(sum_ab[DATA_SUM-1:SPLIT]));
      coef_1 <= high_t'(c);
      difference_1 <= (SPLIT_23 && a[DATA_WIDTH-1]) ? high_t'(difference_cd) : '0;
      sum_1 <= (SPLIT_23 && b[DATA_WIDTH-1]) ? high_t'(sum_cd) : '0;
    end

    function automatic high_t selected(input logic [1:0] factor, input high_t value);
      case (factor)
        2'b01: return value;
        2'b11: return ~value;
        2'b10: return ~(value << 1);
        default: return '0;
      endcase
    endfunction

    high_t product_1_2;

    assign product_1_2 = selected(factor_1, coef_1);

    always_ff @(posedge clk) begin
      high_real_2 <= product_1_2 + sum_1 + high_t'(factor_1[1]);
      high_imag_2 <= product_1_2 + difference_1 + high_t'(factor_1[1]);
      high_real_3 <= high_real_2;
      high_imag_3 <= high_imag_2;
      high_real_4 <= high_real_3;
      high_imag_4 <= high_imag_3;
    end
  end

  // post-adders of the low parts, kept to the bits the result uses
  logic [LOW_BITS-1:0] real_4, imag_4;

  always_ff @(posedge clk) begin
    real_4 <= LOW_BITS'(signed'(low_1_3)) - LOW_BITS'(signed'(low_3_3));
    imag_4 <= LOW_BITS'(signed'(low_1_3)) - LOW_BITS'(signed'(low_2_3));
  end

  // Rounding as an increment of the kept bits. The high sum has no bits below
  // HIGH_SHIFT there, so the increment rides in its lowest bit.
  function automatic logic round_up(input logic [LOW_BITS-1:0] value);
    return value[FRAC-1] && (!ROUND_HALF_EVEN || value[FRAC] || (|value[FRAC-2:0]));
  endfunction

  always_ff @(posedge clk) begin
    real_out <= real_4[LOW_BITS-1:FRAC] + {high_real_4, HIGH_SHIFT'(round_up(real_4))};
    imag_out <= imag_4[LOW_BITS-1:FRAC] + {high_imag_4, HIGH_SHIFT'(round_up(imag_4))};
  end

endmodule
