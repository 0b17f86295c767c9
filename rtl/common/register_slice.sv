// Valid/ready register stage with a skid word, so that both the data forward and the
// ready backward leave from flip-flops and a unit boundary adds no logic depth.
module register_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign in_ready = !skid_valid;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end

  // data words carry no reset
  always_ff @(posedge clock)
    if (out_ready || !out_valid)
      out_data <= skid_valid ? skid_data : in_data;
    else if (in_valid && !skid_valid)
      skid_data <= in_data;

endmodule
