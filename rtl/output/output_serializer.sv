// Output pairs: 10-to-4 gearbox into one ODDRX2F per pair
//
// The 200 MHz edge clock is taken through ECLKSYNCB and divided by CLKDIVF to the
// 100 MHz word clock, which also runs the framer. Each word clock cycle sends four
// bits a pair, so the gearbox takes a new symbol pair on two of every five
// cycles (symbol_take), whenever fewer than four bits are left, and sends code
// bit a first. A take leaves at least six bits, so two takes never come in
// consecutive cycles, and the framer relies on that.
module output_serializer (
  input  logic       edge_clock,
  input  logic       reset,

  output logic       word_clock,
  output logic       word_reset,
  output logic       symbol_take,
  input  logic [9:0] symbol [2],

  output logic [1:0] serial
);

  logic edge_synced;

  ECLKSYNCB edge_sync (
    .ECLKI (edge_clock),
    .STOP  (1'b0),
    .ECLKO (edge_synced)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (edge_synced),
    .RST     (reset),
    .ALIGNWD (1'b0),
    .CDIVX   (word_clock)
  );

  sync_bit #(.RESET_VALUE(1'b1)) word_reset_sync (
    .clock (word_clock),
    .reset (reset),
    .in    (1'b0),
    .out   (word_reset)
  );

  logic [3:0] nibble [2];

  output_gearbox gearbox (
    .clock       (word_clock),
    .reset       (word_reset),
    .symbol_take (symbol_take),
    .symbol      (symbol),
    .nibble      (nibble)
  );

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    ODDRX2F ddr (
      .SCLK (word_clock),
      .ECLK (edge_synced),
      .RST  (word_reset),
      .D0   (nibble[pair][0]),
      .D1   (nibble[pair][1]),
      .D2   (nibble[pair][2]),
      .D3   (nibble[pair][3]),
      .Q    (serial[pair])
    );
  end

endmodule

// Gearbox of both pairs in step, apart from the I/O cells so that it can be placed
// out of context
module output_gearbox (
  input  logic       clock,
  input  logic       reset,
  output logic       symbol_take,
  input  logic [9:0] symbol [2],
  output logic [3:0] nibble [2]
);

  logic [3:0]  count, count_next;
  logic        skip;
  logic [13:0] pending [2];
  logic [13:0] loaded [2];

  // The take is decided a cycle ahead, because it enables most of the framer. It is
  // held inverted, so that flops that start at zero without a reset edge, as in
  // simulation, agree with the count and take at once.
  assign symbol_take = !skip;
  assign count_next  = symbol_take ? count + 4'd6 : count - 4'd4;

  always_comb
    for (int pair = 0; pair < 2; pair++)
      loaded[pair] = symbol_take ? pending[pair] | (14'(symbol[pair]) << count) : pending[pair];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      count <= '0;
      skip  <= 1'b0;
      for (int pair = 0; pair < 2; pair++) begin
        pending[pair] <= '0;
        nibble[pair]  <= '0;
      end
    end else begin
      count <= count_next;
      skip  <= count_next >= 4'd4;
      for (int pair = 0; pair < 2; pair++) begin
        nibble[pair]  <= loaded[pair][3:0];
        pending[pair] <= loaded[pair] >> 4;
      end
    end

endmodule
