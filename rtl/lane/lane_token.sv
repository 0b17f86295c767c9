// Delays the pass control of a stream by LATENCY cycles.
// Short delays are a register chain. Longer ones hold the tag and log2n of the
// pending pass, time its first sample with an LFSR loaded at the input's first,
// and end valid when bit log2n of a cycle count sets. Passes must start more
// than LATENCY cycles and more than a pass length apart. first_ahead is the
// output's first one cycle early.
module lane_token
  import dbf_pkg::*;
  import lane_pkg::*;
#(
  parameter int LATENCY = 4
) (
  input  logic       clk,
  input  logic       reset,
  input  lane_ctrl_t ctrl_in,
  output lane_ctrl_t ctrl_out,
  output logic       first_ahead
);

  // The LFSR of the timer runs from PRESET, loaded one cycle after the
  // input's first, and meets EARLY LATENCY - 3 steps later. Its period is
  // at least LATENCY - 1, so it cannot meet EARLY before that.
  localparam int LFSR_BITS = ($clog2(LATENCY) < 3) ? 3 : $clog2(LATENCY);

  typedef logic [LFSR_BITS-1:0] lfsr_t;

  function automatic lfsr_t taps();
    case (LFSR_BITS)
      3: return lfsr_t'(3'b110);
      4: return lfsr_t'(4'b1100);
      5: return lfsr_t'(5'b10100);
      6: return lfsr_t'(6'b110000);
      7: return lfsr_t'(7'b1100000);
      8: return lfsr_t'(8'b10111000);
      9: return lfsr_t'(9'b100010000);
      10: return lfsr_t'(10'b1001000000);
      11: return lfsr_t'(11'b10100000000);
      12: return lfsr_t'(12'b100000101001);
      13: return lfsr_t'(13'b1000000001101);
      14: return lfsr_t'(14'b10000000010101);
      15: return lfsr_t'(15'b110000000000000);
      default: return lfsr_t'(16'b1101000000001000);
    endcase
  endfunction

  localparam lfsr_t TAPS = taps();
  localparam lfsr_t PRESET = '1;

  function automatic lfsr_t step(input lfsr_t state);
    return {state[LFSR_BITS-2:0], ^(state & TAPS)};
  endfunction

  function automatic lfsr_t early();
    lfsr_t state = PRESET;
    for (int count = 0; count < LATENCY - 3; count++) state = step(state);
    return state;
  endfunction

  localparam lfsr_t EARLY = early();

  if (LATENCY <= 4) begin : g_chain
    lane_ctrl_t chain [LATENCY];

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        for (int index = 0; index < LATENCY; index++) chain[index] <= '0;
      end else begin
        chain[0] <= ctrl_in;
        for (int index = 1; index < LATENCY; index++) chain[index] <= chain[index - 1];
      end

    assign ctrl_out = chain[LATENCY - 1];

    if (LATENCY == 1) begin : g_ahead_input
      assign first_ahead = ctrl_in.first;
    end else begin : g_ahead_chain
      // Icarus cannot select a field of an indexed array element.
      lane_ctrl_t before_last;

      assign before_last = chain[LATENCY - 2];
      assign first_ahead = before_last.first;
    end

  end else begin : g_timer
    localparam int COUNT_BITS = LOG2N_MAX + 2;
    localparam int END_BITS = $clog2(COUNT_BITS);

    lfsr_t lfsr;
    logic armed;
    logic fire;
    logic [TAG_BITS-1:0] tag_pending;
    logic [3:0] log2n_pending;
    logic [COUNT_BITS-1:0] count;
    logic [END_BITS-1:0] end_bit;

    // fire is a register because the quarter rotators read it from afar as
    // first_ahead. It is decided from the LFSR state a step before the
    // terminal one, and a first at the input, which reloads the LFSR, holds it
    // off.
    always_ff @(posedge clk or posedge reset)
      if (reset) fire <= 1'b0;
      else fire <= armed && !ctrl_in.first && lfsr == EARLY;

    assign first_ahead = fire;

    // The LFSR and the count need no reset, because armed and valid gate them.
    always_ff @(posedge clk)
      if (ctrl_in.first) lfsr <= PRESET;
      else lfsr <= step(lfsr);

    always_ff @(posedge clk)
      if (fire) count <= COUNT_BITS'(1);
      else count <= count + 1'b1;

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        armed <= 1'b0;
        tag_pending <= '0;
        log2n_pending <= '0;
      end else if (ctrl_in.first) begin
        armed <= 1'b1;
        tag_pending <= ctrl_in.tag;
        log2n_pending <= ctrl_in.log2n;
      end else if (fire) begin
        armed <= 1'b0;
      end

    // valid ends after 2^log2n samples, 2^(COUNT_BITS - 1) at most
    assign end_bit = (int'(ctrl_out.log2n) >= COUNT_BITS) ? END_BITS'(COUNT_BITS - 1)
                                                         : END_BITS'(ctrl_out.log2n);

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        ctrl_out <= '0;
      end else begin
        ctrl_out.first <= fire;
        ctrl_out.valid <= fire || (ctrl_out.valid && !count[end_bit]);
        if (fire) begin
          ctrl_out.tag <= tag_pending;
          ctrl_out.log2n <= log2n_pending;
        end
      end
  end

endmodule
