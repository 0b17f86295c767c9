// One receiver lane on its side's word clock. The serial input passes a
// DELAYF and an IDDRX2F, a gearbox cuts the 4-bit words into symbols aligned on
// K28.5, and the decoded bytes are deframed into a header and samples.
//
// While untrained, the lane sweeps its DELAYF up from tap 0 in steps of eight
// taps until one tap gives a clean D21.5 window, then climbs eight taps at a
// time and one tap at a time to the first tap where the sampled phase flips or
// the words stay unclean. That tap is an edge of the eye, and the lane locks
// 42 taps (half a bit of 25 ps taps) away from it until a reset or eight code
// violations in one window start the search again.
module lane_capture
  import dbf_pkg::*;
(
  input  logic          edge_clock,
  input  logic          word_clock,
  input  logic          reset,
  input  logic          iddr_reset,
  input  logic          serial_in,

  output capture_word_t sample,
  output logic          sample_valid,
  output header_t       header,
  output logic          header_valid,
  output logic          header_crc_ok,
  output logic          soh_toggle,
  output logic          trained,
  output logic [15:0]   code_violations,
  output logic [15:0]   framing_errors,
  output logic [6:0]    delay_tap
);

  // Half a bit at 480 Mb/s is 1,042 ps, which is 42 taps of 25 ps.
  localparam int HALF_BIT_TAPS    = 42;
  localparam int COARSE_TAPS      = 8;
  localparam int SETTLE_CYCLES    = 6;
  localparam int WINDOW_WORDS     = 4;
  localparam int TIMEOUT_WORDS    = 16;
  localparam int RETRAIN_ERRORS   = 8;
  localparam logic [6:0] TAP_LAST = 7'd127;

  // A first clean tap above SWEEP_LAST may have no edge above it within the
  // range, so the sweep starts again from tap 0 instead.
  localparam logic [6:0] SWEEP_LAST = TAP_LAST - 7'(2 * HALF_BIT_TAPS + 1);

  // input delay and deserializer
  logic delay_loadn;
  logic delay_move;
  logic delay_direction;
  logic delayed;

  // every target lies inside the tap range, so the limit flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic delay_limit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] iddr_bits;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) input_delay (
    .A         (serial_in),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (delayed),
    .CFLAG     (delay_limit)
  );

  IDDRX2F deserializer (
    .D       (delayed),
    .SCLK    (word_clock),
    .ECLK    (edge_clock),
    .RST     (iddr_reset),
    .ALIGNWD (1'b0),
    .Q0      (iddr_bits[3]),
    .Q1      (iddr_bits[2]),
    .Q2      (iddr_bits[1]),
    .Q3      (iddr_bits[0])
  );

  // Word register, oldest bit in bit 3. The checks that the search makes on
  // each word are made on the way in and registered with it.
  logic [3:0] word;
  logic       word_alternates;
  logic       word_repeats;
  logic       retrain;

  always_ff @(posedge word_clock)
    if (reset) begin
      word <= '0;
      word_alternates <= 1'b0;
      word_repeats <= 1'b1;
    end else begin
      word <= iddr_bits;
      word_alternates <= iddr_bits == 4'b1010 || iddr_bits == 4'b0101;
      word_repeats <= iddr_bits == (retrain ? 4'b0000 : word);
    end

  // deskew search
  typedef enum logic [2:0] {
    TRAIN_LOAD,
    TRAIN_SETTLE,
    TRAIN_OBSERVE,
    TRAIN_MOVE,
    TRAIN_LOCKED
  } train_state_e;

  train_state_e train_state;
  logic [6:0] tap;
  logic [5:0] move_steps;
  logic       centring;
  logic       coarse;
  logic       verifying;
  logic       waiting;
  logic [2:0] settle_count;
  logic [1:0] clean_count;
  logic [3:0] watch_count;
  logic       reference_phase;
  logic       reference_valid;
  logic       word_clean;

  assign word_clean = word_alternates && (clean_count == 2'd0 || word_repeats);

  // observation results
  logic window_done;
  logic timed_out;
  logic same_phase;
  logic centre_below;

  assign window_done = word_clean && clean_count == 2'(WINDOW_WORDS - 1);
  assign timed_out   = !waiting && watch_count == 4'(TIMEOUT_WORDS - 1);
  assign same_phase  = word[3] == reference_phase;

  // The tap compares are registered. Only an observation reads them, and the
  // tap has not moved in the settling cycles before it.
  logic tap_past_sweep;
  logic tap_at_last;
  logic coarse_fits;
  logic tap_from_centre;
  logic tap_from_below_centre;

  always_ff @(posedge word_clock) begin
    tap_past_sweep <= tap > SWEEP_LAST;
    tap_at_last <= tap == TAP_LAST;
    coarse_fits <= tap <= TAP_LAST - 7'(COARSE_TAPS);
    tap_from_centre <= tap >= 7'(HALF_BIT_TAPS);
    tap_from_below_centre <= tap >= 7'(HALF_BIT_TAPS - 1);
  end

  // The edge is the probe, which is this tap or, while verifying, the next.
  assign centre_below = verifying ? tap_from_below_centre : tap_from_centre;

  always_ff @(posedge word_clock)
    if (reset || retrain) begin
      train_state <= TRAIN_LOAD;
      delay_loadn <= 1'b0;
      delay_move <= 1'b0;
      delay_direction <= 1'b0;
      tap <= '0;
      move_steps <= '0;
      centring <= 1'b0;
      coarse <= 1'b1;
      verifying <= 1'b0;
      waiting <= 1'b0;
      settle_count <= '0;
      clean_count <= '0;
      watch_count <= '0;
      reference_phase <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      delay_move <= 1'b0;
      case (train_state)
        TRAIN_LOAD: begin
          tap <= '0;
          coarse <= 1'b1;
          verifying <= 1'b0;
          waiting <= 1'b0;
          reference_valid <= 1'b0;
          settle_count <= '0;
          train_state <= TRAIN_SETTLE;
        end

        TRAIN_SETTLE: begin
          clean_count <= '0;
          watch_count <= '0;
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'(SETTLE_CYCLES - 1))
            train_state <= TRAIN_OBSERVE;
        end

        // Anything but clean training words restarts the window. A probe that
        // stays unclean for TIMEOUT_WORDS sends the lane back to the clean tap
        // below it. Clean words there, sooner than the shortest gap between two
        // training sequences, show that the pattern never stopped, so the probe
        // sits on the edge. Otherwise the lane waits at the clean tap for the
        // next training sequence and probes again.
        TRAIN_OBSERVE: begin
          watch_count <= watch_count + 4'd1;
          if (!word_clean)
            clean_count <= '0;
          else if (!window_done)
            clean_count <= clean_count + 2'd1;

          if (window_done && !reference_valid && tap_past_sweep) begin
            delay_loadn <= 1'b0;
            train_state <= TRAIN_LOAD;
          end else if (window_done && (!reference_valid || waiting || (!verifying && same_phase))) begin
            // a clean tap, probe above it
            reference_phase <= word[3];
            reference_valid <= 1'b1;
            verifying <= 1'b0;
            waiting <= 1'b0;
            if (tap_at_last) begin
              delay_loadn <= 1'b0;
              train_state <= TRAIN_LOAD;
            end else begin
              coarse <= coarse && coarse_fits;
              move_steps <= (coarse && coarse_fits) ? 6'(COARSE_TAPS) : 6'd1;
              delay_direction <= 1'b0;
              train_state <= TRAIN_MOVE;
            end
          end else if (window_done) begin
            // The edge lies above the clean tap and at most at the probe. A
            // coarse probe hands over to single taps from the one above the
            // clean tap, a single-tap probe is the edge.
            verifying <= 1'b0;
            coarse <= 1'b0;
            if (coarse) begin
              move_steps <= verifying ? 6'd1 : 6'(COARSE_TAPS - 1);
              delay_direction <= !verifying;
            end else begin
              move_steps <= (centre_below == verifying) ? 6'(HALF_BIT_TAPS - 1) : 6'(HALF_BIT_TAPS);
              delay_direction <= centre_below;
              centring <= 1'b1;
            end
            train_state <= TRAIN_MOVE;
          end else if (timed_out && !reference_valid) begin
            if (coarse_fits) begin
              move_steps <= 6'(COARSE_TAPS);
              delay_direction <= 1'b0;
              train_state <= TRAIN_MOVE;
            end else begin
              delay_loadn <= 1'b0;
              train_state <= TRAIN_LOAD;
            end
          end else if (timed_out && verifying)
            waiting <= 1'b1;
          else if (timed_out) begin
            verifying <= 1'b1;
            move_steps <= coarse ? 6'(COARSE_TAPS) : 6'd1;
            delay_direction <= 1'b1;
            train_state <= TRAIN_MOVE;
          end
        end

        // one tap every second cycle, the step is taken as MOVE falls
        TRAIN_MOVE:
          if (move_steps == '0 && centring)
            train_state <= TRAIN_LOCKED;
          else if (move_steps == '0)
            train_state <= TRAIN_SETTLE;
          else if (!delay_move) begin
            delay_move <= 1'b1;
            tap <= tap + {{6{delay_direction}}, 1'b1};
            move_steps <= move_steps - 6'd1;
          end

        TRAIN_LOCKED: ;

        default:
          train_state <= TRAIN_LOAD;
      endcase
    end

  assign trained = (train_state == TRAIN_LOCKED);
  assign delay_tap = tap;

  // gearbox and comma alignment
  logic [8:0]  history;
  logic [12:0] history_next;
  logic [3:0]  fill;
  logic [4:0]  fill_next;
  logic        aligned;
  logic        realign_allowed;
  logic [9:0]  symbol_code;
  logic        symbol_valid;
  logic        symbol_realigned;

  assign history_next = {history, word};
  assign fill_next = 5'(fill) + 5'd4;

  // code bit a is the oldest, so the symbol ending at bit p reads downward
  function automatic logic [9:0] code_at(input logic [12:0] bits, input int last);
    logic [9:0] code;
    for (int k = 0; k < 10; k++)
      code[k] = bits[last + 9 - k];
    return code;
  endfunction

  // The comma search runs one word ahead, on the history as it will stand in
  // the next cycle, so that the symbol select starts from registers. A cleared
  // history holds no comma, so the search is cleared with it.
  logic [12:0] history_ahead;
  logic [3:0]  comma_ahead;
  logic        comma_found;
  logic [1:0]  comma_position;

  assign history_ahead = {history_next[8:0], iddr_bits};

  always_comb
    for (int position = 0; position < 4; position++) begin
      logic [6:0] candidate;
      for (int k = 0; k < 7; k++)
        candidate[k] = history_ahead[position + 9 - k];
      comma_ahead[position] = (candidate == 7'b1111100) || (candidate == 7'b0000011);
    end

  always_ff @(posedge word_clock)
    if (reset || !trained) begin
      comma_found <= 1'b0;
      comma_position <= '0;
    end else begin
      comma_found <= comma_ahead != 4'b0000;
      for (int position = 3; position >= 0; position--)
        if (comma_ahead[position])
          comma_position <= 2'(position);
    end

  // one symbol select serves both the realignment and the running gearbox
  logic       realign;
  logic       symbol_ready;
  logic [1:0] symbol_at;

  assign realign      = realign_allowed && comma_found;
  assign symbol_ready = realign || fill_next >= 5'd10;
  assign symbol_at    = realign ? comma_position : 2'(fill_next - 5'd10);

  always_ff @(posedge word_clock)
    if (reset || !trained) begin
      history <= '0;
      fill <= '0;
      aligned <= 1'b0;
      symbol_code <= '0;
      symbol_valid <= 1'b0;
      symbol_realigned <= 1'b0;
    end else begin
      history <= history_next[8:0];
      symbol_valid <= symbol_ready && (realign || aligned);
      symbol_realigned <= realign;
      if (symbol_ready)
        symbol_code <= code_at(history_next, int'(symbol_at));
      if (realign) begin
        fill <= 4'(symbol_at);
        aligned <= 1'b1;
      end else if (fill_next >= 5'd10)
        fill <= 4'(fill_next - 5'd10);
      else
        fill <= 4'(fill_next);
    end

  // decode, lookups in the first cycle and the disparity check in the second
  logic       decode_valid;
  logic       decode_realigned;
  logic       decode_first_bit;

  always_ff @(posedge word_clock)
    if (reset || !trained) begin
      decode_valid <= 1'b0;
      decode_realigned <= 1'b0;
      decode_first_bit <= 1'b0;
    end else begin
      decode_valid <= symbol_valid;
      decode_realigned <= symbol_realigned;
      decode_first_bit <= symbol_code[0];
    end

  logic [7:0] decoded_data;
  logic       decoded_control;
  logic       decoded_code_error;
  logic       decoded_disparity_error;
  logic       disparity_out;
  logic       running_disparity;

  // a comma was sent at the disparity its first bit shows
  dec8b10b decoder (
    .clock           (word_clock),
    .code            (symbol_code),
    .disparity_in    (decode_realigned ? decode_first_bit : running_disparity),
    .data            (decoded_data),
    .control         (decoded_control),
    .code_error      (decoded_code_error),
    .disparity_error (decoded_disparity_error),
    .disparity_out   (disparity_out)
  );

  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_control;
  logic       byte_bad;
  logic       byte_code_error;
  logic       byte_soh;
  logic       soh_decoded;

  always_ff @(posedge word_clock)
    if (reset || !trained) begin
      running_disparity <= 1'b0;
      byte_soh <= 1'b0;
      byte_valid <= 1'b0;
      byte_data <= '0;
      byte_control <= 1'b0;
      byte_bad <= 1'b0;
      byte_code_error <= 1'b0;
    end else begin
      byte_valid <= decode_valid;
      byte_soh <= soh_decoded;
      if (decode_valid) begin
        running_disparity <= disparity_out;
        byte_bad <= decoded_code_error || decoded_disparity_error;
        byte_code_error <= decoded_code_error;
        byte_control <= decoded_control;
        byte_data <= decoded_data;
      end
    end

  // The start of header is taken from the check cycle, so the toggle below
  // leaves one cycle ahead of the byte register and keeps the latency that the
  // interval stamps are built on.
  assign soh_decoded = decode_valid && decoded_control && decoded_data == SYM_SOH &&
                       !decoded_code_error && !decoded_disparity_error;

  // deframer
  typedef enum logic [1:0] {
    FRAME_HUNT,
    FRAME_HEADER,
    FRAME_START,
    FRAME_DATA
  } frame_state_e;

  frame_state_e frame_state;
  logic [3:0]   header_count;
  logic [79:0]  header_shift;
  logic [15:0]  crc;
  logic [15:0]  crc_next;
  logic [1:0]   byte_index;
  logic [15:0]  sample_bytes;
  logic         sample_poisoned;
  logic [12:0]  sample_count;
  logic         window_poisoned;
  logic         held_valid;
  iq12_t        held_sample;
  logic [1:0]   held_parity;
  logic         held_first;
  logic [3:0]   window_violations;
  logic         good_control;
  logic         soh_seen;
  logic         sod_seen;
  logic         eof_seen;
  logic [7:0]   data_byte;
  logic         sample_done;
  logic         window_end;
  logic         window_short;
  iq12_t        new_sample;

  assign realign_allowed = (frame_state == FRAME_HUNT) || !aligned;
  assign good_control = byte_valid && byte_control && !byte_bad;
  assign soh_seen = byte_soh;
  assign sod_seen = good_control && byte_data == SYM_SOD;
  assign eof_seen = good_control && byte_data == SYM_EOF;

  // A symbol that is no code, or a bad control symbol, stands as a zero byte
  // inside the window. Everywhere else a bad byte is not read.
  assign data_byte = (byte_control || byte_code_error) ? 8'h00 : byte_data;

  // CRC-16/CCITT-FALSE, one byte a step
  function automatic logic [15:0] crc_step(input logic [15:0] value, input logic [7:0] data);
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[bit_index]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  assign crc_next = crc_step(crc, byte_data);

  // A step gives {crc[7:0], 8'h00} ^ T(crc[15:8] ^ byte), and the low half of
  // T is zero only for a zero argument. The step therefore clears the register
  // exactly when the byte equals the high half and the low half is zero, which
  // is a much shallower check than crc_next == 0.
  logic crc_clears;

  assign crc_clears = byte_data == crc[15:8] && crc[7:0] == 8'h00;

  assign new_sample.i = {sample_bytes[15:8], sample_bytes[7:4]};
  assign new_sample.q = {sample_bytes[3:0], data_byte};
  assign sample_done = byte_valid && frame_state == FRAME_DATA && !good_control && byte_index == 2'd2;

  // The window ends on any good control symbol or on a sample beyond the
  // specification's longest window. Only K29.7 after exactly W samples of a
  // good header ends it cleanly.
  assign window_end = frame_state == FRAME_DATA &&
                      (good_control || (sample_done && sample_count == 13'(WINDOW_MAX)));
  assign window_short = byte_index != 2'd0 || !eof_seen ||
                        (header_crc_ok && 16'(sample_count) != header.window);

  always_ff @(posedge word_clock)
    if (reset) begin
      frame_state <= FRAME_HUNT;
      header_count <= '0;
      header_shift <= '0;
      crc <= 16'hFFFF;
      byte_index <= '0;
      sample_bytes <= '0;
      sample_poisoned <= 1'b0;
      sample_count <= '0;
      window_poisoned <= 1'b0;
      held_valid <= 1'b0;
      held_sample <= '0;
      held_parity <= '0;
      held_first <= 1'b0;
      window_violations <= '0;
      header <= '0;
      header_valid <= 1'b0;
      header_crc_ok <= 1'b0;
      sample_valid <= 1'b0;
    end else if (!trained) begin
      frame_state <= FRAME_HUNT;
      header_count <= '0;
      byte_index <= '0;
      sample_count <= '0;
      held_valid <= 1'b0;
      window_violations <= '0;
      header_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      header_valid <= 1'b0;
      sample_valid <= 1'b0;

      if (byte_valid && byte_bad && window_violations != 4'hF)
        window_violations <= window_violations + 4'd1;

      // Bad symbols stand as zero bytes and poison their sample, and so does
      // every sample of a window whose header failed its CRC. A poisoned
      // sample leaves with both parity bits inverted, so the mark travels with
      // it through the clock-crossing FIFO and fails the parity check there.
      if (held_valid && (sample_done || window_end || soh_seen)) begin
        sample_valid <= 1'b1;
        held_valid <= 1'b0;
      end

      if (sample_done) begin
        held_sample <= new_sample;
        held_parity <= {^new_sample.i, ^new_sample.q} ^ {2{sample_poisoned || byte_bad || window_poisoned}};
        held_first <= (sample_count == '0);
        held_valid <= !window_end;
        sample_count <= sample_count + 13'd1;
        sample_poisoned <= 1'b0;
      end

      if (soh_seen) begin
        frame_state <= FRAME_HEADER;
        header_count <= '0;
        crc <= 16'hFFFF;
        header_crc_ok <= 1'b0;
        window_violations <= '0;
        byte_index <= '0;
        sample_count <= '0;
        sample_poisoned <= 1'b0;
        window_poisoned <= 1'b0;
        held_valid <= 1'b0;
      end else if (byte_valid)
        case (frame_state)
          FRAME_HUNT: ;

          FRAME_HEADER:
            if (byte_control || byte_bad)
              frame_state <= FRAME_HUNT;
            else begin
              crc <= crc_next;
              if (header_count < 4'd10)
                header_shift <= {header_shift[71:0], byte_data};
              header_count <= header_count + 4'd1;
              if (header_count == 4'(HEADER_BYTES - 1)) begin
                header <= header_shift;
                header_valid <= 1'b1;
                header_crc_ok <= crc_clears;
                window_poisoned <= !crc_clears;
                frame_state <= FRAME_START;
              end
            end

          FRAME_START:
            if (sod_seen)
              frame_state <= FRAME_DATA;
            else
              frame_state <= FRAME_HUNT;

          FRAME_DATA:
            if (window_end) begin
              frame_state <= FRAME_HUNT;
              byte_index <= '0;
              sample_count <= '0;
            end else if (byte_index == 2'd2)
              byte_index <= '0;
            else begin
              byte_index <= byte_index + 2'd1;
              sample_bytes <= {sample_bytes[7:0], data_byte};
              if (byte_bad)
                sample_poisoned <= 1'b1;
            end

          default:
            frame_state <= FRAME_HUNT;
        endcase
    end

  // The output word loads in every cycle and only sample_valid marks it, so
  // the wide register at the FIFO boundary needs no enable and can sit away
  // from the deframer.
  always_ff @(posedge word_clock)
    if (reset)
      sample <= '0;
    else begin
      sample.first <= held_first;
      sample.last <= window_end || soh_seen;
      sample.sample <= held_sample;
      sample.parity <= held_parity;
    end

  // The toggle is never reset, because a reset that cleared it would look
  // like one more start of header to the side that watches it.
  /* verilator lint_off PROCASSINIT */
  logic soh_state = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge word_clock)
    if (!reset && trained && soh_decoded)
      soh_state <= !soh_state;

  assign soh_toggle = soh_state;

  // Error counts are the only state kept from window to window. They wrap,
  // and the reader takes differences. A framing error is counted one cycle
  // after it is seen, which keeps its wide decision out of the counter's enable.
  logic framing_error;
  logic framing_error_seen;

  assign framing_error = trained && (
      (soh_seen && frame_state != FRAME_HUNT) ||
      (byte_valid && !soh_seen && frame_state == FRAME_HEADER && (byte_control || byte_bad)) ||
      (byte_valid && !soh_seen && frame_state == FRAME_START && !sod_seen) ||
      (!soh_seen && window_end && window_short));

  always_ff @(posedge word_clock)
    if (reset) begin
      code_violations <= '0;
      framing_errors <= '0;
      framing_error_seen <= 1'b0;
    end else begin
      framing_error_seen <= framing_error;
      if (byte_valid && byte_bad)
        code_violations <= code_violations + 16'd1;
      if (framing_error_seen)
        framing_errors <= framing_errors + 16'd1;
    end

  assign retrain = trained && window_violations >= 4'(RETRAIN_ERRORS);

endmodule
