// SECDED encoder and decoder of the beam unit's RAM words
//
// The encoder takes the codes that secded_pkg provides. Any other data width,
// which a change of BEAM_WIDTH can ask for, and every correction are built here
// by the same Hsiao column rule: the r-bit vectors of odd weight 3 or more,
// ordered by weight and then by value.
package beam_ecc_pkg;

  function automatic int check_bits(int data_bits);
    int available;
    for (int bits = 4; bits <= 8; bits++) begin
      available = 0;
      for (int vector = 0; vector < (1 << bits); vector++)
        if ($countones(vector) >= 3 && $countones(vector) % 2 == 1)
          available++;
      if (available >= data_bits)
        return bits;
    end
    return 0;
  endfunction

  function automatic logic [7:0] column(int bits, int index);
    int count = 0;
    for (int weight = 3; weight <= bits; weight += 2)
      for (int vector = 0; vector < (1 << bits); vector++)
        if ($countones(vector) == weight) begin
          if (count == index)
            return 8'(vector);
          count++;
        end
    return 8'd0;
  endfunction

endpackage

module beam_ecc_encode #(
  parameter int DATA_BITS = 36,
  parameter bit  RULE_ONLY = 1'b0,
  localparam int CHECK_BITS = beam_ecc_pkg::check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  if (DATA_BITS == 36 && !RULE_ONLY) begin : g_43_36
    assign code = secded_pkg::secded_43_36_encode(data);
  end else if (DATA_BITS == 50 && !RULE_ONLY) begin : g_57_50
    assign code = secded_pkg::secded_57_50_encode(data);
  end else begin : g_rule
    logic [CHECK_BITS-1:0] columns [DATA_BITS];
    logic [CHECK_BITS-1:0] check;

    for (genvar index = 0; index < DATA_BITS; index++) begin : g_column
      assign columns[index] = CHECK_BITS'(beam_ecc_pkg::column(CHECK_BITS, index));
    end

    always_comb begin
      check = '0;
      for (int index = 0; index < DATA_BITS; index++)
        check ^= data[index] ? columns[index] : '0;
    end
    assign code = {check, data};
  end

endmodule

// Correction from a syndrome: flips the data bit whose column it matches and
// classifies it. The syndrome is decoded in two halves, so each data bit costs
// one LUT on top of a shared one-hot decode.
module beam_ecc_correct #(
  parameter int DATA_BITS = 36,
  localparam int CHECK_BITS = beam_ecc_pkg::check_bits(DATA_BITS)
) (
  input  logic [CHECK_BITS-1:0] syndrome,
  input  logic [DATA_BITS-1:0]  data_in,
  output logic [DATA_BITS-1:0]  data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  localparam int LOW_BITS  = CHECK_BITS / 2 + 1;
  localparam int HIGH_BITS = CHECK_BITS - LOW_BITS;
  localparam int SYNDROMES = 1 << CHECK_BITS;

  // A syndrome is correctable when it is a data column or a single check bit.
  function automatic logic [SYNDROMES-1:0] correctable_table();
    logic [SYNDROMES-1:0] table_bits = '0;
    for (int index = 0; index < DATA_BITS; index++)
      table_bits[CHECK_BITS'(beam_ecc_pkg::column(CHECK_BITS, index))] = 1'b1;
    for (int index = 0; index < CHECK_BITS; index++)
      table_bits[1 << index] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [SYNDROMES-1:0] CORRECTABLE = correctable_table();

  logic [(1 << LOW_BITS)-1:0]  low_match;
  logic [(1 << HIGH_BITS)-1:0] high_match;
  logic [(1 << HIGH_BITS)-1:0] low_correctable;

  always_comb begin
    low_match  = '0;
    high_match = '0;
    low_match[syndrome[LOW_BITS-1:0]]           = 1'b1;
    high_match[syndrome[CHECK_BITS-1:LOW_BITS]] = 1'b1;
  end

  for (genvar index = 0; index < DATA_BITS; index++) begin : g_bit
    localparam logic [7:0] COLUMN = beam_ecc_pkg::column(CHECK_BITS, index);
    assign data[index] = data_in[index]
                       ^ (low_match[COLUMN[LOW_BITS-1:0]] & high_match[COLUMN[CHECK_BITS-1:LOW_BITS]]);
  end

  // The class is taken from the same two decodes, one LUT per high half and a
  // select of the high half. A lookup of the whole syndrome in the table would be
  // turned into a ROM by Yosys, which then pulls the syndrome register of
  // beam_ecc_check and of the scrubber through it into the flags.
  for (genvar high = 0; high < (1 << HIGH_BITS); high++) begin : g_high
    localparam logic [(1 << LOW_BITS)-1:0] LOW_SET = CORRECTABLE[high*(1 << LOW_BITS) +: (1 << LOW_BITS)];
    assign low_correctable[high] = (low_match & LOW_SET) != '0;
  end

  assign corrected     = (high_match & low_correctable) != '0;
  assign uncorrectable = syndrome != '0 && !corrected;

endmodule

module beam_ecc_decode #(
  parameter int DATA_BITS = 36,
  parameter bit  RULE_ONLY = 1'b0,
  localparam int CHECK_BITS = beam_ecc_pkg::check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS
) (
  input  logic [CODE_BITS-1:0] code,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CODE_BITS-1:0] recoded;
  /* verilator lint_on UNUSEDSIGNAL */

  beam_ecc_encode #(.DATA_BITS(DATA_BITS), .RULE_ONLY(RULE_ONLY)) recoder (
    .data (code[DATA_BITS-1:0]),
    .code (recoded)
  );

  beam_ecc_correct #(.DATA_BITS(DATA_BITS)) correct (
    .syndrome      (recoded[CODE_BITS-1:DATA_BITS] ^ code[CODE_BITS-1:DATA_BITS]),
    .data_in       (code[DATA_BITS-1:0]),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

endmodule

// Decoder with a register between the syndrome and the correction, for a fast
// clock. The result leaves two cycles after the code.
module beam_ecc_check #(
  parameter int DATA_BITS = 36,
  localparam int CHECK_BITS = beam_ecc_pkg::check_bits(DATA_BITS),
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS
) (
  input  logic                 clock,
  input  logic [CODE_BITS-1:0] code,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CODE_BITS-1:0]  recoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DATA_BITS-1:0]  held, fixed;
  logic [CHECK_BITS-1:0] syndrome;
  logic                  single, double;

  beam_ecc_encode #(.DATA_BITS(DATA_BITS)) recoder (.data(code[DATA_BITS-1:0]), .code(recoded));

  beam_ecc_correct #(.DATA_BITS(DATA_BITS)) correct (
    .syndrome      (syndrome),
    .data_in       (held),
    .data          (fixed),
    .corrected     (single),
    .uncorrectable (double)
  );

  always_ff @(posedge clock) begin
    held          <= code[DATA_BITS-1:0];
    syndrome      <= recoded[CODE_BITS-1:DATA_BITS] ^ code[CODE_BITS-1:DATA_BITS];
    data          <= fixed;
    corrected     <= single;
    uncorrectable <= double;
  end

endmodule
