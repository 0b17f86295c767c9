// Resets against SRAM writes already issued: host writes and scrub write-backs
`timescale 1ns/1ps
module tb_issued_writes;
  import dbf_pkg::*;
  import capture_pkg::*;

  localparam real PERIOD   = 20.0 / 3.0;
  localparam real TRACE    = 1.0;
  localparam real RESET_NS = 300.0;
  localparam real SOFT_NS  = 16 * 1000.0 / 55.0;
  localparam real CHECK_NS = 100.0;
  localparam int  SCRUB_AHEAD = 64;
  localparam int  HOST_BASE = 'h80000;
  localparam int  WORDS = 1 << SRAM_ADDR_BITS;
  localparam logic [71:0] FLOATING = 72'h3C_C3C3_3C3C_C3C3_3C3C;

  // one board oscillator for both PLL references
  logic reference = 0;
  always #10 reference = !reference;

  logic reset_n = 0, soft_reset = 0;
  logic out_edge_clock, processing_clock, sram_clock, control_clock;
  logic out_reset, processing_reset, sram_reset, sram_down, control_reset, pll_locked;
  logic [2:0] control_copy_reset;

  clock_reset clocks (
    .clk_ref(reference), .clk_ref_control(reference), .reset_n, .soft_reset,
    .out_edge_clk(out_edge_clock), .proc_clk(processing_clock), .sram_clk(sram_clock),
    .control_clk(control_clock), .out_reset, .proc_reset(processing_reset), .sram_reset, .sram_down,
    .control_reset, .control_copy_reset, .pll_locked);

  // capture sides idle, with the top level's side resets
  logic capture_clock [2], capture_reset [2];
  logic left_clock = 0, right_clock = 0, left_reset, right_reset;
  always #4.166 left_clock = !left_clock;
  always #4.171 right_clock = !right_clock;
  wire side_down = !reset_n || !pll_locked || soft_reset;
  reset_sync left_sync (.clk(left_clock), .reset_in(side_down), .reset(left_reset));
  reset_sync right_sync (.clk(right_clock), .reset_in(side_down), .reset(right_reset));
  assign capture_clock[0] = left_clock;
  assign capture_clock[1] = right_clock;
  assign capture_reset[0] = left_reset;
  assign capture_reset[1] = right_reset;

  // device under test, with capture, the lanes and staging idle
  capture_word_t capture_word [CHANNELS];
  initial for (int channel = 0; channel < CHANNELS; channel++) capture_word[channel] = '0;

  logic [1:0] side_valid, side_ready, side_held;
  link_word_t side_word [2];

  capture_sides capture (
    .capture_clock, .capture_reset, .capture_valid('0), .capture_word, .capture_ready(),
    .clock(sram_clock), .reset(sram_reset), .side_valid, .side_word, .side_ready, .side_held);

  logic [19:0] sram_address;
  logic        sram_chip_enable_n, sram_write_enable_n, sram_advance_load_n;
  logic [71:0] sram_dq_tristate, sram_dq_out, sram_dq_in;
  logic        host_valid = 0, host_ready;
  logic [19:0] host_address = '0;
  logic [63:0] host_data = '0;

  corner_turn dut (
    .side_valid, .side_word, .side_ready, .side_held,
    .sram_clock, .sram_reset, .sram_down, .sram_address, .sram_chip_enable_n, .sram_write_enable_n,
    .sram_advance_load_n, .sram_dq_out, .sram_dq_tristate, .sram_dq_enable(), .sram_dq_in,
    .control_clock, .control_reset, .interval_valid(1'b0), .interval('0), .interval_ready(),
    .host_valid, .host_write(1'b1), .host_address, .host_data, .host_ready, .host_busy(),
    .host_response_valid(), .host_response_data(), .host_response_corrected(), .host_response_double(),
    .host_response_syndrome(), .host_response_ready(1'b1),
    .processing_clock, .processing_reset, .stage_valid(1'b0), .stage_interval('0), .stage_ready(),
    .weight_hold(1'b0), .staged_valid(), .staged_interval(), .staged_ready(1'b1), .read_report_valid(),
    .read_report(), .read_report_ready(1'b1), .prefetch_valid(), .prefetch_word(), .prefetch_error(),
    .prefetch_ready('0), .replica_reading(1'b0), .replica_read(1'b0), .replica_address('0),
    .replica_data(), .replica_error(), .replica_corrected(),
    .weight_write(), .weight_address(), .weight_data(), .sram_corrected(), .sram_uncorrectable(),
    .host_refused(), .host_writes_issued(), .store_corrected(), .store_uncorrectable());

  // SRAM clock pin, inverted from an output DDR register as at the top level
  logic pin_clock;
  ODDRX1F clock_out (.SCLK(sram_clock), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(pin_clock));

  // board traces, each way
  wire        board_clock, board_chip_enable_n, board_write_enable_n, board_advance_load_n;
  wire [19:0] board_address;
  wire [71:0] drive_at_part, data_at_part, part_at_pins;
  logic [71:0] part_dq_out;
  logic        part_dq_drive;
  assign #(TRACE) board_clock = pin_clock;
  assign #(TRACE) board_address = sram_address;
  assign #(TRACE) board_chip_enable_n = sram_chip_enable_n;
  assign #(TRACE) board_write_enable_n = sram_write_enable_n;
  assign #(TRACE) board_advance_load_n = sram_advance_load_n;
  assign #(TRACE) drive_at_part = ~sram_dq_tristate;
  assign #(TRACE) data_at_part = sram_dq_out;

  // A pin that neither end drives floats, and reads as FLOATING at both ends.
  wire [71:0] part_pad = part_dq_drive ? part_dq_out : FLOATING;
  wire [71:0] part_dq_in = (drive_at_part & data_at_part) | (~drive_at_part & part_pad);
  assign #(TRACE) part_at_pins = part_pad;
  assign sram_dq_in = (~sram_dq_tristate & sram_dq_out) | (sram_dq_tristate & part_at_pins);

  zbt_sram sram (
    .clock(board_clock), .address(board_address), .chip_enable_n(board_chip_enable_n),
    .write_enable_n(board_write_enable_n), .advance_load_n(board_advance_load_n),
    .dq_in(part_dq_in), .dq_out(part_dq_out), .dq_drive(part_dq_drive));

  // Commands as they leave the pins, sampled just after the edge that launched them
  bit          watching = 0, command_seen = 0;
  logic [19:0] watch_address;
  realtime     command_left;
  logic [19:0] scrub_position = '0;
  int          scrub_reads = 0;

  always @(posedge sram_clock) begin
    #(0.2);
    if (!sram_chip_enable_n && !sram_advance_load_n) begin
      if (watching && !sram_write_enable_n && sram_address == watch_address) begin
        command_left = $realtime - 0.2;
        command_seen = 1;
        watching = 0;
      end
      // only the scrubber reads the library here
      if (sram_write_enable_n && sram_address >= 20'h10000) begin
        scrub_position = sram_address;
        scrub_reads++;
      end
    end
  end

  // expected contents of every word
  logic [71:0] image [WORDS];
  initial for (int word = 0; word < WORDS; word++) image[word] = '0;

  task automatic plant(input int word_address, input logic [71:0] word);
    sram.poke(20'(word_address), word);
    image[word_address] = word;
  endtask

  task automatic host_request(input int word_address, input logic [63:0] data);
    @(negedge control_clock);
    host_address = 20'(word_address);
    host_data = data;
    host_valid = 1'b1;
    while (!host_ready) @(negedge control_clock);
    @(negedge control_clock);
    host_valid = 1'b0;
  endtask

  // The soft reset is CONTROL bit 0 as the register bank holds it, 16 control cycles.
  // PLL 0 loses lock as on a reference glitch, and its outputs stop until it runs
  // again. The synchronizer is forced as a whole, or its last stage alone is upset,
  // which holds the SRAM reset until the next edge.
  logic [2:0] upset_value;
  int sram_edges = 0, edges;
  always @(posedge sram_clock) sram_edges++;

  task automatic apply_reset(input string reset);
    case (reset)
      "soft": begin
        soft_reset = 1'b1;
        #(SOFT_NS);
        soft_reset = 1'b0;
      end
      "board": begin
        reset_n = 1'b0;
        #(RESET_NS);
        reset_n = 1'b1;
      end
      "pll": begin
        force clocks.main_pll.reference_lost = 1'b1;
        #(2 * PERIOD);
        edges = sram_edges;
        #(RESET_NS - 2 * PERIOD);
        if (sram_edges != edges) $fatal(1, "the SRAM clock ran on while PLL 0 was out of lock");
        release clocks.main_pll.reference_lost;
      end
      "sync": begin
        force clocks.sram_sync.chain = '1;
        #(RESET_NS);
        release clocks.sram_sync.chain;
      end
      "upset": begin
        upset_value = clocks.sram_sync.chain | 3'b100;
        force clocks.sram_sync.chain = upset_value;
        #(0.01);
        release clocks.sram_sync.chain;
      end
      default: $fatal(1, "unknown reset %s", reset);
    endcase
  endtask

  task automatic wait_ready();
    while (sram_reset || control_reset || processing_reset) #(10);
  endtask

  // results by check
  string check_names [$];
  bit    check_failed [string];
  int    trials_run [string];

  function automatic void note(input string check, input bit good, input string message);
    if (!check_failed.exists(check)) begin
      check_names.push_back(check);
      check_failed[check] = 0;
      trials_run[check] = 0;
    end
    if (!good) check_failed[check] = 1;
    $display("%s%s: %s", good ? "" : "MISS ", check, message);
  endfunction

  // Every word must match the image. A word that does not is reported and put back,
  // so that one trial's damage does not reach the next.
  task automatic compare_all(input string check, input string trial, input int target);
    int others;
    logic [71:0] stored;
    others = 0;
    for (int word = 0; word < WORDS; word++) begin
      stored = sram.peek(20'(word));
      if (stored !== image[word]) begin
        if (word != target) begin
          others++;
          if (others <= 3)
            note(check, 1'b0, $sformatf("%s, other word %05x holds %018x, expected %018x", trial, word,
                                        stored, image[word]));
        end
        sram.poke(20'(word), image[word]);
      end
    end
    if (others > 3) note(check, 1'b0, $sformatf("%s, %0d other words changed", trial, others));
  endtask

  task automatic run_trial(input string check, input string reset, input int cycle, input real phase,
                           input logic [71:0] previous, input logic [71:0] expected, input int index);
    int target;
    string trial;
    bit issued;
    bit host;

    host = check.substr(0, 3) == "host";
    wait_ready();
    #(1_000);
    if (host) target = HOST_BASE + index;
    else      target = int'(scrub_position) + SCRUB_AHEAD;
    plant(target, previous);
    watch_address = 20'(target);
    command_seen = 0;
    watching = 1;
    if (host) host_request(target, expected[63:0]);

    issued = 0;
    fork
      begin
        wait (command_seen);
        issued = 1;
      end
      #(20_000);
    join_any
    disable fork;
    watching = 0;
    trial = reset == "none" ? $sformatf("no reset, word %05x", target)
          : $sformatf("%s reset %0.3f ns into cycle %0d after the command left, word %05x", reset, phase,
                      cycle, target);
    if (!issued) begin
      note(check, 1'b0, $sformatf("%s, the write never left the pins", trial));
      return;
    end

    if (reset != "none") begin
      #(command_left + cycle * PERIOD + phase - $realtime);
      apply_reset(reset);
    end
    wait_ready();
    #(CHECK_NS);

    image[target] = expected;
    note(check, sram.peek(20'(target)) === expected,
         $sformatf("%s holds %018x, expected %018x", trial, sram.peek(20'(target)), expected));
    compare_all(check, trial, target);
    trials_run[check]++;
  endtask

  initial begin
    string path, check, reset;
    int file, count, cycle, index;
    real phase;
    logic [71:0] previous, expected;

    if (!$value$plusargs("trials=%s", path)) $fatal(1, "no +trials=<file>");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);

    #(100);
    reset_n = 1'b1;
    wait (pll_locked);
    wait_ready();
    #(2_000);
    if (scrub_reads == 0) $fatal(1, "the scrubber made no read");

    index = 0;
    while (!$feof(file)) begin
      string line;
      if ($fgets(line, file) == 0) break;
      if (line.len() < 2 || line[0] == "#") continue;
      count = $sscanf(line, "%s %s %d %f %h %h", check, reset, cycle, phase, previous, expected);
      if (count != 6) $fatal(1, "bad trial line '%s'", line);
      run_trial(check, reset, cycle, phase, previous, expected, index);
      index++;
    end
    $fclose(file);
    if (index == 0) $fatal(1, "no trials in %s", path);

    foreach (check_names[position]) begin
      check = check_names[position];
      if (trials_run[check] == 0) check_failed[check] = 1;
      $display("CASE %s %s (%0d trials)", check, check_failed[check] ? "FAIL" : "PASS", trials_run[check]);
    end
    $display("simulated %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
