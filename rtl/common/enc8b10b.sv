// 8b/10b encoder with running disparity, code bit a in symbol bit 0
module enc8b10b (
  input  logic       clock,
  input  logic       reset,
  input  logic       enable,
  input  logic       control,
  input  logic [7:0] data,
  output logic [9:0] symbol
);

  // sub-blocks in their negative-disparity form, written abcdei and fghj
  function automatic logic [5:0] six_of(input logic [4:0] value);
    case (value)
      5'd0:  return 6'b100111;  5'd1:  return 6'b011101;  5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;  5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;  5'd7:  return 6'b111000;  5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;  5'd10: return 6'b010101;  5'd11: return 6'b110100;
      5'd12: return 6'b001101;  5'd13: return 6'b101100;  5'd14: return 6'b011100;
      5'd15: return 6'b010111;  5'd16: return 6'b011011;  5'd17: return 6'b100011;
      5'd18: return 6'b010011;  5'd19: return 6'b110010;  5'd20: return 6'b001011;
      5'd21: return 6'b101010;  5'd22: return 6'b011010;  5'd23: return 6'b111010;
      5'd24: return 6'b110011;  5'd25: return 6'b100110;  5'd26: return 6'b010110;
      5'd27: return 6'b110110;  5'd28: return 6'b001110;  5'd29: return 6'b101110;
      5'd30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_of(input logic [2:0] value, input logic is_control);
    case (value)
      3'd0:    return 4'b1011;
      3'd1:    return is_control ? 4'b0110 : 4'b1001;
      3'd2:    return is_control ? 4'b1010 : 4'b0101;
      3'd3:    return 4'b1100;
      3'd4:    return 4'b1101;
      3'd5:    return is_control ? 4'b0101 : 4'b1010;
      3'd6:    return is_control ? 4'b1001 : 4'b0110;
      default: return is_control ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // Forms of three ones in six, or two in four, are balanced. Their sets are given as
  // constants, because counting the ones of the chosen form put an adder in series
  // with the running disparity. K.28 is the one unbalanced control form of five bits.
  localparam logic [31:0] SIX_BALANCED  = 32'h167E_7EE8;
  localparam logic [7:0]  FOUR_BALANCED = 8'h6E;

  logic       positive, middle, after;
  logic [4:0] low;
  logic [2:0] high;
  logic [5:0] six_form, six;
  logic [3:0] four_form, four;
  logic       alternate, balanced6, balanced4;

  assign low  = data[4:0];
  assign high = data[7:5];

  always_comb begin
    six_form  = control && low == 5'd28 ? 6'b001111 : six_of(low);
    balanced6 = SIX_BALANCED[low] && !(control && low == 5'd28);
    if (balanced6) begin
      six    = positive && six_form == 6'b111000 ? ~six_form : six_form;
      middle = positive;
    end else begin
      six    = positive ? ~six_form : six_form;
      middle = !positive;
    end

    // D.x.7 takes the alternate form where the primary would run five alike
    alternate = !control && high == 3'd7
             && ((!middle && (low == 5'd17 || low == 5'd18 || low == 5'd20))
              || (middle && (low == 5'd11 || low == 5'd13 || low == 5'd14)));
    four_form = alternate ? 4'b0111 : four_of(high, control);
    balanced4 = FOUR_BALANCED[high];
    if (balanced4) begin
      four  = middle && (control || four_form == 4'b1100) ? ~four_form : four_form;
      after = middle;
    end else begin
      four  = middle ? ~four_form : four_form;
      after = !middle;
    end
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      positive <= 1'b0;
      symbol   <= '0;
    end else if (enable) begin
      positive <= after;
      // bit-reversed by hand, because Icarus has no streaming operator
      symbol   <= {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
    end

endmodule
