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
  logic [1:0][1:0] quadrant_1, quadrant_2, quadrant_3, quadrant_4;
  logic [1:0] swap_1, swap_2, swap_3, swap_4;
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
      quadrant_1[port] <= angle[LOG2M-1:LOG2M-2];
      middle_1[port] <= rest == (LOG2M - 2)'(ENTRIES);
      swap_1[port] <= rest > (LOG2M - 2)'(ENTRIES);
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
    logic [1:0][6:0] syndrome_4;

    initial
      for (int entry = 0; entry < ENTRIES; entry++)
        table_memory[entry] = TABLE[WORD*entry +: WORD];

    always_ff @(posedge clk) begin
      word_2[0] <= table_memory[index_1[0]];
      word_2[1] <= table_memory[index_1[1]];
      word_3 <= word_2;
    end

    // syndrome, then correction one cycle later
    always_ff @(posedge clk)
      for (int port = 0; port < 2; port++) begin
        `AUTOMATIC logic [DATA-1:0] stored;
        logic [DATA-1:0] flip;
        logic single_check;
        stored = DATA'(word_4[port]);
        word_4[port] <= word_3[port];
        syndrome_4[port] <= secded_43_36_syndrome(word_3[port]);
        for (int column = 0; column < DATA; column++)
          flip[column] = syndrome_4[port] == SECDED_43_36_COLUMN[column*7 +: 7];
        single_check = syndrome_4[port] != '0 && (syndrome_4[port] & (syndrome_4[port] - 1'b1)) == '0;
        data_5[port] <= stored ^ flip;
        uncorrectable_5[port] <= syndrome_4[port] != '0 && !(|flip) && !single_check;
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
        data_5[port] <= data_4[port];
      end

    assign uncorrectable_5 = '0;
  end

  logic [1:0][1:0] quadrant_5;
  logic [1:0] swap_5, middle_5;

  always_ff @(posedge clk) begin
    quadrant_2 <= quadrant_1;
    quadrant_3 <= quadrant_2;
    quadrant_4 <= quadrant_3;
    quadrant_5 <= quadrant_4;
    swap_2 <= swap_1;
    swap_3 <= swap_2;
    swap_4 <= swap_3;
    swap_5 <= swap_4;
    middle_2 <= middle_1;
    middle_3 <= middle_2;
    middle_4 <= middle_3;
    middle_5 <= middle_4;
  end

  // octant and quadrant unfold
  always_ff @(posedge clk)
    for (int port = 0; port < 2; port++) begin
      `AUTOMATIC logic [32:0] entry;
      twiddle_t near, far, c_5, s_5;
      entry = 33'(data_5[port]);
      near = twiddle_t'(entry[32:16]);
      far = twiddle_t'(entry[15:0]);
      if (middle_5[port]) begin
        c_5 = twiddle_t'(MIDDLE);
        s_5 = twiddle_t'(MIDDLE);
      end else if (swap_5[port]) begin
        c_5 = far;
        s_5 = near;
      end else begin
        c_5 = near;
        s_5 = far;
      end
      case (quadrant_5[port])
        2'd0: begin cosine[port] <= c_5;  sine[port] <= s_5;  end
        2'd1: begin cosine[port] <= -s_5; sine[port] <= c_5;  end
        2'd2: begin cosine[port] <= -c_5; sine[port] <= -s_5; end
        default: begin cosine[port] <= s_5; sine[port] <= -c_5; end
      endcase
      uncorrectable[port] <= uncorrectable_5[port];
    end

endmodule
