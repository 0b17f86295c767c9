// ECP5 TRELLIS_IO for the netlist simulation
//
// The model of the yosys cell library pulls an open T low through a procedural
// block, which Verilator does not take on a tristate pad. The pads of this design
// always have T driven, so the plain buffer below is enough.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  if (DIR == "INPUT") begin : input_only
    assign O = B;
  end else begin : driven
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
