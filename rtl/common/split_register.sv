// One copy of a register that is copied to share out a large fan-out. Synthesis
// merges equal registers, so every copy is an instance of its own with its
// hierarchy kept (read_slang --keep-hierarchy).
module split_register (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) q <= d;

endmodule
