// Four-state run of dbf_top in Icarus: no unknown output or control state after reset
`timescale 1ps/1ps
module tb_four_state;
  import dbf_pkg::*;
  import lane_pkg::*;

  localparam real REF_HALF_PS = 10_000.0;
  localparam real LANE_HALF_PS = 1.0e12 / 240.0e6 / 2.0;
  localparam real SPI_HALF_PS = 125_000.0;
  localparam int  STREAM_MAX = 1 << 17;
  localparam int  CHECK_IDS = 2048;

  string case_dir;
  real   window_us = 100.0;
  int    skip = 0;
  real   domain_resets_us = 0.0;

  // board reset, from unknown at power-up to low, then high after 1 us
  logic clk_ref = 1'b0;
  logic reset_n;
  always #(REF_HALF_PS) clk_ref = ~clk_ref;

  initial begin
    #1 reset_n = 1'b0;
    #(1_000_000) reset_n = 1'b1;
  end

  // pins
  logic       left_clk, right_clk;
  logic [3:0] left_lane = '0, right_lane = '0;
  wire  [1:0] out_lane;
  wire [71:0] sram_dq;
  wire [19:0] sram_a;
  wire        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n;
  logic       spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire        spi_miso;

  dbf_top dut (
    .clk_ref, .clk_ref_control (clk_ref), .reset_n,
    .left_clk, .left_lane, .right_clk, .right_lane,
    .out_lane,
    .sram_dq, .sram_a, .sram_clk, .sram_ce_n, .sram_we_n, .sram_adv_ld_n,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso
  );

  // SRAM behind 1 ns board traces
  localparam real SRAM_TRACE_PS = 1_000.0;
  wire [19:0]  board_address;
  wire         board_clock, board_chip_enable_n, board_write_enable_n, board_advance_load_n;
  wire [71:0]  board_dq_in, board_dq_out;
  wire         board_dq_drive;
  logic [71:0] sram_dq_out;
  logic        sram_dq_drive;

  assign #(SRAM_TRACE_PS) board_clock = sram_clk;
  assign #(SRAM_TRACE_PS) board_address = sram_a;
  assign #(SRAM_TRACE_PS) board_chip_enable_n = sram_ce_n;
  assign #(SRAM_TRACE_PS) board_write_enable_n = sram_we_n;
  assign #(SRAM_TRACE_PS) board_advance_load_n = sram_adv_ld_n;
  assign #(SRAM_TRACE_PS) board_dq_in = sram_dq;
  assign #(SRAM_TRACE_PS) board_dq_out = sram_dq_out;
  assign #(SRAM_TRACE_PS) board_dq_drive = sram_dq_drive;
  assign sram_dq = board_dq_drive ? board_dq_out : 72'bz;

  zbt_sram sram (
    .clock          (board_clock),
    .address        (board_address),
    .chip_enable_n  (board_chip_enable_n),
    .write_enable_n (board_write_enable_n),
    .advance_load_n (board_advance_load_n),
    .dq_in          (board_dq_in),
    .dq_out         (sram_dq_out),
    .dq_drive       (sram_dq_drive)
  );

  // lane streams, all eight in one array
  logic [23:0] stream [8 * STREAM_MAX];
  int          stream_length [8];
  int          lane_skew_ps [8];
  real         ppm [2], drift_ps [2], drift_period_ps [2];
  bit          streams_ready = 1'b0;
  logic [1:0]  transmit_clock = '0;

  assign left_clk  = transmit_clock[0];
  assign right_clk = transmit_clock[1];

  task automatic read_stream(input int lane);
    int file;
    logic [23:0] value;
    string path;
    path = $sformatf("%s/lane%0d.hex", case_dir, lane);
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "tb_four_state: cannot open %s", path);
    stream_length[lane] = 0;
    while ($fscanf(file, "%h", value) == 1) begin
      if (stream_length[lane] == STREAM_MAX) $fatal(1, "tb_four_state: %s is longer than %0d", path, STREAM_MAX);
      stream[lane * STREAM_MAX + stream_length[lane]] = value;
      stream_length[lane]++;
    end
    $fclose(file);
    if (stream_length[lane] < skip + 2) $fatal(1, "tb_four_state: %s is shorter than the skip", path);
  endtask

  // Each side toggles its clock and sets its lanes after their skews, in skew order.
  // The first `skip` symbols of every stream are left out, so the first header
  // comes that much sooner.
  for (genvar side = 0; side < 2; side++) begin : forwarded
    initial begin
      real half, nominal, target, elapsed;
      longint count, bit_count, index;
      int order [4];
      int lane, held;
      logic [23:0] entry;
      logic value;
      wait (streams_ready);
      half = LANE_HALF_PS / (1.0 + ppm[side] * 1.0e-6);
      for (int k = 0; k < 4; k++) order[k] = 4 * side + k;
      for (int k = 1; k < 4; k++)
        for (int j = k; j > 0 && lane_skew_ps[order[j]] < lane_skew_ps[order[j - 1]]; j--) begin
          held = order[j];
          order[j] = order[j - 1];
          order[j - 1] = held;
        end
      count = 0;
      bit_count = 10 * longint'(skip);
      #(2_000_000 + 333 * side);
      nominal = $realtime;
      forever begin
        count++;
        target = nominal + count * half
                 + drift_ps[side] * $sin(6.283185307 * (nominal + count * half) / drift_period_ps[side]);
        #(target - $realtime);
        transmit_clock[side] = ~transmit_clock[side];
        elapsed = 0.0;
        for (int k = 0; k < 4; k++) begin
          lane = order[k];
          // past the end, the last two idle symbols repeat with their disparity
          index = bit_count / 10;
          if (index >= stream_length[lane])
            index = stream_length[lane] - 2 + (index - stream_length[lane]) % 2;
          entry = stream[lane * STREAM_MAX + int'(index)];
          value = entry[bit_count % 10];
          if (value != (side == 0 ? left_lane[lane % 4] : right_lane[lane % 4])) begin
            if (lane_skew_ps[lane] > elapsed) begin
              #(lane_skew_ps[lane] - elapsed);
              elapsed = lane_skew_ps[lane];
            end
            if (side == 0) left_lane[lane % 4] = value;
            else           right_lane[lane % 4] = value;
          end
        end
        bit_count++;
      end
    end
  end

  // SPI host, mode 0 at 4 MHz
  int spi_frames = 0;
  int spi_misses = 0;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read);
    logic [55:0] frame;
    frame = {command, address, data};
    read = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF_PS);
    for (int position = 55; position >= 0; position--) begin
      spi_mosi = frame[position];
      #(SPI_HALF_PS);
      spi_sck = 1'b1;
      if (position < 32) read[position] = spi_miso;
      #(SPI_HALF_PS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_PS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_frames++;
    #(300_000);
  endtask

  // The index entries that the script writes over SPI are put straight into the
  // SRAM as well, from its peek lines, because the window ends before the SPI
  // load would.
  task automatic load_index();
    int file;
    string line;
    logic [19:0] word_address;
    logic [71:0] word;
    file = $fopen({case_dir, "/spi.txt"}, "r");
    if (file == 0) $fatal(1, "tb_four_state: cannot open %s/spi.txt", case_dir);
    while ($fgets(line, file) != 0)
      if ($sscanf(line, "peek %h %h", word_address, word) == 2)
        sram.poke(word_address, word);
    $fclose(file);
  endtask

  // The script runs up to its first line that needs the rest of the bench.
  task automatic run_script();
    int file;
    string line, kind;
    logic [15:0] address;
    logic [31:0] data, expect_value, mask, read;
    longint value;
    file = $fopen({case_dir, "/spi.txt"}, "r");
    if (file == 0) $fatal(1, "tb_four_state: cannot open %s/spi.txt", case_dir);
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", kind));
      if (kind == "wait_ns") begin
        void'($sscanf(line, "wait_ns %d", value));
        if ($realtime < value * 1000.0) #(value * 1000.0 - $realtime);
      end else if (kind == "delay_ns") begin
        void'($sscanf(line, "delay_ns %d", value));
        #(value * 1000);
      end else if (kind == "W") begin
        if ($sscanf(line, "W %h %h", address, data) != 2) $fatal(1, "tb_four_state: bad SPI line '%s'", line);
        spi_frame(8'h02, address, data, read);
      end else if (kind == "R") begin
        if ($sscanf(line, "R %h %h %h", address, expect_value, mask) != 3)
          $fatal(1, "tb_four_state: bad SPI line '%s'", line);
        spi_frame(8'h03, address, 32'h0, read);
        if ((read & mask) !== (expect_value & mask)) begin
          spi_misses++;
          $display("MISS SPI register %04x read %08x, expected %08x under mask %08x", address, read,
                   expect_value, mask);
        end
      end else if (kind != "peek")
        break;
    end
    $fclose(file);
  endtask

  // Domain resets alone, each through its own synchronizer as in the top-level
  // bench. The control synchronizer and those of the three copies are forced
  // together, because Icarus cannot force the net that feeds them.
  task automatic domain_resets();
    #(domain_resets_us * 1.0e6);
    $display("processing reset at %0.3f us", $realtime / 1.0e6);
    force dut.clocks.proc_sync.chain = '1;
    #(500_000);
    release dut.clocks.proc_sync.chain;
    #(250_000);
    $display("SRAM reset at %0.3f us", $realtime / 1.0e6);
    force dut.clocks.sram_sync.chain = '1;
    #(500_000);
    release dut.clocks.sram_sync.chain;
    #(250_000);
    $display("control reset at %0.3f us", $realtime / 1.0e6);
    force dut.clocks.control_sync.chain = '1;
    force dut.clocks.copy_reset[0].sync.chain = '1;
    force dut.clocks.copy_reset[1].sync.chain = '1;
    force dut.clocks.copy_reset[2].sync.chain = '1;
    #(500_000);
    release dut.clocks.control_sync.chain;
    release dut.clocks.copy_reset[0].sync.chain;
    release dut.clocks.copy_reset[1].sync.chain;
    release dut.clocks.copy_reset[2].sync.chain;

    // Icarus sets the output synchronizer's power-up value without an edge, and
    // the word clock divider is held while that reset is high, so the word reset
    // synchronizer would never be set and the framer would stay unknown. We pulse
    // the output reset once to give it an edge.
    #(250_000);
    $display("output reset at %0.3f us", $realtime / 1.0e6);
    force dut.clocks.out_sync.chain = '1;
    #(500_000);
    release dut.clocks.out_sync.chain;
  endtask

  // Unknown checks. We check every output and the registers that decide what the
  // device does next: state machines, the valid, first and tag qualifiers, and the
  // counters and flags that gate events. Data path registers are left out, because
  // many have no reset by design and stay unknown until the first word passes. An
  // unknown there can reach a control output only through a qualifier, which is
  // checked. Each check site has an id, its source line for a single signal, and
  // from CTRL_IDS and CAPTURE_IDS up for the lane controls and the capture lanes.
  localparam int CTRL_IDS = 1000;
  localparam int CAPTURE_IDS = 1500;
  bit seen_id [CHECK_IDS];
  bit reported_id [CHECK_IDS];
  int unknown_count = 0;
  longint samples = 0;
  bit planting = 1'b0;
  bit planted_caught = 1'b0;

  task automatic check(input int id, input string name, input bit unknown);
    if (id >= CHECK_IDS) $fatal(1, "tb_four_state: check id %0d out of range", id);
    seen_id[id] = 1'b1;
    samples++;
    if (!unknown) return;
    if (planting) begin
      planted_caught = 1'b1;
      return;
    end
    if (reported_id[id]) return;
    reported_id[id] = 1'b1;
    unknown_count++;
    $display("UNKNOWN %s at %0.3f us", name, $realtime / 1.0e6);
  endtask

`define CHECK(signal) check(`__LINE__, `"signal`", $isunknown(signal))

  // A domain is checked once its reset has been seen and while it is released.
  bit control_armed = 1'b0, processing_armed = 1'b0, sram_armed = 1'b0, output_armed = 1'b0;
  bit [1:0] capture_armed = '0;

  always @(posedge dut.control_reset)      control_armed = 1'b1;
  always @(posedge dut.processing_reset)   processing_armed = 1'b1;
  always @(posedge dut.sram_reset)         sram_armed = 1'b1;
  always @(posedge dut.out_word_reset)     output_armed = 1'b1;
  always @(posedge dut.capture_reset[0])   capture_armed[0] = 1'b1;
  always @(posedge dut.capture_reset[1])   capture_armed[1] = 1'b1;

  // control domain: SPI output, the three copies, the port and the supervisor
  always @(posedge dut.control_clock)
    if (control_armed && dut.control_reset === 1'b0 && dut.control_copy_reset === 3'b000) begin
      `CHECK(dut.spi_miso);
      `CHECK(dut.control.control.bank_state);
      `CHECK(dut.control.control.accept_state);
      `CHECK(dut.control.spi.armed);
      `CHECK(dut.control.spi.active);
      `CHECK(dut.control.spi.bit_count);
      `CHECK(dut.control.spi.command);
      `CHECK(dut.control.spi.load_read);
      `CHECK(dut.side_lost);
      `CHECK(dut.side_reset_request);
      `CHECK(dut.soft_reset);
      `CHECK(dut.interval_valid);
      `CHECK(dut.host_valid);
      `CHECK(dut.host_write);
    end

  // processing domain: schedule, sequencer, lane and beam qualifiers
  lane_ctrl_t stage_ctrl;

  task automatic check_ctrl(input int id, input string name, input lane_ctrl_t ctrl);
    check(id, {name, ".valid"}, $isunknown(ctrl.valid));
    check(id + 1, {name, ".first"}, $isunknown(ctrl.first));
    check(id + 2, {name, ".tag"}, $isunknown(ctrl.tag));
  endtask

  always @(posedge dut.processing_clock)
    if (processing_armed && dut.processing_reset === 1'b0) begin
      `CHECK(dut.timebase);
      `CHECK(dut.pass_start);
      `CHECK(dut.pass_index);
      `CHECK(dut.depart);
      `CHECK(dut.control.timing.slot_settling);
      `CHECK(dut.control.timing.loading);
      `CHECK({dut.control.timing.slot_ready[1], dut.control.timing.slot_ready[0]});
      `CHECK(dut.control.timing.slot_pending[0]);
      `CHECK(dut.control.timing.slot_pending[1]);
      `CHECK(dut.accepted_valid);
      `CHECK(dut.sequencer.queue_count);
      `CHECK(dut.sequencer.pass_head);
      `CHECK(dut.sequencer.pass_tail);
      `CHECK(dut.sequencer.stage_valid);
      `CHECK(dut.sequencer.release_armed);
      `CHECK(dut.sequencer.weight_hold);
      `CHECK(dut.sequencer.staged_seen);
      `CHECK(dut.lane_pass_start);
      `CHECK(dut.sequencer.pass_index_held);
      `CHECK(dut.beam_line_start);
      `CHECK(dut.beam_pass);
      `CHECK(dut.lane_valid);
      `CHECK(dut.lane_first);
      `CHECK(dut.lane_last);
      `CHECK(dut.lane_sample_read);
      `CHECK(dut.beam_lane_valid);
      check_ctrl(CTRL_IDS, "compression_unit.ctrl_read", dut.compression_unit.ctrl_read);
      check_ctrl(CTRL_IDS + 3, "compression_unit.ctrl_input", dut.compression_unit.ctrl_input);
      check_ctrl(CTRL_IDS + 6, "compression_unit.replica_ctrl", dut.compression_unit.replica_ctrl);
      check_ctrl(CTRL_IDS + 9, "compression_unit.align_ctrl", dut.compression_unit.align_ctrl);
      check_ctrl(CTRL_IDS + 12, "compression_unit.ctrl_1", dut.compression_unit.ctrl_1);
      check_ctrl(CTRL_IDS + 15, "compression_unit.ctrl_2", dut.compression_unit.ctrl_2);
      for (int stage = 0; stage <= STAGES; stage++) begin
        stage_ctrl = dut.compression_unit.fft_ctrl[stage];
        check_ctrl(CTRL_IDS + 18 + 3 * stage, $sformatf("compression_unit.fft_ctrl[%0d]", stage), stage_ctrl);
        stage_ctrl = dut.compression_unit.ifft_ctrl[stage];
        check_ctrl(CTRL_IDS + 60 + 3 * stage, $sformatf("compression_unit.ifft_ctrl[%0d]", stage), stage_ctrl);
      end
    end

  // SRAM domain: pins, data bus while driven, arbiter, staging and the corner turn
  always @(posedge dut.sram_clock)
    if (sram_armed && dut.sram_reset === 1'b0) begin
      `CHECK(sram_clk);
      `CHECK(sram_a);
      `CHECK(sram_ce_n);
      `CHECK(sram_we_n);
      `CHECK(sram_adv_ld_n);
      `CHECK(dut.sram_dq_enable);
      // The data pins may float only while the device does not drive them.
      if (dut.sram_dq_enable === 1'b1) begin
        `CHECK(dut.sram_dq_out);
        `CHECK(sram_dq);
      end
      `CHECK(dut.corner.arbiter.command_valid);
      `CHECK(dut.corner.arbiter.command_write);
      `CHECK(dut.corner.arbiter.capture_take);
      `CHECK(dut.corner.arbiter.lane_take);
      `CHECK(dut.corner.arbiter.stage_take);
      `CHECK(dut.corner.arbiter.take_host);
      `CHECK(dut.corner.arbiter.take_scrub_write);
      `CHECK(dut.corner.arbiter.take_scrub_read);
      `CHECK(dut.corner.writer.half_busy);
      `CHECK(dut.corner.writer.next_half);
      `CHECK(dut.corner.arbiter.scrub_state);
      `CHECK(dut.corner.arbiter.entry_valid);
      `CHECK(dut.corner.arbiter.host_pending);
      `CHECK(dut.corner.staging.state);
      `CHECK(dut.corner.writer.sides[0].look_valid);
      `CHECK(dut.corner.writer.sides[1].look_valid);
      `CHECK(dut.corner.writer.decided_valid);
      `CHECK(dut.corner.writer.write_request);
      `CHECK(dut.capture[0].packer.found);
      `CHECK(dut.capture[0].packer.placing);
      `CHECK(dut.capture[0].packer.out_valid);
      `CHECK(dut.capture[1].packer.found);
      `CHECK(dut.capture[1].packer.placing);
      `CHECK(dut.capture[1].packer.out_valid);
      `CHECK(dut.links[0].link.out_valid);
      `CHECK(dut.links[1].link.out_valid);
      `CHECK(dut.corner.reader.active);
      `CHECK(dut.corner.reader.issue_done);
      `CHECK(dut.corner.reader.read_allowed);
    end

  // output word domain: pairs and framer
  always @(dut.out_edge_clock)
    if (output_armed && dut.out_word_reset === 1'b0) `CHECK(out_lane);

  always @(posedge dut.out_word_clock)
    if (output_armed && dut.out_word_reset === 1'b0) begin
      `CHECK(dut.word_side.framer.state);
      `CHECK(dut.word_side.framer.slot);
      `CHECK(dut.word_side.framer.header_count);
      `CHECK(dut.word_side.framer.samples_left);
      `CHECK(dut.word_side.framer.owed);
      `CHECK(dut.word_side.framer.underrun);
      `CHECK(dut.word_valid);
      `CHECK(dut.word_ready);
      `CHECK(dut.symbol_take);
    end

  // capture sides: training and alignment of every lane, and the words they give
  for (genvar side = 0; side < 2; side++) begin : capture_checks
    for (genvar lane = 0; lane < 4; lane++) begin : lane_checks
      always @(posedge dut.capture_clock[side])
        if (capture_armed[side] && dut.capture_reset[side] === 1'b0) begin
          check(CAPTURE_IDS + 0 + 8 * (4 * side + lane), $sformatf("capture %0d train_state", 4 * side + lane),
                $isunknown(dut.capture[side].lanes.lanes[lane].capture.train_state));
          check(CAPTURE_IDS + 1 + 8 * (4 * side + lane), $sformatf("capture %0d aligned", 4 * side + lane),
                $isunknown(dut.capture[side].lanes.lanes[lane].capture.aligned));
          check(CAPTURE_IDS + 2 + 8 * (4 * side + lane), $sformatf("capture %0d sample_valid", 4 * side + lane),
                $isunknown(dut.side_sample_valid[side][lane]));
          check(CAPTURE_IDS + 3 + 8 * (4 * side + lane), $sformatf("capture %0d header_valid", 4 * side + lane),
                $isunknown(dut.side_header_valid[side][lane]));
          check(CAPTURE_IDS + 4 + 8 * (4 * side + lane), $sformatf("capture %0d trained", 4 * side + lane),
                $isunknown(dut.side_trained[side][lane]));
        end
    end
  end

  // progress of the window, for the report
  real first_accepted = -1.0, first_write = -1.0, first_stage = -1.0, staged = -1.0, all_trained = -1.0;

  always @(posedge dut.interval_valid) if (first_accepted < 0.0) first_accepted = $realtime;
  always @(posedge dut.corner.staging.busy) if (first_stage < 0.0) first_stage = $realtime;
  always @(negedge dut.corner.staging.busy) if (first_stage >= 0.0 && staged < 0.0) staged = $realtime;
  always @(posedge dut.sram_clock)
    if (first_write < 0.0 && dut.corner.arbiter.command_valid === 1'b1
        && dut.corner.arbiter.command_write === 1'b1 && dut.corner.arbiter.command_address < 20'h10000)
      first_write = $realtime;
  always @(posedge dut.control_clock)
    if (all_trained < 0.0 && dut.lane_trained === 8'hff) all_trained = $realtime;

  // the first beam line on the output pairs, from the framer's sending flag
  real line_start = -1.0, line_end = -1.0;

  always @(posedge dut.out_word_clock)
    if (dut.word_side.framer.line_sending === 1'b1 && line_start < 0.0)
      line_start = $realtime;
    else if (dut.word_side.framer.line_sending === 1'b0 && line_start >= 0.0 && line_end < 0.0)
      line_end = $realtime;

  function automatic string moment(input real time_ps);
    if (time_ps < 0.0) return "not reached";
    return $sformatf("%0.3f us", time_ps / 1.0e6);
  endfunction

  // run
  initial begin
    int checked;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "tb_four_state: no +case");
    void'($value$plusargs("window_us=%f", window_us));
    void'($value$plusargs("skip=%d", skip));
    void'($value$plusargs("domain_resets_us=%f", domain_resets_us));
    // Icarus takes only whole variables as plusarg targets
    for (int side = 0; side < 2; side++) begin
      real value;
      value = 0.0;
      void'($value$plusargs($sformatf("ppm%0d=%%f", side), value));
      ppm[side] = value;
      value = 0.0;
      void'($value$plusargs($sformatf("drift%0d=%%f", side), value));
      drift_ps[side] = value;
      value = 1000.0;
      void'($value$plusargs($sformatf("drift_period%0d=%%f", side), value));
      drift_period_ps[side] = value * 1000.0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      int value;
      value = 0;
      void'($value$plusargs($sformatf("skew%0d=%%d", lane), value));
      lane_skew_ps[lane] = value;
      read_stream(lane);
    end
    sram.load_image({case_dir, "/sram_image.hex"});
    load_index();
    streams_ready = 1'b1;
    fork
      run_script();
    join_none
    if (domain_resets_us > 0.0)
      fork
        domain_resets();
      join_none

    #(window_us * 1.0e6);

    // One checked register is forced unknown for the last 100 ns, and the checks
    // must see it.
    planting = 1'b1;
    force dut.sequencer.queue_count = 2'bxx;
    #(100_000);

    checked = 0;
    for (int id = 0; id < CHECK_IDS; id++) checked += int'(seen_id[id]);
    $display("lanes trained: %s", moment(all_trained));
    $display("first interval accepted: %s", moment(first_accepted));
    $display("first capture write to SRAM: %s", moment(first_write));
    $display("first staging: %s, done %s", moment(first_stage), moment(staged));
    $display("first beam line: %s, ended %s", moment(line_start), moment(line_end));
    $display("SPI frames: %0d, %0d reads differ", spi_frames, spi_misses);
    $display("SRAM model: %0d writes, %0d reads", sram.writes, sram.reads);
    $display("checked %0d signals at %0d samples, %0d unknown", checked, samples, unknown_count);
    $display("planted unknown %s", planted_caught ? "caught" : "missed");
    $display("simulated %0.3f us", $realtime / 1.0e6);
    // a domain whose reset was never seen was never checked
    if (!control_armed) $display("MISS control domain never armed");
    if (!processing_armed) $display("MISS processing domain never armed");
    if (!sram_armed) $display("MISS SRAM domain never armed");
    if (!output_armed) $display("MISS output word domain never armed");
    if (capture_armed != 2'b11) $display("MISS capture domain never armed");
    if (unknown_count == 0 && spi_misses == 0 && planted_caught && checked > 0
        && control_armed && processing_armed && sram_armed && output_armed && capture_armed == 2'b11)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  // the line ids of the checks above stay below the lane control ids
  initial if (`__LINE__ >= CTRL_IDS) $fatal(1, "tb_four_state: check lines reach CTRL_IDS");

endmodule
