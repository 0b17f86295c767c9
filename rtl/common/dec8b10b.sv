// 8b/10b symbol decoder with running disparity, over two cycles
//
// The first cycle looks up each sub-block on its own and registers what it
// allows at either disparity. The second cycle joins the two with the running
// disparity before the symbol into code_error (no encoder sends the code) and
// disparity_error (only the other disparity sends it). The running disparity
// out follows the received sub-blocks even on errors, so the decoder
// resynchronizes after one bad symbol.
module dec8b10b (
  input  logic       clock,
  input  logic [9:0] code,            // bit 0 is a, first on the line
  input  logic       disparity_in,    // 1 for positive, before the registered symbol
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_out
);

  logic [5:0] six;
  logic [3:0] four;

  // written in transmission order, abcdei and fghj
  assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // 6b sub-block: value, validity, lean and the x.7 groups
  logic [4:0] low;
  logic       six_valid;
  logic       k28;
  logic       six_plus;       // more ones than zeros
  logic       six_minus;      // more zeros than ones
  logic       alternate_low;  // x = 11, 13, 14, alternate 7 after positive
  logic       alternate_high; // x = 17, 18, 20, alternate 7 after negative
  logic       control_seven;  // x = 23, 27, 29, 30

  always_comb begin
    low = 5'd0;
    k28 = 1'b0;
    six_valid = 1'b1;
    alternate_low = 1'b0;
    alternate_high = 1'b0;
    control_seven = 1'b0;
    case (six)
      6'b100111, 6'b011000: low = 5'd0;
      6'b011101, 6'b100010: low = 5'd1;
      6'b101101, 6'b010010: low = 5'd2;
      6'b110001:            low = 5'd3;
      6'b110101, 6'b001010: low = 5'd4;
      6'b101001:            low = 5'd5;
      6'b011001:            low = 5'd6;
      6'b111000, 6'b000111: low = 5'd7;
      6'b111001, 6'b000110: low = 5'd8;
      6'b100101:            low = 5'd9;
      6'b010101:            low = 5'd10;
      6'b110100:            begin low = 5'd11; alternate_low = 1'b1; end
      6'b001101:            low = 5'd12;
      6'b101100:            begin low = 5'd13; alternate_low = 1'b1; end
      6'b011100:            begin low = 5'd14; alternate_low = 1'b1; end
      6'b010111, 6'b101000: low = 5'd15;
      6'b011011, 6'b100100: low = 5'd16;
      6'b100011:            begin low = 5'd17; alternate_high = 1'b1; end
      6'b010011:            begin low = 5'd18; alternate_high = 1'b1; end
      6'b110010:            low = 5'd19;
      6'b001011:            begin low = 5'd20; alternate_high = 1'b1; end
      6'b101010:            low = 5'd21;
      6'b011010:            low = 5'd22;
      6'b111010, 6'b000101: begin low = 5'd23; control_seven = 1'b1; end
      6'b110011, 6'b001100: low = 5'd24;
      6'b100110:            low = 5'd25;
      6'b010110:            low = 5'd26;
      6'b110110, 6'b001001: begin low = 5'd27; control_seven = 1'b1; end
      6'b001110:            low = 5'd28;
      6'b101110, 6'b010001: begin low = 5'd29; control_seven = 1'b1; end
      6'b011110, 6'b100001: begin low = 5'd30; control_seven = 1'b1; end
      6'b101011, 6'b010100: low = 5'd31;
      6'b001111, 6'b110000: begin low = 5'd28; k28 = 1'b1; end
      default:              six_valid = 1'b0;
    endcase
  end

  // Lean from the ones in each half, kept to small lookups so that no carry
  // chain lands in this path.
  function automatic logic [1:0] ones3(input logic [2:0] bits);
    return {(bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]), ^bits};
  endfunction

  logic [1:0] ones_first;
  logic [1:0] ones_second;

  assign ones_first  = ones3(six[2:0]);
  assign ones_second = ones3(six[5:3]);

  always_comb
    case ({ones_first, ones_second})
      4'b0000, 4'b0001, 4'b0100, 4'b0010, 4'b1000, 4'b0101: begin six_plus = 1'b0; six_minus = 1'b1; end
      4'b0111, 4'b1101, 4'b1010, 4'b1011, 4'b1110, 4'b1111: begin six_plus = 1'b1; six_minus = 1'b0; end
      default:                                              begin six_plus = 1'b0; six_minus = 1'b0; end
    endcase

  // 4b sub-block, looked up as sent and complemented, because K28 after
  // 110000 sends the complement of its form after 001111
  function automatic logic [2:0] four_value(input logic [3:0] bits);
    case (bits)
      4'b1001:          return 3'd1;
      4'b0101:          return 3'd2;
      4'b1100, 4'b0011: return 3'd3;
      4'b1101, 4'b0010: return 3'd4;
      4'b1010:          return 3'd5;
      4'b0110:          return 3'd6;
      4'b1110, 4'b0001: return 3'd7;
      4'b0111, 4'b1000: return 3'd7;
      default:          return 3'd0;
    endcase
  endfunction

  // every 4b form is sent but 0000 and 1111
  logic       four_valid;
  logic       primary7;
  logic       alternate7;
  logic       four_plus;
  logic       four_minus;

  assign four_valid    = four != 4'b0000 && four != 4'b1111;
  assign primary7      = four == 4'b1110 || four == 4'b0001;
  assign alternate7    = four == 4'b0111 || four == 4'b1000;
  assign four_plus     = four == 4'b1110 || four == 4'b1101 || four == 4'b1011 || four == 4'b0111 || four == 4'b1111;
  assign four_minus    = four == 4'b0001 || four == 4'b0010 || four == 4'b0100 || four == 4'b1000 || four == 4'b0000;

  // Running disparity. A sub-block that leans ends at its own sign, 000111 and
  // 0011 end positive, 111000 and 1100 end negative, the rest keep it.
  logic ends_plus6;
  logic ends_minus6;
  logic ends_plus4;
  logic ends_minus4;

  assign ends_plus6  = six_plus || six == 6'b000111;
  assign ends_minus6 = six_minus || six == 6'b111000;
  assign ends_plus4  = four_plus || four == 4'b0011;
  assign ends_minus4 = four_minus || four == 4'b1100;

  // A sub-block that leans the same way as the running disparity, or the
  // balanced form kept for the other disparity, is never sent.
  logic six_fits_plus;
  logic six_fits_minus;
  logic four_fits_plus;
  logic four_fits_minus;

  assign six_fits_plus   = !(six_plus || six == 6'b111000);
  assign six_fits_minus  = !(six_minus || six == 6'b000111);
  assign four_fits_plus  = !(four_plus || four == 4'b1100);
  assign four_fits_minus = !(four_minus || four == 4'b0011);

  // Lookup register. Every entry depends on one sub-block only, and the
  // checks that need both wait for the second cycle.
  logic [4:0] low_held;
  logic [2:0] high_plain;
  logic [2:0] high_inverted;
  logic       six_legal_plus;
  logic       six_legal_minus;
  logic       four_legal_plus;
  logic       four_legal_minus;
  logic       six_ends_plus;
  logic       six_ends_minus;
  logic       four_ends_plus;
  logic       four_ends_minus;
  logic       k28_held;
  logic       k28_inverted;
  logic       primary_plus;
  logic       primary_minus;
  logic       control_seven_held;
  logic       primary7_held;
  logic       alternate7_held;

  always_ff @(posedge clock) begin
    low_held           <= low;
    high_plain         <= four_value(four);
    high_inverted      <= four_value(~four);
    six_legal_plus     <= six_valid && six_fits_plus;
    six_legal_minus    <= six_valid && six_fits_minus;
    four_legal_plus    <= four_valid && four_fits_plus;
    four_legal_minus   <= four_valid && four_fits_minus;
    six_ends_plus      <= ends_plus6;
    six_ends_minus     <= ends_minus6;
    four_ends_plus     <= ends_plus4;
    four_ends_minus    <= ends_minus4;
    k28_held           <= k28;
    k28_inverted       <= k28 && six[5];
    primary_plus       <= k28 || alternate_low;
    primary_minus      <= k28 || alternate_high;
    control_seven_held <= control_seven;
    primary7_held      <= primary7;
    alternate7_held    <= alternate7;
  end

  // The alternate x.7 is sent exactly where the primary one would make a run
  // of five. After K28 and the x that need the alternate the primary form is
  // wrong, after x = 23, 27, 29 and 30 both forms are sent, and after the rest
  // the alternate form is wrong.
  logic four_sent_plus;
  logic four_sent_minus;

  assign four_sent_plus  = four_legal_plus &&
                           (primary_plus ? !primary7_held : control_seven_held || !alternate7_held);
  assign four_sent_minus = four_legal_minus &&
                           (primary_minus ? !primary7_held : control_seven_held || !alternate7_held);

  // disparity check
  logic middle_here;
  logic middle_other;
  logic sent_here;
  logic sent_other;

  assign middle_here  = six_ends_plus || (disparity_in && !six_ends_minus);
  assign middle_other = six_ends_plus || (!disparity_in && !six_ends_minus);
  assign disparity_out = four_ends_plus || (middle_here && !four_ends_minus);

  assign sent_here  = (disparity_in ? six_legal_plus : six_legal_minus) &&
                      (middle_here ? four_sent_plus : four_sent_minus);
  assign sent_other = (disparity_in ? six_legal_minus : six_legal_plus) &&
                      (middle_other ? four_sent_plus : four_sent_minus);

  // a code that only the other disparity sends is a disparity error
  assign code_error      = !sent_here && !sent_other;
  assign disparity_error = !sent_here && sent_other;
  assign control = k28_held || (alternate7_held && control_seven_held);
  assign data = {k28_inverted ? high_inverted : high_plain, low_held};

endmodule
