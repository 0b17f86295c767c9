// Eight-channel SAR elevation beamformer, LFE5U-85F-8BG554
//
// Two capture sides deframe eight lanes into the SRAM corner turn. Each interval is
// read back channel by channel into two compression lanes, whose lines are
// normalized, weighted and summed into one beam line by the beam unit and sent on
// two output pairs. The control unit accepts interval starts, runs the fixed
// schedule and holds the register bank behind the SPI port.

// Icarus cannot declare an automatic variable in a procedural block, so it gets
// static ones, which act the same here because each is written before it is read.
`ifndef AUTOMATIC
`ifdef __ICARUS__
`define AUTOMATIC
`else
`define AUTOMATIC automatic
`endif
`endif

module dbf_top
  import dbf_pkg::*;
  import capture_pkg::*;
(
  input  logic        clk_ref,
  input  logic        clk_ref_control,
  input  logic        reset_n,

  input  logic        left_clk,
  input  logic [3:0]  left_lane,
  input  logic        right_clk,
  input  logic [3:0]  right_lane,

  output logic [1:0]  out_lane,

  inout  wire  [71:0] sram_dq,
  output logic [19:0] sram_a,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // clocks and resets
  logic out_edge_clock, processing_clock, sram_clock, control_clock;
  logic out_domain_reset, processing_reset, sram_reset, sram_down, control_reset;
  logic [2:0] control_copy_reset;
  logic pll_locked;
  logic soft_reset;

  clock_reset clocks (
    .clk_ref, .clk_ref_control, .reset_n, .soft_reset,
    .out_edge_clk (out_edge_clock), .proc_clk (processing_clock), .sram_clk (sram_clock),
    .control_clk (control_clock),
    .out_reset (out_domain_reset), .proc_reset (processing_reset), .sram_reset (sram_reset),
    .sram_down (sram_down), .control_reset (control_reset), .control_copy_reset (control_copy_reset),
    .pll_locked (pll_locked)
  );

  // capture sides, lanes 0-3 left (A-D) and 4-7 right (E-H)
  logic                  capture_clock [2];
  logic                  capture_reset [2];
  logic [1:0]            side_reset_request;
  logic [1:0]            activity_toggle;
  capture_word_t [3:0]   side_samples [2];
  logic [3:0]            side_sample_valid [2];
  header_t [3:0]         side_headers [2];
  logic [3:0]            side_header_valid [2], side_header_crc_ok [2];
  logic [3:0]            side_soh_toggle [2], side_trained [2];
  logic [1:0]            packed_valid, packed_ready, packed_held;
  link_word_t            packed_word [2];

  logic [1:0] forwarded_clock;
  logic [3:0] lane_serial [2];
  assign forwarded_clock = {right_clk, left_clk};
  assign lane_serial[0]  = left_lane;
  assign lane_serial[1]  = right_lane;

  for (genvar side = 0; side < 2; side++) begin : capture
    logic side_down;
    assign side_down = ~reset_n | ~pll_locked | side_reset_request[side] | soft_reset;

    reset_sync side_reset_sync (
      .clk (capture_clock[side]), .reset_in (side_down), .reset (capture_reset[side]), .down ());

    side_capture lanes (
      .forwarded_clock (forwarded_clock[side]),
      .lane_serial     (lane_serial[side]),
      .reset           (capture_reset[side]),
      .word_clock      (capture_clock[side]),
      .activity_toggle (activity_toggle[side]),
      .samples         (side_samples[side]),
      .sample_valid    (side_sample_valid[side]),
      .headers         (side_headers[side]),
      .header_valid    (side_header_valid[side]),
      .header_crc_ok   (side_header_crc_ok[side]),
      .soh_toggle      (side_soh_toggle[side]),
      .trained         (side_trained[side]),
      .code_violations (),
      .framing_errors  (),
      .delay_tap       ()
    );

    // the side's FIFOs and packer, reset with the side as one unit
    /* verilator lint_off PINCONNECTEMPTY */
    capture_packer packer (
      .capture_clock (capture_clock[side]),
      .capture_reset (capture_reset[side]),
      .capture_valid (side_sample_valid[side]),
      .capture_word  (side_samples[side]),
      .capture_ready (),
      .clock         (sram_clock),
      .reset         (sram_reset),
      .held          (packed_held[side]),
      .out_valid     (packed_valid[side]),
      .out_word      (packed_word[side]),
      .out_ready     (packed_ready[side])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Each side's words cross the die to the corner turn through register slices that
  // belong to no unit's region.
  logic [1:0] link_valid, link_ready, link_held;
  link_word_t link_word [2];

  for (genvar side = 0; side < 2; side++) begin : links
    capture_link link (
      .clock     (sram_clock),
      .reset     (sram_reset),
      .in_valid  (packed_valid[side]),
      .in_word   (packed_word[side]),
      .in_ready  (packed_ready[side]),
      .in_held   (packed_held[side]),
      .out_valid (link_valid[side]),
      .out_word  (link_word[side]),
      .out_ready (link_ready[side]),
      .out_held  (link_held[side])
    );
  end

  header_t [7:0]        lane_headers;
  logic [7:0]           lane_header_valid, lane_header_crc_ok, lane_soh_toggle, lane_trained;

  for (genvar lane = 0; lane < CHANNELS; lane++) begin : lane_map
    assign lane_headers[lane]       = side_headers[lane / 4][lane % 4];
    assign lane_header_valid[lane]  = side_header_valid[lane / 4][lane % 4];
    assign lane_header_crc_ok[lane] = side_header_crc_ok[lane / 4][lane % 4];
    assign lane_soh_toggle[lane]    = side_soh_toggle[lane / 4][lane % 4];
    assign lane_trained[lane]       = side_trained[lane / 4][lane % 4];
  end

  // control unit
  logic                       interval_valid, interval_ready;
  interval_t                  interval;
  logic                       host_valid, host_write, host_ready;
  logic [SRAM_ADDR_BITS-1:0]  host_address;
  logic [SRAM_DATA_BITS-1:0]  host_data, host_response_data;
  logic                       host_response_valid, host_response_ready;
  logic                       host_response_corrected, host_response_double;
  logic [SRAM_CHECK_BITS-1:0] host_response_syndrome;
  logic [1:0]                 side_lost;
  logic                       sram_corrected, sram_uncorrectable;
  logic [19:0]                scrub_address;
  logic [31:0]                scrub_passes;
  logic                       host_writes_issued;
  logic                       replica_corrected, replica_error;
  logic                       line_corrected, line_uncorrectable;
  logic                       twiddle_corrected, twiddle_uncorrectable;
  logic                       store_corrected, store_uncorrectable;
  logic                       out_word_clock, out_word_reset, word_single, word_double, line_flagged;
  logic [STAMP_BITS-1:0]      timebase;
  logic                       pass_start, depart;
  logic [1:0]                 pass_index;
  interval_t                  pass_interval, depart_interval;

  // Upset reports end in a register here, because the replica store's decode
  // lies on the far side of the die from the event crossing.
  logic [1:0] processing_events;

  always_ff @(posedge processing_clock or posedge processing_reset)
    if (processing_reset)
      processing_events <= '0;
    else
      processing_events <= {replica_error | line_uncorrectable | twiddle_uncorrectable | store_uncorrectable,
                            replica_corrected | line_corrected | twiddle_corrected | store_corrected};

  // The golden image is built from golden_top, so CONTROL bit 8 reads 0 in this image.
  control_unit control (
    .control_clock, .control_reset, .control_copy_reset,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .side_lost, .side_reset_request, .soft_reset,
    .golden_image (1'b0),
    .interval_valid, .interval, .interval_ready,
    .host_valid, .host_write, .host_address, .host_data, .host_ready,
    .host_response_valid, .host_response_data, .host_response_corrected, .host_response_double,
    .host_response_syndrome, .host_response_ready,
    .capture_clock, .capture_reset ({capture_reset[1], capture_reset[0]}),
    .activity_toggle,
    .header (lane_headers), .header_valid (lane_header_valid),
    .header_crc_ok (lane_header_crc_ok), .soh_toggle (lane_soh_toggle), .trained (lane_trained),
    .sram_clock, .sram_reset, .sram_down, .host_writes_issued,
    .sram_events ({sram_uncorrectable, sram_corrected}),
    .scrub_address, .scrub_passes,
    .processing_clock, .processing_reset,
    .processing_events,
    .timebase, .pass_start, .pass_index, .pass_interval, .depart, .depart_interval,
    .output_clock (out_word_clock), .output_reset (out_word_reset),
    .output_events ({word_single, line_flagged, word_double})
  );

  // accepted descriptors, copied to the processing domain for staging
  logic      accepted_valid;
  interval_t accepted;

  handshake #(.WIDTH($bits(interval_t))) accepted_crossing (
    .source_clock (control_clock), .source_reset (control_reset),
    .source_valid (interval_valid && interval_ready), .source_data (interval), .source_ready (),
    .destination_clock (processing_clock), .destination_reset (processing_reset),
    .destination_valid (accepted_valid), .destination_data (accepted),
    .destination_ready (1'b1)
  );

  // SRAM corner turn
  logic                   stage_valid, stage_ready, staged_valid, weight_hold, replica_reading;
  logic [PASSES-1:0]      weights_reading;
  interval_t              stage_interval, staged_interval;
  logic [LANES-1:0]       prefetch_valid, prefetch_ready;
  capture_word_t          prefetch_word [LANES];
  logic [1:0]             prefetch_error [LANES];
  logic                   replica_read;
  logic [12:0]            replica_address;
  logic [31:0]            replica_data;
  logic                   weight_write;
  logic [11:0]            weight_address;
  logic [35:0]            weight_data;
  logic [71:0]            sram_dq_out, sram_dq_in, sram_dq_tristate;
  logic                   sram_dq_enable;
  logic                   read_report_valid;
  logic [STAMP_BITS+FLAG_BITS-1:0] read_report;

  corner_turn corner (
    .side_valid (link_valid), .side_word (link_word), .side_ready (link_ready), .side_held (link_held),
    .sram_clock, .sram_reset, .sram_down,
    .sram_address (sram_a), .sram_chip_enable_n (sram_ce_n), .sram_write_enable_n (sram_we_n),
    .sram_advance_load_n (sram_adv_ld_n), .sram_dq_out, .sram_dq_tristate, .sram_dq_enable, .sram_dq_in,
    .control_clock, .control_reset,
    .interval_valid, .interval, .interval_ready,
    .host_valid, .host_write, .host_address, .host_data, .host_ready,
    .host_busy (), .host_refused (), .host_writes_issued,
    .host_response_valid, .host_response_data, .host_response_corrected, .host_response_double,
    .host_response_syndrome, .host_response_ready,
    .processing_clock, .processing_reset,
    .stage_valid, .stage_interval, .stage_ready, .weight_hold, .replica_reading,
    .staged_valid, .staged_interval, .staged_ready (1'b1),
    .read_report_valid, .read_report, .read_report_ready (1'b1),
    .prefetch_valid, .prefetch_word, .prefetch_error, .prefetch_ready,
    .replica_read, .replica_address, .replica_data, .replica_error, .replica_corrected,
    .weight_write, .weight_address, .weight_data,
    .sram_corrected, .sram_uncorrectable,
    .store_corrected (), .store_uncorrectable (),
    .scrub_address, .scrub_passes
  );

  // Each data pin's buffer is instantiated, so that its tristate input comes straight
  // from its register in the I/O logic. An inferred buffer would pass the enable
  // through an inverting LUT, and the register would then stay in the fabric.
  for (genvar pin = 0; pin < 72; pin++) begin : sram_pins
    BB buffer (.I (sram_dq_out[pin]), .T (sram_dq_tristate[pin]), .O (sram_dq_in[pin]), .B (sram_dq[pin]));
  end

  // The SRAM clock leaves inverted from an output DDR register, which centres the
  // address and data launched on our rising edge in the part's setup and hold window.
  ODDRX1F sram_clock_out (
    .SCLK (sram_clock), .RST (1'b0), .D0 (1'b0), .D1 (1'b1), .Q (sram_clk));

  // sequencing in the processing domain
  logic        lane_pass_start;
  logic [3:0]  lane_log2n;
  logic [12:0] lane_window;
  logic [1:0]  beam_pass;
  logic        beam_line_start;
  interval_t   beam_interval;

  logic [LANES-1:0]         lane_valid, lane_first, lane_last, lane_sample_read, lane_sample_empty;
  lane_out_t                lane_data [LANES];
  logic [EXPONENT_BITS-1:0] lane_exponent [LANES];
  logic [FLAG_BITS-1:0]     lane_flags [LANES];
  iq12_t                    lane_sample [LANES];
  logic [1:0]               lane_sample_parity [LANES];

  interval_sequencer sequencer (
    .clock (processing_clock), .reset (processing_reset), .timebase,
    .accepted_valid, .accepted,
    .pass_start, .pass_index, .pass_interval,
    .stage_valid, .stage_interval, .stage_ready, .staged_valid, .staged_interval, .weight_hold,
    .replica_reading, .weights_reading,
    .lane_pass_start, .lane_log2n, .lane_window, .lane_first (lane_first[0]),
    .beam_pass, .beam_line_start, .beam_interval
  );

  // The stage request restarts the readers and empties the prefetch FIFOs, so it
  // starts every interval's reading on the lane side too.
  logic interval_read_start;

  assign interval_read_start = stage_valid && stage_ready;

  // compression lanes, each with its own FIFO reader
  for (genvar lane = 0; lane < LANES; lane++) begin : compression
    // The lane reads only while the FIFO holds a word and takes the sample a cycle
    // later. A parity error in the FIFO's own storage is passed on as a sample parity
    // error, so the lane flags its line.
    //
    // A pass whose read window closes before it has taken the last sample of its
    // block (the lane starved) leaves that block's rest to arrive later. We drop it up
    // to its last sample, so that the next pass starts on its own first sample instead
    // of every later pass reading the wrong channel. The debt and any open window end
    // at the stage request, because the FIFO is emptied then and the next interval's
    // samples follow within microseconds, long before its first pass.
    logic [13:0] window_count;
    logic [2:0]  blocks_owed;
    logic        took_last, drop, drop_last;

    // Icarus cannot select a field of an indexed array element, so it reads
    // the FIFO word's fields from a copy.
`ifdef __ICARUS__
    capture_word_t head;
    assign head = prefetch_word[lane];
`define PREFETCH(field) head.field
`else
`define PREFETCH(field) prefetch_word[lane].field
`endif

    assign drop      = blocks_owed != 3'd0 && prefetch_valid[lane];
    assign drop_last = drop && `PREFETCH(last);

    assign lane_sample_empty[lane] = !prefetch_valid[lane] || blocks_owed != 3'd0;
    assign prefetch_ready[lane]    = lane_sample_read[lane] || drop;

    always_ff @(posedge processing_clock or posedge processing_reset)
      if (processing_reset) begin
        window_count <= '0;
        took_last    <= 1'b1;
        blocks_owed  <= '0;
      end else begin
        `AUTOMATIC logic owe;
        owe = 1'b0;
        if (lane_pass_start) begin
          window_count <= 14'(lane_window) + 14'd1;
          took_last    <= 1'b0;
        end else if (interval_read_start) begin
          window_count <= '0;
          took_last    <= 1'b1;
        end else if (window_count != '0) begin
          window_count <= window_count - 14'd1;
          owe = window_count == 14'd1 && !took_last;
        end
        if (lane_sample_read[lane] && `PREFETCH(last))
          took_last <= 1'b1;

        if (interval_read_start)
          blocks_owed <= '0;
        else
          blocks_owed <= blocks_owed + 3'(owe) - 3'(drop_last);
      end

    always_ff @(posedge processing_clock)
      if (lane_sample_read[lane]) begin
        lane_sample[lane]        <= `PREFETCH(sample);
        lane_sample_parity[lane] <= `PREFETCH(parity) ^ {2{|prefetch_error[lane]}};
      end

`undef PREFETCH
  end

  // Both lanes run in one unit with one pass control, so they read the same
  // replica bin in the same cycle and share the twiddle tables.
  compression_lane compression_unit (
    .clk (processing_clock), .reset (processing_reset),
    .pass_start (lane_pass_start), .log2n (lane_log2n), .window (lane_window),
    .sample_read (lane_sample_read), .sample (lane_sample),
    .sample_parity (lane_sample_parity), .sample_empty (lane_sample_empty),
    .replica_address, .replica_read, .replica_data, .replica_error,
    .out_valid (lane_valid), .out_first (lane_first), .out_last (lane_last),
    .out (lane_data), .out_exponent (lane_exponent), .out_flags (lane_flags),
    .twiddle_corrected, .twiddle_uncorrectable
  );

  // lane outputs wait one cycle for the sequencer's registered pass and line start
  logic [LANES-1:0]         beam_lane_valid;
  lane_out_t                beam_lane_data [LANES];
  logic [EXPONENT_BITS-1:0] beam_lane_exponent [LANES];
  logic [FLAG_BITS-1:0]     beam_lane_flags [LANES];

  // The corner turn reports the SRAM double errors and capture errors of an interval
  // once its last word is read, before the last pass leaves the lanes. The flags join
  // lane 0's flags for that interval, so they reach the line's trailer.
  logic [STAMP_BITS-1:0] report_pulse;
  logic [FLAG_BITS-1:0]  report_flags;

  always_ff @(posedge processing_clock or posedge processing_reset)
    if (processing_reset) begin
      report_pulse <= '0;
      report_flags <= '0;
    end else if (read_report_valid) begin
      {report_pulse, report_flags} <= read_report;
    end

  // Icarus cannot assign a whole unpacked array in a nonblocking assignment, so it
  // copies the lane arrays an element at a time.
  always_ff @(posedge processing_clock) begin
    beam_lane_valid    <= lane_valid;
`ifdef __ICARUS__
    for (int lane = 0; lane < LANES; lane++) begin
      beam_lane_data[lane]     <= lane_data[lane];
      beam_lane_exponent[lane] <= lane_exponent[lane];
      beam_lane_flags[lane]    <= lane_flags[lane];
    end
`else
    beam_lane_data     <= lane_data;
    beam_lane_exponent <= lane_exponent;
    beam_lane_flags    <= lane_flags;
`endif
    // The sequencer moves beam_interval on with a line's first bin, so the first bin
    // of every pass is left out, or one interval's report would flag the next line.
    if (report_pulse == beam_interval.pulse_count && !lane_first[0])
      beam_lane_flags[0] <= lane_flags[0] | report_flags;
  end

  // beam and output
  logic        symbol_take;
  logic        word_valid, word_ready, word_corrected, word_uncorrectable;
  logic [1:0]  word_kind;
  logic [31:0] word_data;
  logic [9:0]  symbol [2];

  beam_unit #(.HALF_EVEN(ROUND_HALF_EVEN)) beam (
    .clock (processing_clock), .reset (processing_reset),
    .lane_valid (beam_lane_valid), .lane_data (beam_lane_data),
    .out_exponent (beam_lane_exponent), .out_flags (beam_lane_flags),
    .pass (beam_pass), .line_start (beam_line_start), .interval (beam_interval), .depart,
    .sram_clock, .sram_reset, .weight_write, .weight_address, .weight_data, .weights_reading,
    .output_clock (out_word_clock), .output_reset (out_word_reset),
    .word_valid, .word_kind, .word_data, .word_corrected, .word_uncorrectable, .word_ready,
    .line_corrected, .line_uncorrectable, .store_corrected, .store_uncorrectable,
    .scrub_corrected (), .scrub_uncorrectable ()
  );

  output_word_side word_side (
    .clock (out_word_clock), .reset (out_word_reset),
    .word_valid, .word_kind, .word_data, .word_corrected, .word_uncorrectable, .word_ready,
    .symbol_take, .symbol, .word_single, .word_double, .line_flagged
  );

  output_serializer serializer (
    .edge_clock (out_edge_clock), .reset (out_domain_reset),
    .word_clock (out_word_clock), .word_reset (out_word_reset),
    .symbol_take, .symbol, .serial (out_lane)
  );

endmodule
