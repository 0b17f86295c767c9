// Output line framer on the output word clock
//
// Line words arrive from the beam unit as four header words, W sample words and
// two trailer words. Once the whole header and the first sample are in hand the
// framer sends start of line, header, samples, trailer, CRC-32 and end of line
// with one symbol pair per slot of the serializer, the even bytes on pair 0 and
// the odd bytes on pair 1, and idle commas between lines. A sample that is late
// is sent as zero and flagged in the trailer, so a line never has a gap.
//
// The priming depth is the header and one sample. The first sample is needed
// nine slots (22 cycles) after the line starts and one more every five cycles
// after that, while the beam unit's reader refills the FIFO at up to one word a
// processing cycle. Only a reader held off by a last pass that is still running
// can fall behind, and no FIFO of a useful size would cover the W cycles of such
// a pass, so that case is flagged rather than primed for.
module output_framer
  import dbf_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // line words
  input  logic        word_valid,
  input  logic [1:0]  word_kind,
  input  logic [31:0] word_data,
  input  logic        word_uncorrectable,
  output logic        word_ready,

  // serializer slots
  input  logic        symbol_take,
  output logic [9:0]  symbol [2],

  output logic        line_sending,
  output logic        underrun
);

  localparam logic [1:0] KIND_SAMPLE  = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;

  typedef enum logic [2:0] {
    FRAME_IDLE, FRAME_HEADER, FRAME_SAMPLES, FRAME_TRAILER, FRAME_CRC, FRAME_END
  } frame_state_e;

  frame_state_e        state;
  logic [31:0]         header [4];
  logic [2:0]          header_count;
  logic [2:0]          slot;
  logic [15:0]         samples_left;
  logic [15:0]         current;
  logic [15:0]         owed;
  logic [FLAG_BITS-1:0] own_flags;
  logic [15:0]         window;

  logic                head_sample, head_trailer, head_header;
  logic                primed, stale;
  logic                pop;
  logic [7:0]          byte_even, byte_odd;
  logic                control;
  logic [31:0]         line_crc;
  logic                crc_enable;

  // An uncorrectable word may have its kind bits hit, so it is taken as the kind
  // that its place in the line calls for. A sample read as a header would
  // otherwise end the line early, drop its trailer and flag the next line.
  logic [1:0] expected_kind, kind;

  always_comb
    case (state)
      FRAME_IDLE:    expected_kind = header_count == 3'd4 ? KIND_SAMPLE : KIND_HEADER;
      FRAME_TRAILER: expected_kind = owed != '0 ? KIND_SAMPLE : KIND_TRAILER;
      default:       expected_kind = KIND_SAMPLE;
    endcase

  assign kind         = word_uncorrectable ? expected_kind : word_kind;
  assign head_sample  = word_valid && kind == KIND_SAMPLE;
  assign head_trailer = word_valid && kind == KIND_TRAILER;
  assign head_header  = word_valid && kind == KIND_HEADER;
  assign window       = header[1][31:16];

  // the line starts only with the whole header and its first sample in hand
  assign primed = header_count == 3'd4 && head_sample;

  // samples owed from an underrun are dropped when they turn up late
  assign stale = head_sample && owed != '0 && (state == FRAME_SAMPLES || state == FRAME_TRAILER);

  // symbol bytes for the next slot
  always_comb begin
    control   = 1'b0;
    byte_even = 8'h00;
    byte_odd  = 8'h00;
    case (state)
      FRAME_IDLE: begin
        control   = 1'b1;
        byte_even = primed ? SYM_SOH : SYM_IDLE;
        byte_odd  = primed ? SYM_SOH : SYM_IDLE;
      end
      FRAME_HEADER:
        {byte_even, byte_odd} = slot[0] ? header[slot[2:1]][15:0] : header[slot[2:1]][31:16];
      FRAME_SAMPLES:
        if (slot[0])
          {byte_even, byte_odd} = current;
        else if (head_sample && !stale)
          {byte_even, byte_odd} = word_data[31:16];
      // The second trailer word is taken only after the flags have left, so
      // the flags look at it while it waits at the head.
      FRAME_TRAILER:
        if (slot[0])
          {byte_even, byte_odd} = slot[1] ? current
                                          : current | 16'(own_flags)
                                            | 16'(head_trailer && word_uncorrectable) << FLAG_LINE_DOUBLE;
        else if (head_trailer)
          {byte_even, byte_odd} = word_data[31:16];
      FRAME_CRC:
        {byte_even, byte_odd} = slot[0] ? line_crc[15:0] : line_crc[31:16];
      default: begin
        control   = 1'b1;
        byte_even = SYM_EOF;
        byte_odd  = SYM_EOF;
      end
    endcase
  end

  // The bytes chosen at a take are encoded and added to the CRC in the next cycle,
  // which keeps the choice and the code apart. That cycle is never a take, so the
  // symbol is ready for the next one and the line leaves no later.
  logic [7:0] send_even, send_odd;
  logic       send_control, encode;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      encode     <= 1'b0;
      crc_enable <= 1'b0;
    end else begin
      encode     <= symbol_take;
      crc_enable <= symbol_take
                 && (state == FRAME_HEADER || state == FRAME_SAMPLES || state == FRAME_TRAILER);
    end

  always_ff @(posedge clock)
    if (symbol_take) begin
      send_even    <= byte_even;
      send_odd     <= byte_odd;
      send_control <= control;
    end

  crc32 #(.BYTES(2)) checksum (
    .clock  (clock),
    .reset  (reset),
    .clear  (state == FRAME_IDLE),
    .enable (crc_enable),
    .data   ({send_odd, send_even}),
    .crc    (line_crc)
  );

  enc8b10b encoder_even (
    .clock (clock), .reset (reset), .enable (encode),
    .control (send_control), .data (send_even), .symbol (symbol[0]));

  enc8b10b encoder_odd (
    .clock (clock), .reset (reset), .enable (encode),
    .control (send_control), .data (send_odd), .symbol (symbol[1]));

  // A sample slot with no fresh sample owes one. A stale sample pays one back, except
  // in a slot that owes, where the two cancel. One adder takes both.
  wire owing = state == FRAME_SAMPLES && symbol_take && !slot[0] && !(head_sample && !stale);

  // word consumption, where a stray word between lines is dropped
  always_comb begin
    pop = 1'b0;
    if (state == FRAME_IDLE)
      pop = word_valid && !primed;
    else if (stale)
      pop = 1'b1;
    else if (symbol_take && !slot[0])
      pop = (state == FRAME_SAMPLES && head_sample) || (state == FRAME_TRAILER && head_trailer);
  end

  // The word slice in front is empty in a reset, so pop needs no reset term.
  assign word_ready = pop;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state        <= FRAME_IDLE;
      header_count <= '0;
      slot         <= '0;
      samples_left <= '0;
      current      <= '0;
      owed         <= '0;
      own_flags    <= '0;
      underrun     <= 1'b0;
      for (int word = 0; word < 4; word++) header[word] <= '0;
    end else begin
      underrun <= 1'b0;

      if (pop && word_uncorrectable && state != FRAME_IDLE)
        own_flags[FLAG_LINE_DOUBLE] <= 1'b1;
      if (stale || owing)
        owed <= owed + {16{stale && !owing}} + 16'(owing && !stale);

      case (state)
        FRAME_IDLE:
          if (pop) begin
            if (head_header && header_count != 3'd4) begin
              header[header_count[1:0]] <= word_data;
              header_count              <= header_count + 1'b1;
            end else if (head_header) begin
              header[0]    <= word_data;
              header_count <= 3'd1;
            end else begin
              header_count <= '0;
            end
            if (head_header && word_uncorrectable)
              own_flags[FLAG_LINE_DOUBLE] <= 1'b1;
          end else if (symbol_take && primed) begin
            state        <= FRAME_HEADER;
            slot         <= '0;
            header_count <= '0;
          end

        FRAME_HEADER:
          if (symbol_take) begin
            slot <= slot + 1'b1;
            if (slot == 3'd7) begin
              slot         <= '0;
              samples_left <= window;
              // Icarus takes a conditional of two states only through a cast
              state        <= frame_state_e'(window == '0 ? FRAME_TRAILER : FRAME_SAMPLES);
            end
          end

        FRAME_SAMPLES:
          if (symbol_take) begin
            slot <= {2'b00, !slot[0]};
            if (!slot[0]) begin
              if (head_sample && !stale) begin
                current <= word_data[15:0];
              end else begin
                current                <= '0;
                own_flags[FLAG_COUNT]  <= 1'b1;
                underrun               <= 1'b1;
              end
            end else begin
              samples_left <= samples_left - 1'b1;
              if (samples_left == 16'd1)
                state <= FRAME_TRAILER;
            end
          end

        FRAME_TRAILER:
          if (symbol_take) begin
            slot <= slot + 1'b1;
            if (!slot[0]) begin
              if (head_trailer) begin
                current <= word_data[15:0];
              end else begin
                current               <= '0;
                own_flags[FLAG_COUNT] <= 1'b1;
                underrun              <= 1'b1;
              end
            end
            if (slot == 3'd3) begin
              slot  <= '0;
              state <= FRAME_CRC;
            end
          end

        FRAME_CRC:
          if (symbol_take) begin
            slot <= slot + 1'b1;
            if (slot[0]) begin
              slot  <= '0;
              state <= FRAME_END;
            end
          end

        default:
          if (symbol_take) begin
            state     <= FRAME_IDLE;
            own_flags <= '0;
            owed      <= '0;
          end
      endcase
    end

  assign line_sending = state != FRAME_IDLE;

endmodule
