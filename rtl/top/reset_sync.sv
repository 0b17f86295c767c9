// Reset for one clock domain: released on the domain's clock, and asserted at once or
// after the clocked stages
module reset_sync #(
  parameter int STAGES = 3,
  parameter int CLOCKED_STAGES = 0
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset,
  output logic down
);

  localparam int SET_STAGES = STAGES - CLOCKED_STAGES;

  // The last CLOCKED_STAGES stages have no set, so the output also rises on a clock
  // edge. It takes two, because the set stages rise at any time. The release still
  // takes STAGES edges, and the power-up value stands in for the set.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  for (genvar stage = 0; stage < STAGES; stage++) begin : stages
    if (stage < SET_STAGES) begin : set
      always_ff @(posedge clk or posedge reset_in)
        if (reset_in) chain[stage] <= 1'b1;
        else          chain[stage] <= stage == 0 ? 1'b0 : chain[stage-1];
    end else begin : clocked
      always_ff @(posedge clk)
        chain[stage] <= chain[stage-1];
    end
  end

  assign reset = chain[STAGES-1];

  // High from the moment reset_in rises until the reset ends, with or without a
  // clock. A stage that falls is followed by the next one rising on the same edge,
  // so a glitch can only reach an asynchronous set, which it cannot release.
  assign down = |chain;

endmodule
