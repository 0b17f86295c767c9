// Normalizer, weights and beam accumulator
//
// Each valid bin of the two lanes is normalized, multiplied by its channel's
// interpolated weight, summed over the lanes and added into one of two line
// buffers, which alternate per interval. Pass 0 writes the buffer and passes 1
// to 3 read, add and write it back. From the depart pulse a reader sends the
// header words, follows the last pass through the buffer, rounds each bin to
// 16-bit I/Q and then sends the trailer words, all through a dual-clock FIFO
// to the output word clock. The incoming bins of every pass and the reader's
// addresses are checked against their own counts, and a line that breaks either
// carries the count flag. A line whose descriptor carries the header-invalid flag
// takes no bins and leaves as W zero samples on the same timing. An idle reader
// empties both FIFOs at each departure.
module beam_unit
  import dbf_pkg::*;
#(
  parameter int OUTPUT_FIFO_DEPTH = 32,
  parameter bit HALF_EVEN         = 1'b0
) (
  input  logic                       clock,
  input  logic                       reset,

  // compression lanes, in step
  input  logic [LANES-1:0]           lane_valid,
  input  lane_out_t                  lane_data [LANES],
  input  logic [EXPONENT_BITS-1:0]   out_exponent [LANES],
  input  logic [FLAG_BITS-1:0]       out_flags [LANES],
  input  logic [1:0]                 pass,

  // schedule
  input  logic                       line_start,
  input  interval_t                  interval,
  input  logic                       depart,

  // weight staging, SRAM clock
  input  logic                       sram_clock,
  input  logic                       sram_reset,
  input  logic                       weight_write,
  input  logic [11:0]                weight_address,
  input  logic [2*WEIGHT_WIDTH-1:0]  weight_data,
  input  logic [PASSES-1:0]          weights_reading,

  // line words to the framer, output word clock
  input  logic                       output_clock,
  input  logic                       output_reset,
  output logic                       word_valid,
  output logic [1:0]                 word_kind,
  output logic [31:0]                word_data,
  output logic                       word_corrected,
  output logic                       word_uncorrectable,
  input  logic                       word_ready,

  // upset counters
  output logic                       line_corrected,
  output logic                       line_uncorrectable,
  output logic                       store_corrected,
  output logic                       store_uncorrectable,
  output logic                       scrub_corrected,
  output logic                       scrub_uncorrectable
);

  localparam int WEIGHTING_LATENCY = 10;
  localparam int WEIGHT_LATENCY    = 6;
  localparam int WEIGHTED_STAGE    = WEIGHT_LATENCY + WEIGHTING_LATENCY;
  localparam int LOOKUP_STAGE      = WEIGHTED_STAGE - 5;
  localparam int READ_LATENCY      = 5;
  localparam int SUM_STAGE         = WEIGHTED_STAGE + 1;
  localparam int WRITE_STAGE       = WEIGHTED_STAGE + 2;
  localparam int STAGES            = WRITE_STAGE + 1;
  localparam int WEIGHTED_BITS     = NORM_WIDTH + WEIGHT_WIDTH + 1 - WEIGHT_FRAC;
  localparam int SUM_BITS          = WEIGHTED_BITS + 1;
  localparam int WORD_BITS         = 2 * BEAM_WIDTH;
  localparam int CODE_BITS         = WORD_BITS + beam_ecc_pkg::check_bits(WORD_BITS);
  localparam int LINE_ADDRESS      = $clog2(WINDOW_MAX);
  localparam int STAGING_DEPTH     = 8;

  // The header carries only the flags of the descriptor, so it does not depend on
  // how far the last pass has come when the line departs.
  localparam logic [FLAG_BITS-1:0] DEPARTURE_FLAGS =
    FLAG_BITS'((1 << FLAG_WRAP) | (1 << FLAG_LEFT_LOST) | (1 << FLAG_RIGHT_LOST)
             | (1 << FLAG_LANE_DISAGREE) | (1 << FLAG_NOT_STAGED) | (1 << FLAG_HEADER_INVALID));

  localparam logic [1:0] KIND_SAMPLE  = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;

  typedef logic signed [BEAM_WIDTH-1:0] beam_t;

  // line state per buffer
  logic                       write_buffer;
  interval_t                  line_interval [2];
  logic [FLAG_BITS-1:0]       line_flags [2];
  logic [EXPONENT_BITS-1:0]   line_exponent [2];
  logic [BIN_BITS:0]          line_final [2];
  logic                       line_zero [2];
  logic [FLAG_BITS-1:0]       flag_set [2];

  // input stage
  logic                       valid [STAGES];
  logic [BIN_BITS-1:0]        bin [STAGES];
  logic [1:0]                 stage_pass [STAGES];
  logic                       buffer [STAGES];
  logic signed [IFFT_OUT_WIDTH-1:0] sample_re [WEIGHT_LATENCY+1][LANES];
  logic signed [IFFT_OUT_WIDTH-1:0] sample_im [WEIGHT_LATENCY+1][LANES];
  logic [EXPONENT_BITS-1:0]   exponent [WEIGHT_LATENCY+1][LANES];
  logic [14:0]                fraction [WEIGHT_LATENCY];
  logic                       index_odd [WEIGHT_LATENCY];
  logic [15:0]                share_even, share_odd;
  logic                       lanes_active;
  logic                       lanes_disagree;
  logic [BIN_BITS-1:0]        expected_bin;
  logic                       bins_skipped;
  logic [FLAG_BITS-1:0]       lane_flag_union;
  logic [EXPONENT_BITS-1:0]   largest_exponent;

  logic [BIN_BITS-1:0]        incoming_bin;
  logic [3:0]                 incoming_spacing;
  logic [23:0]                position;
  logic [8:0]                 weight_index;

  // Icarus cannot select a field of an indexed array element, so it reads the
  // lane words' and the line intervals' fields from copies.
`ifdef __ICARUS__
  logic [BIN_BITS-1:0]              lane_bin [LANES];
  logic signed [IFFT_OUT_WIDTH-1:0] lane_re [LANES], lane_im [LANES];
  interval_t                        current_interval, weighted_interval;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_fields
    lane_out_t word;
    assign word           = lane_data[lane];
    assign lane_bin[lane] = word.bin;
    assign lane_re[lane]  = word.re;
    assign lane_im[lane]  = word.im;
  end

  assign current_interval  = line_interval[write_buffer];
  assign weighted_interval = line_interval[buffer[WEIGHT_LATENCY]];
`define LANE(lane, field) lane_``field[lane]
`define CURRENT(field) current_interval.field
`define WEIGHTED(field) weighted_interval.field
`else
`define LANE(lane, field) lane_data[lane].field
`define CURRENT(field) line_interval[write_buffer].field
`define WEIGHTED(field) line_interval[buffer[WEIGHT_LATENCY]].field
`endif

  // breakpoint index and fraction straight from the lane ports
  assign incoming_bin     = lane_valid[0] ? `LANE(0, bin) : `LANE(LANES-1, bin);
  assign incoming_spacing = line_start ? interval.weight_spacing_log2
                                       : `CURRENT(weight_spacing_log2);

  // One shift gives both, with the fraction left-aligned as f * 2^(15 - P).
  assign position = 24'({incoming_bin, 15'd0} >> incoming_spacing);

  always_ff @(posedge clock) begin
    weight_index <= position[23:15];
    index_odd[0] <= position[15];
    fraction[0]  <= position[14:0];
  end

  logic [FLAG_BITS-1:0]       flags_now;
  logic [EXPONENT_BITS-1:0]   exponent_now;

  always_comb begin
    flags_now    = '0;
    exponent_now = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_valid[lane]) begin
        flags_now |= out_flags[lane];
        if (out_exponent[lane] > exponent_now)
          exponent_now = out_exponent[lane];
      end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample_re[0][lane] <= lane_valid[lane] ? `LANE(lane, re) : '0;
      sample_im[0][lane] <= lane_valid[lane] ? `LANE(lane, im) : '0;
      exponent[0][lane]  <= out_exponent[lane];
    end
    lane_flag_union  <= flags_now;
    largest_exponent <= exponent_now;
    lanes_active     <= lane_valid != '0;
    lanes_disagree <= lane_valid != '0
                   && (lane_valid != '1 || `LANE(0, bin) != `LANE(LANES-1, bin));
    // every pass runs up from bin 0 without skipping a bin
    if (lane_valid != '0) expected_bin <= incoming_bin + 1'b1;
    bins_skipped <= lane_valid != '0 && incoming_bin != '0 && incoming_bin != expected_bin;
    bin[0]        <= incoming_bin;
    stage_pass[0] <= pass;
    buffer[0]     <= line_start ? !write_buffer : write_buffer;
  end

  // A bin at or past the window, or of a zero line, is dropped here, so it
  // neither reads weights nor touches the line buffer.
  always_ff @(posedge clock or posedge reset)
    if (reset)
      valid[0] <= 1'b0;
    else
      valid[0] <= lane_valid != '0
               && !(line_start ? interval.flags[FLAG_HEADER_INVALID] : line_zero[write_buffer])
               && incoming_bin < (line_start ? interval.window : `CURRENT(window));

  // pipeline bookkeeping
  always_ff @(posedge clock or posedge reset)
    if (reset)
      for (int stage = 1; stage < STAGES; stage++)
        valid[stage] <= 1'b0;
    else
      for (int stage = 1; stage < STAGES; stage++)
        valid[stage] <= valid[stage-1];

  always_ff @(posedge clock)
    for (int stage = 1; stage < STAGES; stage++) begin
      bin[stage]        <= bin[stage-1];
      stage_pass[stage] <= stage_pass[stage-1];
      buffer[stage]     <= buffer[stage-1];
    end

  // weight lookup
  logic [2*WEIGHT_WIDTH-1:0]  weight_even [LANES];
  logic [2*WEIGHT_WIDTH-1:0]  weight_odd [LANES];
  logic                       store_double, store_single_counted, store_double_counted;

  weight_store weights (
    .sram_clock          (sram_clock),
    .sram_reset          (sram_reset),
    .weight_write        (weight_write),
    .weight_address      (weight_address),
    .weight_data         (weight_data),
    .scrub_corrected     (scrub_corrected),
    .scrub_uncorrectable (scrub_uncorrectable),
    .pass_reading        (weights_reading),
    .clock               (clock),
    .read_enable         (valid[0]),
    .read_pass           (stage_pass[0]),
    .read_index          (weight_index),
    .weight_even         (weight_even),
    .weight_odd          (weight_odd),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_corrected      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_uncorrectable  (store_double),
    .counted_corrected     (store_single_counted),
    .counted_uncorrectable (store_double_counted)
  );

  always_ff @(posedge clock) begin
`ifdef __ICARUS__
    for (int stage = 1; stage <= WEIGHT_LATENCY; stage++)
      for (int lane = 0; lane < LANES; lane++) begin
        sample_re[stage][lane] <= sample_re[stage-1][lane];
        sample_im[stage][lane] <= sample_im[stage-1][lane];
        exponent[stage][lane]  <= exponent[stage-1][lane];
      end
`else
    for (int stage = 1; stage <= WEIGHT_LATENCY; stage++) begin
      sample_re[stage] <= sample_re[stage-1];
      sample_im[stage] <= sample_im[stage-1];
      exponent[stage]  <= exponent[stage-1];
    end
`endif
    for (int stage = 1; stage < WEIGHT_LATENCY; stage++) begin
      fraction[stage]  <= fraction[stage-1];
      index_odd[stage] <= index_odd[stage-1];
    end

    // w[i] takes 2^15 - f and w[i+1] takes f, and w[i] is in the odd bank for odd i
    share_even <= index_odd[WEIGHT_LATENCY-1] ? 16'(fraction[WEIGHT_LATENCY-1])
                                              : 16'h8000 - 16'(fraction[WEIGHT_LATENCY-1]);
    share_odd  <= index_odd[WEIGHT_LATENCY-1] ? 16'h8000 - 16'(fraction[WEIGHT_LATENCY-1])
                                              : 16'(fraction[WEIGHT_LATENCY-1]);
  end

  // normalize and weight each lane
  logic signed [WEIGHTED_BITS-1:0] weighted_re [LANES], weighted_im [LANES];
  logic [LANES-1:0]                weighted_saturated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    beam_weighting #(.HALF_EVEN(HALF_EVEN)) weighting (
      .clock         (clock),
      .sample_re     (sample_re[WEIGHT_LATENCY][lane]),
      .sample_im     (sample_im[WEIGHT_LATENCY][lane]),
      .exponent      (exponent[WEIGHT_LATENCY][lane]),
      .norm_exponent (`WEIGHTED(norm_exponent)),
      .weight_even   (weight_even[lane]),
      .weight_odd    (weight_odd[lane]),
      .share_even    (share_even),
      .share_odd     (share_odd),
      .weighted_re   (weighted_re[lane]),
      .weighted_im   (weighted_im[lane]),
      .saturated     (weighted_saturated[lane])
    );
  end

  // line buffers
  logic [LINE_ADDRESS-1:0] read_address [2];
  logic [CODE_BITS-1:0]    read_code [2];
  logic [WORD_BITS-1:0]    decoded_word [2];
  logic [1:0]              decoded_corrected, decoded_uncorrectable;
  logic                    write_enable;
  logic [LINE_ADDRESS-1:0] write_address;
  logic [CODE_BITS-1:0]    write_code;
  beam_t                   total_re, total_im;

  beam_ecc_encode #(.DATA_BITS(WORD_BITS)) line_encoder (
    .data ({total_re, total_im}),
    .code (write_code)
  );

  assign write_enable  = valid[WRITE_STAGE];
  assign write_address = LINE_ADDRESS'(bin[WRITE_STAGE]);

  for (genvar line = 0; line < 2; line++) begin : g_line
    line_buffer #(.WIDTH(CODE_BITS), .DEPTH(WINDOW_MAX)) storage (
      .clock         (clock),
      .write         (write_enable && buffer[WRITE_STAGE] == 1'(line)),
      .write_address (write_address),
      .write_data    (write_code),
      .read_address  (read_address[line]),
      .read_data     (read_code[line])
    );

    beam_ecc_check #(.DATA_BITS(WORD_BITS)) line_decoder (
      .clock         (clock),
      .code          (read_code[line]),
      .data          (decoded_word[line]),
      .corrected     (decoded_corrected[line]),
      .uncorrectable (decoded_uncorrectable[line])
    );
  end

  // accumulate, with passes 1 to 3 adding the word that is read back
  logic                       lookup;
  logic signed [SUM_BITS-1:0] sum_re, sum_im;
  beam_t                      previous_re, previous_im;
  logic signed [SUM_BITS:0]   next_re, next_im;
  logic                       total_saturated;

  // A sum fits BEAM_WIDTH when every bit above its sign bit repeats it.
  function automatic logic fits_beam(input logic [SUM_BITS:BEAM_WIDTH-1] high);
    return high == '0 || high == '1;
  endfunction

  function automatic beam_t clip_beam(input logic signed [SUM_BITS:0] value);
    if (fits_beam(value[SUM_BITS:BEAM_WIDTH-1]))
      return value[BEAM_WIDTH-1:0];
    return value[SUM_BITS] ? {1'b1, {(BEAM_WIDTH-1){1'b0}}} : {1'b0, {(BEAM_WIDTH-1){1'b1}}};
  endfunction

  assign lookup  = valid[LOOKUP_STAGE] && stage_pass[LOOKUP_STAGE] != 2'd0;
  assign next_re = (SUM_BITS+1)'(sum_re) + (SUM_BITS+1)'(previous_re);
  assign next_im = (SUM_BITS+1)'(sum_im) + (SUM_BITS+1)'(previous_im);

  always_ff @(posedge clock) begin
    sum_re <= SUM_BITS'(weighted_re[0]) + SUM_BITS'(weighted_re[LANES-1]);
    sum_im <= SUM_BITS'(weighted_im[0]) + SUM_BITS'(weighted_im[LANES-1]);
    if (stage_pass[WEIGHTED_STAGE] != 2'd0)
      {previous_re, previous_im} <= decoded_word[buffer[WEIGHTED_STAGE]];
    else
      {previous_re, previous_im} <= '0;

    total_re        <= clip_beam(next_re);
    total_im        <= clip_beam(next_im);
    total_saturated <= !fits_beam(next_re[SUM_BITS:BEAM_WIDTH-1]) || !fits_beam(next_im[SUM_BITS:BEAM_WIDTH-1]);
  end

  // reader
  typedef enum logic [1:0] {READ_IDLE, READ_HEADER, READ_SAMPLES, READ_TRAILER} read_state_e;
  read_state_e              read_state;
  logic                     reader_buffer;
  logic [BIN_BITS:0]        reader_bin, reader_next_bin;
  logic                     reader_within, reader_behind;
  logic [1:0]               word_count;
  logic [FLAG_BITS-1:0]     header_flags, reader_flags;
  logic                     reader_owns;
  logic                     reader_stalled, reader_forced, reader_zero;
  logic [2:0]               samples_age;
  logic [BIN_BITS:0]        reader_sent;
  logic                     reader_slipped;
  logic                     restart, output_restart;
  localparam int OUTPUT_COUNT_BITS = $clog2(OUTPUT_FIFO_DEPTH) + 1;
  logic [OUTPUT_COUNT_BITS-1:0] output_count;
  logic [$clog2(PASS_SPACING+1)-1:0] stall_cycles;
  logic                     issue;
  logic [READ_LATENCY:1]    issued;
  logic                     reader_single, reader_double;
  logic [$clog2(STAGING_DEPTH):0] staging_count, occupancy;
  logic                     sample_push;
  logic [31:0]              sample_word;
  logic                     control_push;
  logic [33:0]              control_word;
  /* verilator lint_off UNUSEDSIGNAL */
  interval_t                reader_interval;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reader_interval = line_interval[reader_buffer];
  assign occupancy = staging_count + ($clog2(STAGING_DEPTH)+1)'($countones(issued))
                   + ($clog2(STAGING_DEPTH)+1)'(sample_push);

  // The reader takes the port only in cycles that the accumulation leaves
  // free, and never reads a bin that the last pass has not yet written. Both
  // bounds are compared a cycle ahead for timing, against a line_final that
  // can only have grown since, so the check errs on the safe side.
  assign issue = read_state == READ_SAMPLES
              && reader_within
              && (reader_behind || reader_forced)
              && occupancy < ($clog2(STAGING_DEPTH)+1)'(STAGING_DEPTH)
              && !(lookup && buffer[LOOKUP_STAGE] == reader_buffer);

  always_comb
    for (int line = 0; line < 2; line++)
      read_address[line] = lookup && buffer[LOOKUP_STAGE] == 1'(line)
                         ? LINE_ADDRESS'(bin[LOOKUP_STAGE]) : LINE_ADDRESS'(reader_bin);

  assign reader_stalled = reader_within && !reader_behind && !reader_forced;

  // both outcomes are compared before issue is known, which then only selects
  logic next_within, next_behind, same_within, same_behind;

  assign next_within = reader_next_bin < {1'b0, reader_interval.window};
  assign next_behind = reader_next_bin < line_final[reader_buffer];
  assign same_within = reader_bin < {1'b0, reader_interval.window};
  assign same_behind = reader_bin < line_final[reader_buffer];

  always_ff @(posedge clock) begin
    reader_within <= issue ? next_within : same_within;
    reader_behind <= issue ? next_behind : same_behind;
  end

  // a zero line reads the buffer only to keep the timing of a computed line
  assign reader_single = issued[READ_LATENCY] && !reader_zero && decoded_corrected[reader_buffer];
  assign reader_double = issued[READ_LATENCY] && !reader_zero && decoded_uncorrectable[reader_buffer];

  // output rounding, round(acc, BEAM_FRAC) saturated to OUTPUT_BITS, where a
  // result fits when every bit above its sign bit repeats it
  localparam int ROUNDED_BITS = BEAM_WIDTH + 1 - BEAM_FRAC;

  function automatic logic [ROUNDED_BITS-1:0] round_output(input beam_t value);
    logic signed [BEAM_WIDTH:0] sum;
    sum = (BEAM_WIDTH+1)'(value) + (BEAM_WIDTH+1)'(1 << (BEAM_FRAC-1));
    round_output = ROUNDED_BITS'(sum >>> BEAM_FRAC);
    if (HALF_EVEN && value[BEAM_FRAC-1:0] == BEAM_FRAC'(1 << (BEAM_FRAC-1)))
      round_output[0] = 1'b0;
  endfunction

  function automatic logic fits_output(input logic [ROUNDED_BITS-OUTPUT_BITS:0] high);
    return high == '0 || high == '1;
  endfunction

  beam_t                    reader_re, reader_im;
  logic [ROUNDED_BITS-1:0]  rounded_re, rounded_im;
  logic                     fits_re, fits_im;
  logic [15:0]              output_re, output_im;
  logic                     output_saturated;

  assign {reader_re, reader_im} = decoded_word[reader_buffer];
  assign rounded_re = round_output(reader_re);
  assign rounded_im = round_output(reader_im);
  assign fits_re    = fits_output(rounded_re[ROUNDED_BITS-1:OUTPUT_BITS-1]);
  assign fits_im    = fits_output(rounded_im[ROUNDED_BITS-1:OUTPUT_BITS-1]);
  assign output_re  = fits_re ? rounded_re[15:0] : {rounded_re[ROUNDED_BITS-1], {15{!rounded_re[ROUNDED_BITS-1]}}};
  assign output_im  = fits_im ? rounded_im[15:0] : {rounded_im[ROUNDED_BITS-1], {15{!rounded_im[ROUNDED_BITS-1]}}};
  assign output_saturated = issued[READ_LATENCY] && !reader_zero && !(fits_re && fits_im);

  always_ff @(posedge clock) begin
    sample_word <= reader_zero ? 32'd0 : {output_re[15:8], output_im[15:8], output_re[7:0], output_im[7:0]};
    case (read_state)
      READ_HEADER:
        case (word_count)
          2'd0:    control_word <= {KIND_HEADER, reader_interval.pulse_count};
          2'd1:    control_word <= {KIND_HEADER, 16'(reader_interval.window),
                                    reader_interval.log2n, reader_interval.replica};
          2'd2:    control_word <= {KIND_HEADER, reader_interval.weight_set,
                                    8'(reader_interval.channel_live), 16'(header_flags)};
          default: control_word <= {KIND_HEADER, 32'd0};
        endcase
      default:
        if (word_count == 2'd0)
          control_word <= {KIND_TRAILER, 8'(line_exponent[reader_buffer]), 8'd0, 16'(reader_flags)};
        else
          control_word <= {KIND_TRAILER, 32'd0};
    endcase
  end

  // An idle reader restarts the staging FIFO at the departure, because the last
  // line left it long before, so an upset pointer lasts one line. The output FIFO
  // may still be sending the last words of that line, so it restarts only when it
  // is empty or its count is past its depth.
  assign restart = depart && read_state == READ_IDLE;
  assign output_restart = restart && (output_count == '0 || output_count > OUTPUT_COUNT_BITS'(OUTPUT_FIFO_DEPTH));

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      read_state    <= READ_IDLE;
      reader_buffer <= 1'b0;
      reader_bin    <= '0;
      reader_next_bin <= '0;
      reader_sent    <= '0;
      reader_slipped <= 1'b0;
      word_count    <= '0;
      header_flags  <= '0;
      reader_flags  <= '0;
      reader_owns   <= 1'b0;
      reader_forced <= 1'b0;
      reader_zero   <= 1'b0;
      samples_age   <= '0;
      stall_cycles  <= '0;
      issued        <= '0;
      sample_push   <= 1'b0;
      control_push  <= 1'b0;
    end else begin
      issued       <= {issued[READ_LATENCY-1:1], issue};
      sample_push  <= issued[READ_LATENCY];
      control_push <= 1'b0;

      // a second count of the reads, against which every read address is checked
      reader_slipped <= issue && reader_bin != reader_sent;
      if (issue) reader_sent <= reader_sent + 1'b1;
      if (reader_slipped) reader_flags[FLAG_COUNT] <= 1'b1;

      if (reader_owns)
        reader_flags <= reader_flags | line_flags[reader_buffer] | flag_set[reader_buffer];
      if (reader_double)
        reader_flags[FLAG_LINE_DOUBLE] <= 1'b1;
      if (output_saturated)
        reader_flags[FLAG_SATURATED] <= 1'b1;
      if (line_start && read_state != READ_IDLE && !write_buffer == reader_buffer) begin
        reader_owns              <= 1'b0;
        reader_flags[FLAG_COUNT] <= 1'b1;
      end

      case (read_state)
        READ_IDLE:
          if (depart) begin
            read_state    <= READ_HEADER;
            reader_buffer <= write_buffer;
            reader_bin    <= '0;
            reader_next_bin <= 1;
            word_count    <= '0;
            header_flags  <= `CURRENT(flags) & DEPARTURE_FLAGS;
            reader_flags  <= line_flags[write_buffer] | flag_set[write_buffer];
            reader_owns   <= 1'b1;
            reader_forced <= line_zero[write_buffer];
            reader_zero   <= line_zero[write_buffer];
            samples_age   <= '0;
            stall_cycles  <= '0;
            reader_sent   <= '0;
          end
        READ_HEADER:
          if (!control_push && staging_count < ($clog2(STAGING_DEPTH)+1)'(STAGING_DEPTH - 1)) begin
            control_push <= 1'b1;
            word_count   <= word_count + 1'b1;
            if (word_count == 2'd3) begin
              read_state <= READ_SAMPLES;
              word_count <= '0;
            end
          end
        READ_SAMPLES: begin
          if (samples_age != 3'(READ_LATENCY - 1))
            samples_age <= samples_age + 1'b1;
          if (issue) begin
            reader_bin      <= reader_next_bin;
            reader_next_bin <= reader_next_bin + 1'b1;
          end
          // A last pass that stops short would hold the line forever, so
          // after a pass spacing of waiting the rest is sent as it stands.
          if (reader_stalled)
            stall_cycles <= stall_cycles + 1'b1;
          if (stall_cycles == ($clog2(PASS_SPACING+1))'(PASS_SPACING)) begin
            reader_forced            <= 1'b1;
            reader_flags[FLAG_COUNT] <= 1'b1;
          end
          // An empty window waits as long as a first sample would, so that its
          // trailer follows the header on the timing of a first sample and the
          // line leaves at the same moment as every other line.
          if (!same_within && issued == '0 && !sample_push && samples_age == 3'(READ_LATENCY - 1)) begin
            read_state <= READ_TRAILER;
            if (reader_sent != {1'b0, reader_interval.window})
              reader_flags[FLAG_COUNT] <= 1'b1;
          end
        end
        READ_TRAILER:
          if (!control_push && staging_count < ($clog2(STAGING_DEPTH)+1)'(STAGING_DEPTH - 1)) begin
            control_push <= 1'b1;
            word_count   <= word_count + 1'b1;
            if (word_count == 2'd1) begin
              read_state  <= READ_IDLE;
              word_count  <= '0;
              reader_owns <= 1'b0;
            end
          end
      endcase

      // a departure during a line keeps the line going and marks it
      if (depart && read_state != READ_IDLE)
        reader_flags[FLAG_COUNT] <= 1'b1;
    end

  // line state and flags
  always_comb
    for (int line = 0; line < 2; line++) begin
      flag_set[line] = '0;
      if (lanes_active && buffer[0] == 1'(line)) begin
        flag_set[line] = flag_set[line] | lane_flag_union;
        flag_set[line][FLAG_COUNT] = flag_set[line][FLAG_COUNT] | lanes_disagree | bins_skipped;
      end
      if (store_double && valid[WEIGHT_LATENCY] && buffer[WEIGHT_LATENCY] == 1'(line))
        flag_set[line][FLAG_STORE_DOUBLE] = 1'b1;
      if (valid[WEIGHTED_STAGE] && buffer[WEIGHTED_STAGE] == 1'(line)) begin
        if (weighted_saturated != '0)
          flag_set[line][FLAG_SATURATED] = 1'b1;
        if (stage_pass[WEIGHTED_STAGE] != 2'd0 && decoded_uncorrectable[line])
          flag_set[line][FLAG_LINE_DOUBLE] = 1'b1;
      end
      if (valid[WRITE_STAGE] && buffer[WRITE_STAGE] == 1'(line) && total_saturated)
        flag_set[line][FLAG_SATURATED] = 1'b1;
      if (reader_double && reader_buffer == 1'(line))
        flag_set[line][FLAG_LINE_DOUBLE] = 1'b1;
    end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      write_buffer <= 1'b0;
      for (int line = 0; line < 2; line++) begin
        line_interval[line] <= '0;
        line_flags[line]    <= '0;
        line_exponent[line] <= '0;
        line_final[line]    <= '0;
        line_zero[line]     <= 1'b0;
      end
    end else begin
      for (int line = 0; line < 2; line++)
        line_flags[line] <= line_flags[line] | flag_set[line];

      if (lanes_active && !line_zero[buffer[0]] && largest_exponent > line_exponent[buffer[0]])
        line_exponent[buffer[0]] <= largest_exponent;

      if (write_enable && stage_pass[WRITE_STAGE] == 2'(PASSES - 1))
        line_final[buffer[WRITE_STAGE]] <= {1'b0, bin[WRITE_STAGE]} + 1'b1;

      if (line_start) begin
        write_buffer <= !write_buffer;
        for (int line = 0; line < 2; line++)
          if (write_buffer != 1'(line)) begin
            line_interval[line] <= interval;
            line_flags[line]    <= interval.flags;
            line_exponent[line] <= '0;
            line_final[line]    <= '0;
            line_zero[line]     <= interval.flags[FLAG_HEADER_INVALID];
          end
      end
    end

  // upset reports
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      line_corrected      <= 1'b0;
      line_uncorrectable  <= 1'b0;
      store_corrected     <= 1'b0;
      store_uncorrectable <= 1'b0;
    end else begin
      line_corrected      <= reader_single
                          || (valid[WEIGHTED_STAGE] && stage_pass[WEIGHTED_STAGE] != 2'd0
                              && decoded_corrected[buffer[WEIGHTED_STAGE]]);
      line_uncorrectable  <= reader_double
                          || (valid[WEIGHTED_STAGE] && stage_pass[WEIGHTED_STAGE] != 2'd0
                              && decoded_uncorrectable[buffer[WEIGHTED_STAGE]]);
      store_corrected     <= store_single_counted;
      store_uncorrectable <= store_double_counted;
    end

  // Staging FIFO in front of the clock crossing, sized for the reads in flight.
  // Words are encoded before they are staged, to keep the encoder off the path
  // from the staging head into the output FIFO.
  logic [42:0]                     staging [STAGING_DEPTH];
  logic [$clog2(STAGING_DEPTH)-1:0] staging_head, staging_tail;
  logic                            staging_push, staging_pop;
  logic                            crossing_ready;
  logic [42:0]                     staged_code;

  assign staging_push = sample_push || control_push;
  assign staging_pop  = staging_count != '0 && crossing_ready;

  beam_ecc_encode #(.DATA_BITS(36)) crossing_encoder (
    .data ({2'b00, sample_push ? {KIND_SAMPLE, sample_word} : control_word}),
    .code (staged_code)
  );

  always_ff @(posedge clock)
    if (staging_push)
      staging[staging_tail] <= staged_code;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      staging_head  <= '0;
      staging_tail  <= '0;
      staging_count <= '0;
    end else if (restart) begin
      staging_head  <= '0;
      staging_tail  <= '0;
      staging_count <= '0;
    end else begin
      if (staging_push)
        staging_tail <= staging_tail + 1'b1;
      if (staging_pop)
        staging_head <= staging_head + 1'b1;
      staging_count <= staging_count + ($clog2(STAGING_DEPTH)+1)'(staging_push)
                                     - ($clog2(STAGING_DEPTH)+1)'(staging_pop);
    end

  // output FIFO, SECDED across the crossing
  logic [42:0] delivered_code;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] delivered;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        parity_error, code_corrected, code_uncorrectable;

  async_fifo #(.WIDTH(43), .DEPTH(OUTPUT_FIFO_DEPTH), .FIELDS(1)) output_fifo (
    .write_clock (clock),
    .write_reset (reset),
    .write_clear (output_restart),
    .write_valid (staging_count != '0 && !restart),
    .write_data  (staging[staging_head]),
    .write_ready (crossing_ready),
    .write_count (output_count),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_clock  (output_clock),
    .read_reset  (output_reset),
    .read_valid  (word_valid),
    .read_data   (delivered_code),
    .read_error  (parity_error),
    .read_ready  (word_ready),
    .read_count  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  beam_ecc_decode #(.DATA_BITS(36)) crossing_decoder (
    .code          (delivered_code),
    .data          (delivered),
    .corrected     (code_corrected),
    .uncorrectable (code_uncorrectable)
  );

  // The FIFO's parity bit extends the code to (44,36), because every code word
  // of odd-weight columns has even parity. A failing parity marks a single error,
  // in the parity bit itself when the syndrome is zero. A syndrome with good
  // parity is a double, even one that the syndrome alone would take as a single.
  assign word_corrected     = parity_error && !code_uncorrectable;
  assign word_uncorrectable = parity_error ? code_uncorrectable : code_corrected || code_uncorrectable;

  assign word_kind = delivered[33:32];
  assign word_data = delivered[31:0];

endmodule

`undef LANE
`undef CURRENT
`undef WEIGHTED
