`timescale 1ns / 1ps
// ECP5 MULT18X18D, behavioural simulation model
// Synthesis must keep the device cell, so yosys reads this model as a black box.
(* blackbox *)
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  /* verilator lint_off UNUSEDPARAM */
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  /* verilator lint_on UNUSEDPARAM */
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  // Each register stage names its clock, clock enable and reset by the digit
  // at the end of its parameter ("CLK2" is CLK2); "NONE" bypasses the stage.
  // The clock dividers, the high-speed clock, cascading and MULT_BYPASS are
  // not modelled.
  function integer select;
    input [7:0] last;
    select = (last >= "0" && last <= "3") ? {30'd0, last[1:0]} : -1;
  endfunction

  localparam integer A_CLK = select(REG_INPUTA_CLK[7:0]);
  localparam integer A_CE = select(REG_INPUTA_CE[7:0]);
  localparam integer A_RST = select(REG_INPUTA_RST[7:0]);
  localparam integer B_CLK = select(REG_INPUTB_CLK[7:0]);
  localparam integer B_CE = select(REG_INPUTB_CE[7:0]);
  localparam integer B_RST = select(REG_INPUTB_RST[7:0]);
  localparam integer C_CLK = select(REG_INPUTC_CLK[7:0]);
  localparam integer C_CE = select(REG_INPUTC_CE[7:0]);
  localparam integer C_RST = select(REG_INPUTC_RST[7:0]);
  localparam integer PIPE_CLK = select(REG_PIPELINE_CLK[7:0]);
  localparam integer PIPE_CE = select(REG_PIPELINE_CE[7:0]);
  localparam integer PIPE_RST = select(REG_PIPELINE_RST[7:0]);
  localparam integer OUT_CLK = select(REG_OUTPUT_CLK[7:0]);
  localparam integer OUT_CE = select(REG_OUTPUT_CE[7:0]);
  localparam integer OUT_RST = select(REG_OUTPUT_RST[7:0]);
  /* verilator lint_off WIDTHEXPAND */
  localparam ASYNC = RESETMODE == "ASYNC";
  /* verilator lint_on WIDTHEXPAND */

  wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets = {RST3, RST2, RST1, RST0};

  wire [17:0] a_port = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_port = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c_port = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [17:0] a_shift = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
  wire [17:0] b_shift = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};

  // operand sources, each with its sign control
  wire [18:0] a_in = {SIGNEDA, SOURCEA ? a_shift : a_port};
  wire [18:0] b_in = {SIGNEDB, SOURCEB ? b_shift : b_port};

  // input registers
  wire a_clock = (A_CLK < 0) ? 1'b0 : clocks[A_CLK];
  wire a_enable = (A_CE < 0) ? 1'b1 : enables[A_CE];
  wire a_reset = (A_RST < 0) ? 1'b0 : resets[A_RST];
  wire a_clear = ASYNC && a_reset;
  reg [18:0] a_reg;

  always @(posedge a_clock or posedge a_clear)
    if (a_reset) a_reg <= 19'd0;
    else if (a_enable) a_reg <= a_in;

  wire b_clock = (B_CLK < 0) ? 1'b0 : clocks[B_CLK];
  wire b_enable = (B_CE < 0) ? 1'b1 : enables[B_CE];
  wire b_reset = (B_RST < 0) ? 1'b0 : resets[B_RST];
  wire b_clear = ASYNC && b_reset;
  reg [18:0] b_reg;

  always @(posedge b_clock or posedge b_clear)
    if (b_reset) b_reg <= 19'd0;
    else if (b_enable) b_reg <= b_in;

  wire c_clock = (C_CLK < 0) ? 1'b0 : clocks[C_CLK];
  wire c_enable = (C_CE < 0) ? 1'b1 : enables[C_CE];
  wire c_reset = (C_RST < 0) ? 1'b0 : resets[C_RST];
  wire c_clear = ASYNC && c_reset;
  reg [17:0] c_reg;

  always @(posedge c_clock or posedge c_clear)
    if (c_reset) c_reg <= 18'd0;
    else if (c_enable) c_reg <= c_port;

  wire [18:0] a_stage = (A_CLK < 0) ? a_in : a_reg;
  wire [18:0] b_stage = (B_CLK < 0) ? b_in : b_reg;
  wire [17:0] c_stage = (C_CLK < 0) ? c_port : c_reg;

  // product, signed or unsigned by operand
  wire signed [35:0] a_value = {{18{a_stage[18] & a_stage[17]}}, a_stage[17:0]};
  wire signed [35:0] b_value = {{18{b_stage[18] & b_stage[17]}}, b_stage[17:0]};
  wire signed [35:0] product_value = a_value * b_value;
  wire [36:0] product = {a_stage[18] | b_stage[18], product_value};

  // pipeline and output registers
  wire pipe_clock = (PIPE_CLK < 0) ? 1'b0 : clocks[PIPE_CLK];
  wire pipe_enable = (PIPE_CE < 0) ? 1'b1 : enables[PIPE_CE];
  wire pipe_reset = (PIPE_RST < 0) ? 1'b0 : resets[PIPE_RST];
  wire pipe_clear = ASYNC && pipe_reset;
  reg [36:0] pipe_reg;

  always @(posedge pipe_clock or posedge pipe_clear)
    if (pipe_reset) pipe_reg <= 37'd0;
    else if (pipe_enable) pipe_reg <= product;

  wire [36:0] pipe_stage = (PIPE_CLK < 0) ? product : pipe_reg;

  wire out_clock = (OUT_CLK < 0) ? 1'b0 : clocks[OUT_CLK];
  wire out_enable = (OUT_CE < 0) ? 1'b1 : enables[OUT_CE];
  wire out_reset = (OUT_RST < 0) ? 1'b0 : resets[OUT_RST];
  wire out_clear = ASYNC && out_reset;
  reg [36:0] out_reg;

  always @(posedge out_clock or posedge out_clear)
    if (out_reset) out_reg <= 37'd0;
    else if (out_enable) out_reg <= pipe_stage;

  wire [36:0] out_stage = (OUT_CLK < 0) ? pipe_stage : out_reg;

  initial begin
    if (MULT_BYPASS != "DISABLED")
      $display("MULT18X18D: MULT_BYPASS %0s is not modelled", MULT_BYPASS);
    a_reg = 19'd0;
    b_reg = 19'd0;
    c_reg = 18'd0;
    pipe_reg = 37'd0;
    out_reg = 37'd0;
  end

  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = out_stage;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_stage[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_stage[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_stage;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage[17:0];

endmodule
