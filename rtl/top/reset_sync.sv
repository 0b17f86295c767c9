// Reset for one clock domain: released on the domain's clock, and asserted at once or
// after the clocked stages
module reset_sync #(
  parameter int STAGES = 3,
  parameter int CLOCKED_STAGES = 0
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in) chain <= '1;
    else          chain <= {chain[STAGES-2:0], 1'b0};

  // Clocked stages without the set make the output rise on a clock edge as well.
  // There are two, because the chain's output can rise at any time. Their power-up
  // value stands in for the set.
  if (CLOCKED_STAGES == 0) begin : direct
    assign reset = chain[STAGES-1];
  end else begin : clocked
    /* verilator lint_off PROCASSINIT */
    logic [CLOCKED_STAGES-1:0] held = '1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk)
      held <= CLOCKED_STAGES'({held, chain[STAGES-1]});

    assign reset = held[CLOCKED_STAGES-1];
  end

endmodule
