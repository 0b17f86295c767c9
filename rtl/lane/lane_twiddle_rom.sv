// Twiddle table of M = 2^LOG2M points with two read ports, six cycles from
// exponent to twiddle.
// Only the first octant is stored and the rest of the circle is unfolded by
// symmetry. Tables of 2,048 points and more sit in block RAM with a (43,36)
// SECDED code, corrected at the read. Smaller ones are LUT ROM.

// Icarus cannot declare an automatic variable in a procedural block, so it gets
// static ones, which act the same here because each is written before it is read.
`ifndef AUTOMATIC
`ifdef __ICARUS__
`define AUTOMATIC
`else
`define AUTOMATIC automatic
`endif
`endif

module lane_twiddle_rom
  import dbf_pkg::*;
  import lane_pkg::*;
  import secded_pkg::*;
  import lane_twiddle_pkg::*;
#(
  parameter int LOG2M = 13
) (
  input  logic                             clk,
  input  logic [1:0][LOG2M-1:0]            exponent,
  output logic [1:0][TWIDDLE_WIDTH-1:0]    cosine,
  output logic [1:0][TWIDDLE_WIDTH-1:0]    sine,
  output logic [1:0]                       uncorrectable
);

  localparam int ENTRIES = 1 << (LOG2M - 3);
  localparam int INDEX_BITS = (LOG2M > 3) ? LOG2M - 3 : 1;
  localparam bit PROTECTED = LOG2M >= 11;
  localparam int MIDDLE = 46341;   // round(2^16 / sqrt(2))
  localparam int WORD = 43;
  localparam int DATA = 36;
  localparam logic [DATA-1:0] MIDDLE_WORD = DATA'({17'(MIDDLE), 16'(MIDDLE)});

  function automatic logic [WORD*ENTRIES-1:0] octant_table();
    case (LOG2M)
      13: return (WORD * ENTRIES)'(TWIDDLE_OCTANT_8192);
      11: return (WORD * ENTRIES)'(TWIDDLE_OCTANT_2048);
      9: return (WORD * ENTRIES)'(TWIDDLE_OCTANT_512);
      7: return (WORD * ENTRIES)'(TWIDDLE_OCTANT_128);
      5: return (WORD * ENTRIES)'(TWIDDLE_OCTANT_32);
      default: return (WORD * ENTRIES)'(TWIDDLE_OCTANT_8);
    endcase
  endfunction

  localparam logic [WORD*ENTRIES-1:0] TABLE = octant_table();

  typedef logic signed [TWIDDLE_WIDTH-1:0] twiddle_t;

  // octant fold
  // The quadrant and the octant swap are folded into three flags: which
  // stored value becomes the cosine, and whether each output is negated.
  logic [1:0] exchange_1, exchange_2, exchange_3, exchange_4, exchange_5;
  logic [1:0] negate_cosine_1, negate_cosine_2, negate_cosine_3, negate_cosine_4, negate_cosine_5;
  logic [1:0] negate_sine_1, negate_sine_2, negate_sine_3, negate_sine_4, negate_sine_5;
  logic [1:0] middle_1, middle_2, middle_3, middle_4;
  logic [1:0][INDEX_BITS-1:0] index_1;

  // Each port's word is copied out before bits are taken from it, because Icarus
  // cannot select within a packed element picked by a loop index.
  always_ff @(posedge clk)
    for (int port = 0; port < 2; port++) begin
      `AUTOMATIC logic [LOG2M-1:0] angle;
      logic [LOG2M-3:0] rest;
      angle = exponent[port];
      rest = angle[LOG2M-3:0];
      exchange_1[port] <= (rest > (LOG2M - 2)'(ENTRIES)) ^ angle[LOG2M-2];
      negate_cosine_1[port] <= angle[LOG2M-1] ^ angle[LOG2M-2];
      negate_sine_1[port] <= angle[LOG2M-1];
      middle_1[port] <= rest == (LOG2M - 2)'(ENTRIES);
      if (rest > (LOG2M - 2)'(ENTRIES)) index_1[port] <= INDEX_BITS'((2 * ENTRIES) - int'(rest));
      else if (rest == (LOG2M - 2)'(ENTRIES)) index_1[port] <= '0;
      else index_1[port] <= INDEX_BITS'(rest);
    end

  // table read
  logic [1:0][DATA-1:0] data_5;
  logic [1:0] uncorrectable_5;

  if (PROTECTED) begin : g_block
    (* ram_style = "block" *) logic [WORD-1:0] table_memory [ENTRIES];
    logic [1:0][WORD-1:0] word_2, word_3, word_4;
    logic [1:0][15:0] low_match_4;
    logic [1:0][7:0] high_match_4;
    logic [1:0][6:0] syndrome_4;

    initial
      for (int entry = 0; entry < ENTRIES; entry++)
        table_memory[entry] = TABLE[WORD*entry +: WORD];

    always_ff @(posedge clk) begin
      word_2[0] <= table_memory[index_1[0]];
      word_2[1] <= table_memory[index_1[1]];
      word_3 <= word_2;
    end

    // Syndrome, then correction one cycle later. The syndrome is also kept as
    // one-hot codes of its low four and high three bits, so that each data bit
    // is corrected by a single LUT.
    always_ff @(posedge clk)
      for (int port = 0; port < 2; port++) begin
        `AUTOMATIC logic [6:0] syndrome;
        logic [15:0] low_match;
        logic [7:0] high_match;
        logic [DATA-1:0] flip;
        logic [6:0] code;
        logic matched, single_check;
        syndrome = secded_43_36_syndrome(word_3[port]);
        for (int value = 0; value < 16; value++) low_match[value] = syndrome[3:0] == 4'(value);
        for (int value = 0; value < 8; value++) high_match[value] = syndrome[6:4] == 3'(value);
        word_4[port] <= word_3[port];
        syndrome_4[port] <= syndrome;
        low_match_4[port] <= low_match;
        high_match_4[port] <= high_match;

        syndrome = syndrome_4[port];
        low_match = low_match_4[port];
        high_match = high_match_4[port];
        matched = 1'b0;
        for (int column = 0; column < DATA; column++) begin
          code = SECDED_43_36_COLUMN[column*7 +: 7];
          flip[column] = low_match[code[3:0]] && high_match[code[6:4]];
          if (syndrome == code) matched = 1'b1;
        end
        single_check = syndrome != '0 && (syndrome & (syndrome - 1'b1)) == '0;
        data_5[port] <= middle_4[port] ? MIDDLE_WORD : DATA'(word_4[port]) ^ flip;
        uncorrectable_5[port] <= syndrome != '0 && !matched && !single_check;
      end

  end else begin : g_logic
    // The index waits instead of the word. The table is read a cycle early and
    // its word registered again, because yosys may turn the 512-point table
    // into block RAM, whose slow output must not feed the unfold directly.
    logic [1:0][INDEX_BITS-1:0] index_2, index_3;
    logic [1:0][DATA-1:0] data_4;

    always_ff @(posedge clk)
      for (int port = 0; port < 2; port++) begin
        index_2[port] <= index_1[port];
        index_3[port] <= index_2[port];
        data_4[port] <= TABLE[WORD*index_3[port] +: DATA];
        data_5[port] <= (ENTRIES > 1 && middle_4[port]) ? MIDDLE_WORD : data_4[port];
      end

    assign uncorrectable_5 = '0;
  end

  always_ff @(posedge clk) begin
    exchange_2 <= exchange_1;
    exchange_3 <= exchange_2;
    exchange_4 <= exchange_3;
    exchange_5 <= exchange_4;
    negate_cosine_2 <= negate_cosine_1;
    negate_cosine_3 <= negate_cosine_2;
    negate_cosine_4 <= negate_cosine_3;
    negate_cosine_5 <= negate_cosine_4;
    negate_sine_2 <= negate_sine_1;
    negate_sine_3 <= negate_sine_2;
    negate_sine_4 <= negate_sine_3;
    negate_sine_5 <= negate_sine_4;
    middle_2 <= middle_1;
    middle_3 <= middle_2;
    middle_4 <= middle_3;
  end

  // octant and quadrant unfold
  if (ENTRIES > 1) begin : g_unfold
    always_ff @(posedge clk)
      for (int port = 0; port < 2; port++) begin
        `AUTOMATIC logic [32:0] entry;
        twiddle_t near, far, cosine_5, sine_5;
        entry = 33'(data_5[port]);
        near = twiddle_t'(entry[32:16]);
        far = twiddle_t'(entry[15:0]);
        cosine_5 = exchange_5[port] ? far : near;
        sine_5 = exchange_5[port] ? near : far;
        cosine[port] <= (cosine_5 ^ {TWIDDLE_WIDTH{negate_cosine_5[port]}}) + TWIDDLE_WIDTH'(negate_cosine_5[port]);
        sine[port] <= (sine_5 ^ {TWIDDLE_WIDTH{negate_sine_5[port]}}) + TWIDDLE_WIDTH'(negate_sine_5[port]);
        uncorrectable[port] <= uncorrectable_5[port];
      end

  end else begin : g_constant
    // The eight-point table has a single entry, so its word is constant and
    // every twiddle is one of six constants. The middle point is therefore
    // chosen after the negation, which leaves no adder to build.
    logic [1:0] middle_5;

    always_ff @(posedge clk) middle_5 <= middle_4;

    function automatic twiddle_t unfolded(input twiddle_t near, input twiddle_t far, input logic middle,
                                          input logic far_side, input logic negate);
      if (middle) return negate ? -twiddle_t'(MIDDLE) : twiddle_t'(MIDDLE);
      if (far_side) return negate ? -far : far;
      return negate ? -near : near;
    endfunction

    always_ff @(posedge clk)
      for (int port = 0; port < 2; port++) begin
        `AUTOMATIC logic [32:0] entry;
        twiddle_t near, far;
        entry = 33'(data_5[port]);
        near = twiddle_t'(entry[32:16]);
        far = twiddle_t'(entry[15:0]);
        cosine[port] <= unfolded(near, far, middle_5[port], exchange_5[port], negate_cosine_5[port]);
        sine[port] <= unfolded(near, far, middle_5[port], !exchange_5[port], negate_sine_5[port]);
        uncorrectable[port] <= uncorrectable_5[port];
      end
  end

endmodule
