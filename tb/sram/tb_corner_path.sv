// Capture sides, links, writer and read-back against a behavioural word memory
`timescale 1ns/1ps
module tb_corner_path;
  import dbf_pkg::*;
  import secded_pkg::*;
  import capture_pkg::*;

  logic capture_clock [2];
  logic capture_reset [2];
  logic clock = 0, reset = 1, lane_clock = 0, lane_reset = 1, halves_restart = 1;
  initial begin
    capture_clock[0] = 0; capture_clock[1] = 0;
    capture_reset[0] = 1; capture_reset[1] = 1;
  end
  always #4.166 capture_clock[0] = !capture_clock[0];
  always #4.171 capture_clock[1] = !capture_clock[1];
  always #3.333 clock = !clock;
  always #5.0   lane_clock = !lane_clock;

  // capture sides and their links
  logic [CHANNELS-1:0] capture_valid = '0, capture_ready;
  capture_word_t capture_word [CHANNELS];
  logic [1:0] side_valid, side_ready, side_held;
  link_word_t side_word [2];

  initial for (int channel = 0; channel < CHANNELS; channel++) capture_word[channel] = '0;

  capture_sides capture (
    .capture_clock, .capture_reset, .capture_valid, .capture_word, .capture_ready,
    .clock(clock), .reset(reset), .side_valid, .side_word, .side_ready, .side_held);

  // writer
  logic interval_arriving = 0, interval_valid = 0, interval_half = 0;
  logic [1:0] interval_number = '0;
  logic [12:0] interval_window = '0;
  logic read_busy, read_half;
  logic [1:0] read_interval;
  logic write_request, write_grant;
  logic [19:0] write_address;
  logic [71:0] write_word;
  logic [CHANNELS-1:0] channel_open, channel_done, channel_parity, channel_overflow, channel_cut;
  logic [CHANNELS-1:0] previous_parity, previous_overflow;
  logic [1:0] channel_interval [CHANNELS];
  logic [1:0] previous_interval [CHANNELS];

  // reader
  logic start = 0, start_half = 0;
  logic [1:0] start_interval = '0;
  logic [12:0] start_window = '0;
  logic [CHANNELS-1:0] start_live = '1;
  logic lane_start = 0;
  logic [12:0] lane_start_window = '0;
  logic double_error;
  logic [1:0] frames_cut;
  logic [1:0] read_offer [LANES];
  logic [LANES-1:0] read_take, read_issue;
  logic capture_issued;
  logic [19:0] read_address [LANES];
  logic [LANES-1:0] response_valid;
  logic response_double;
  logic [63:0] response_data;
  logic [LANES-1:0] prefetch_valid, prefetch_ready = '0;
  capture_word_t prefetch_word [LANES];
  logic [1:0] prefetch_error [LANES];

  corner_write writer (.*, .read_start(start), .read_start_half(start_half),
                       .read_start_interval(start_interval));
  corner_read reader (.*, .busy(read_busy));

  // memory, one access a cycle, capture first, then lane 0, then lane 1, reads
  // return five cycles later
  logic [63:0] memory [logic [19:0]];
  logic [LANES-1:0] return_valid [5];
  logic [63:0] return_data [5];

  assign write_grant = write_request;
  assign read_take[0] = !write_request;
  assign read_take[1] = !write_request && !read_offer[0][0];
  for (genvar lane = 0; lane < LANES; lane++) begin : issues
    assign read_issue[lane] = read_take[lane] && read_offer[lane][0];
  end
  assign capture_issued = write_grant;

  always @(posedge clock) begin
    automatic logic [19:0] address = read_issue[1] ? read_address[1] : read_address[0];
    if (write_grant) begin
      memory[write_address] = write_word[63:0];
      if (write_word !== secded_72_64_encode(write_word[63:0]))
        fail($sformatf("capture word %h at %h has wrong check bits", write_word, write_address));
    end
    return_valid[0] <= read_issue;
    return_data[0] <= memory.exists(address) ? memory[address] : 64'hBAD0_BAD0_BAD0_BAD0;
    for (int stage = 1; stage < 5; stage++) begin
      return_valid[stage] <= return_valid[stage-1];
      return_data[stage]  <= return_data[stage-1];
    end
  end
  assign response_valid  = return_valid[4];
  assign response_data   = return_data[4];
  assign response_double = 1'b0;
  initial for (int stage = 0; stage < 5; stage++) return_valid[stage] = '0;

  int errors = 0;
  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // The place of a frame that its descriptor binds after its last word is flagged
  // two cycles after the descriptor. No frame of that channel may open in the same
  // cycle, or the flag would land on the new frame instead of the bound one.
  int place_checks = 0, place_flags = 0;

  for (genvar side = 0; side < 2; side++) begin : place_timing
    always @(posedge clock)
      for (int lane = 0; lane < 4; lane++) begin
        if (writer.sides[side].place_due[lane]) place_checks++;
        if (writer.sides[side].place_wrong[lane]) begin
          place_flags++;
          if (writer.sides[side].go[lane]
              && (writer.sides[side].opens_now || writer.sides[side].opens_provisional))
            fail($sformatf("channel %0d opened a frame as its last frame's place was flagged", side * 4 + lane));
        end
      end
  end

  // A side never decides a considered word in the cycle of a descriptor, which it is
  // told of a cycle ahead
  int descriptor_waits = 0;

  for (genvar side = 0; side < 2; side++) begin : descriptor_timing
    always @(posedge clock) begin
      if (writer.sides[side].considered && interval_valid) descriptor_waits++;
      if (writer.sides[side].clear && (!writer.sides[side].considered || interval_valid))
        fail($sformatf("side %0d clear to decide in a descriptor's cycle or without a considered word", side));
    end
  end

  function automatic iq12_t sample_value(input int channel, input int index, input int pulse);
    iq12_t value;
    value.i = 12'(channel * 397 + index * 13 + pulse * 71);
    value.q = 12'((index * 29) ^ (channel * 1111) ^ (pulse * 5));
    return value;
  endfunction

  // capture drivers
  int window_length = 0, pulse_number = 0;
  logic [CHANNELS-1:0] driven = '1;
  int upset_sample = -1;
  bit checking = 1;
  bit capture_go [2];
  realtime last_written [CHANNELS];
  initial begin
    capture_go[0] = 0;
    capture_go[1] = 0;
  end

  for (genvar side = 0; side < 2; side++) begin : drivers
    initial begin
      forever begin
        wait (capture_go[side]);
        for (int index = 0; index < window_length; index++) begin
          @(negedge capture_clock[side]);
          // one write pointer bit of channel C's capture FIFO
          if (side == 0 && index == upset_sample)
            capture.sides[0].packer.fifos[2].fifo.write_binary[4] = !capture.sides[0].packer.fifos[2].fifo.write_binary[4];
          for (int lane = 0; lane < 4; lane++) begin
            automatic int channel = side * 4 + lane;
            automatic iq12_t value = sample_value(channel, index, pulse_number);
            capture_word[channel] = '{first: index == 0, last: index == window_length - 1,
                                      parity: {^value.i, ^value.q}, sample: value};
            capture_valid[channel] = driven[channel];
            if (driven[channel] && !capture_ready[channel]) fail($sformatf("capture FIFO %0d full", channel));
          end
          @(posedge capture_clock[side]);
          for (int lane = 0; lane < 4; lane++) last_written[side * 4 + lane] = $realtime;
          @(negedge capture_clock[side]);
          for (int lane = 0; lane < 4; lane++) capture_valid[side * 4 + lane] = 1'b0;
          repeat (5 + index % 2) @(negedge capture_clock[side]);
        end
        capture_go[side] = 0;
      end
    end
  end

  // SRAM clock edges from the FIFO write of a frame's last sample to the one that
  // raises the request of the word it completes, when it completes one (W a multiple
  // of 8). The request is seen here one edge after it rises.
  int path_longest = 0, path_shortest = 1000;
  always @(posedge clock)
    if (write_request && window_length % 8 == 0
        && write_address[11:0] == 12'(window_length / 8 * 3 - 1)) begin
      automatic int channel = int'(write_address[14:12]);
      automatic int cycles = int'($floor(($realtime - last_written[channel]) / 6.666));
      if (last_written[channel] > 0.0 && cycles < 100) begin
        if (cycles > path_longest) path_longest = cycles;
        if (cycles < path_shortest) path_shortest = cycles;
        last_written[channel] = 0.0;
      end
    end

  // every capture word lands in the half of its interval
  int wrong_half = 0;
  int expected_half = 0;
  bit half_checked = 1;
  always @(posedge clock)
    if (write_grant && half_checked && int'(write_address[15]) != expected_half) begin
      wrong_half++;
      if (wrong_half < 4) fail($sformatf("capture word at %h outside half %0d", write_address, expected_half));
    end

  // lane checkers
  int lane_samples [LANES];
  int lane_pass [LANES];
  logic [CHANNELS-1:0] live_mask = '1;
  initial begin
    lane_samples[0] = 0; lane_samples[1] = 0;
    lane_pass[0] = 0; lane_pass[1] = 0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : checkers
    // ready is set between edges, and the word seen with it is the one taken next edge
    always @(negedge lane_clock) begin
      prefetch_ready[lane] = ($urandom % 4) != 0;
      if (prefetch_valid[lane] && prefetch_ready[lane]) begin
        automatic int channel = lane * 4 + lane_pass[lane];
        automatic int index = lane_samples[lane];
        automatic iq12_t want = live_mask[channel] ? sample_value(channel, index, pulse_number) : '0;
        automatic capture_word_t got = prefetch_word[lane];
        if (lane_pass[lane] >= 4)
          fail($sformatf("lane %0d sample beyond the fourth pass", lane));
        else if (checking && (got.sample !== want || got.first !== (index == 0)
                 || got.last !== (index == window_length - 1) || prefetch_error[lane] != 0))
          fail($sformatf("lane %0d channel %0d sample %0d: %h first %b last %b, expected %h",
                         lane, channel, index, got.sample, got.first, got.last, want));
        if (index == window_length - 1) begin
          lane_samples[lane] = 0;
          lane_pass[lane] = lane_pass[lane] + 1;
        end else begin
          lane_samples[lane] = index + 1;
        end
      end
    end
  end

  // the writer is told of a descriptor a cycle before it comes, as its crossing does
  task automatic send_descriptor(input int pulse, input int half, input int window);
    @(negedge clock);
    interval_arriving = 1;
    @(negedge clock);
    interval_arriving = 0;
    interval_valid = 1;
    interval_number = 2'(pulse);
    interval_half = 1'(half);
    interval_window = 13'(window);
    @(negedge clock);
    interval_valid = 0;
  endtask

  // One interval. The descriptor comes descriptor_ns after the first samples, or
  // before them when negative, and names the half given, or the alternate one. A
  // described window other than the captured one must set every channel's count flag.
  task automatic run_interval(input int pulse, input int window, input logic [7:0] live,
                              input int stage_delay, input int described = -1,
                              input int descriptor_ns = -1, input int half = -1);
    int named_half;
    named_half = half < 0 ? pulse % 2 : half;
    pulse_number = pulse;
    window_length = window;
    live_mask = live;
    expected_half = named_half;
    lane_samples[0] = 0; lane_samples[1] = 0;
    lane_pass[0] = 0; lane_pass[1] = 0;
    if (descriptor_ns < 0) send_descriptor(pulse, named_half, described < 0 ? window : described);
    capture_go[0] = 1;
    capture_go[1] = 1;
    if (descriptor_ns >= 0) begin
      #(descriptor_ns);
      send_descriptor(pulse, named_half, described < 0 ? window : described);
    end
    #(stage_delay);
    @(negedge lane_clock);
    lane_start = 1;
    lane_start_window = 13'(window);
    @(negedge lane_clock);
    lane_start = 0;
    @(negedge clock);
    start = 1;
    start_interval = 2'(pulse);
    start_half = 1'(named_half);
    start_window = 13'(window);
    start_live = live;
    @(negedge clock);
    start = 0;
    fork
      wait (lane_pass[0] == 4 && lane_pass[1] == 4 && !read_busy);
      begin
        #(window * 400 + 100_000);
        fail($sformatf("interval %0d stuck: passes %0d %0d", pulse, lane_pass[0], lane_pass[1]));
      end
    join_any
    disable fork;
    wait (!capture_go[0] && !capture_go[1]);
    $display("interval %0d: window %0d live %b, %0d words stored", pulse, window, live, memory.size());
  endtask

  // A frame with no descriptor at all, as after a false start of header. Its words may
  // go to the next half, which no read uses, and are dropped once the wait runs out.
  task automatic run_unbound_frame(input int pulse, input int window);
    pulse_number = pulse;
    window_length = window;
    half_checked = 0;
    capture_go[0] = 1;
    capture_go[1] = 1;
    wait (!capture_go[0] && !capture_go[1]);
    #(40_000);
    if (writer.sides[0].pending != 0 || writer.sides[1].pending != 0 || writer.sides[0].writing != 0
        || writer.sides[1].writing != 0 || writer.sides[0].look_valid || writer.sides[1].look_valid)
      fail("a frame without a descriptor was not dropped");
    half_checked = 1;
  endtask

  // a control reset alone, as the writer sees it
  task automatic restart_halves();
    @(negedge clock) halves_restart = 1;
    repeat (3) @(negedge clock);
    halves_restart = 0;
  endtask

  initial begin
    #50;
    capture_reset[0] = 0; capture_reset[1] = 0;
    reset = 0; lane_reset = 0;
    repeat (4) @(negedge clock);
    halves_restart = 0;
    repeat (30) @(negedge clock);
    // descriptors before the frames, read starts after the window, then during it
    run_interval(0, 96, 8'hFF, 96 * 70);
    run_interval(1, 37, 8'b1011_1111, 0);
    run_interval(2, 8, 8'hFF, 2000);
    run_interval(3, 1, 8'hFF, 0);
    run_interval(4, 3000, 8'hFF, 0);
    run_interval(5, WINDOW_MAX, 8'hFF, 0);
    run_interval(6, 50, 8'hFF, 0, 51);
    if (channel_overflow != '1) fail($sformatf("a 50-sample frame of a 51-sample window flagged %b", channel_overflow));
    run_interval(7, 51, 8'hFF, 0);
    run_interval(8, 17, 8'hFF, 0);

    // descriptors after the first samples, as the control unit sends them, one after
    // a whole frame, and one that names a window the frame missed
    run_interval(9, 400, 8'hFF, 0, -1, 2600);
    run_interval(10, 16, 8'hFF, 0, -1, 5000);
    run_interval(11, 9, 8'hFF, 0, 10, 5000);
    if (channel_overflow != '1) fail($sformatf("a late 9-sample frame of a 10-sample window flagged %b", channel_overflow));
    run_interval(12, 64, 8'hFF, 0, -1, 2600);
    $display("path: %0d to %0d SRAM cycles from a last sample's FIFO write to its word's request",
             path_shortest, path_longest);
    if (path_shortest != 19)
      fail($sformatf("shortest path of %0d cycles, the specification gives 19", path_shortest));
    if (|channel_overflow || |channel_parity) fail("a late descriptor flagged its interval");

    // a frame that no descriptor binds is dropped and does not delay the next one
    run_unbound_frame(50, 300);
    run_interval(13, 200, 8'hFF, 0, -1, 2600);
    if (|channel_overflow || |channel_parity) fail("the interval after an unbound frame was flagged");

    // A descriptor that names the other half than the one the frame started in leaves
    // the frame's first words behind, so every channel is flagged.
    checking = 0;
    half_checked = 0;
    run_interval(14, 300, 8'hFF, 0, -1, 2600, 1);
    if (channel_overflow != '1) fail($sformatf("a frame in the wrong half flagged %b", channel_overflow));
    checking = 1;
    half_checked = 1;
    run_interval(15, 300, 8'hFF, 0, -1, 2600, 0);
    if (|channel_overflow) fail("the interval after the wrong half was flagged");

    // After a control reset with the latest interval on half 0 the next half is not
    // known, so the frame waits for its descriptor, and a frame that none follows is
    // dropped. With the latest on half 1 the control unit takes half 0 next.
    restart_halves();
    driven = 8'b0000_0001;
    run_unbound_frame(51, 40);
    driven = '1;
    run_interval(16, 300, 8'hFF, 0, -1, 2600, 1);
    if (|channel_overflow) fail("the frame that waited for its descriptor was flagged");
    restart_halves();
    run_interval(17, 300, 8'hFF, 0, -1, 2600, 0);
    if (|channel_overflow) fail("the frame after a control reset was flagged");

    // a capture FIFO pointer upset in mid-window spoils and flags that interval alone
    checking = 0;
    upset_sample = 900;
    run_interval(18, 1500, 8'hFF, 0, -1, 2600, 1);
    upset_sample = -1;
    checking = 1;
    if (channel_overflow != 8'b0000_0100)
      fail($sformatf("the pointer upset flagged channels %b, expected C alone", channel_overflow));
    run_interval(19, 1500, 8'hFF, 0, -1, 2600, 0);
    run_interval(20, 300, 8'hFF, 0, -1, 2600, 1);
    if (|channel_parity || |previous_parity) fail("capture parity flagged");
    if (|channel_overflow || |previous_overflow) fail("capture overflow flagged");

    // A channel that misses a frame, as after a code error in its header, opens its
    // next frame on that frame's own descriptor and not on the one it missed. C
    // misses one frame and F two in a row.
    driven = 8'b1111_1011;
    run_interval(21, 300, 8'b1111_1011, 0, -1, 2600, 0);
    driven = '1;
    run_interval(22, 300, 8'hFF, 0, -1, 2600, 1);
    run_interval(23, 300, 8'hFF, 0, -1, 2600, 0);
    if (|channel_overflow || |previous_overflow) fail("the frames after a missed frame were flagged");
    driven = 8'b1101_1111;
    run_interval(24, 300, 8'b1101_1111, 0, -1, 2600, 1);
    run_interval(25, 300, 8'b1101_1111, 0, -1, 2600, 0);
    driven = '1;
    run_interval(26, 300, 8'hFF, 0, -1, 2600, 1);
    run_interval(27, 64, 8'hFF, 0);
    if (|channel_overflow || |previous_overflow) fail("the frames after two missed frames were flagged");
    $display("place checks: %0d after a descriptor, %0d flagged", place_checks, place_flags);
    if (place_checks == 0 || place_flags == 0) fail("no frame had its place checked and flagged after its descriptor");
    $display("descriptor waits: %0d considered words met a descriptor", descriptor_waits);
    if (descriptor_waits == 0) fail("no considered word met a descriptor");
    if (errors == 0) $display("PASS tb_corner_path");
    else             $display("FAIL tb_corner_path: %0d errors", errors);
    $finish;
  end

  initial begin
    #80_000_000;
    $display("FAIL tb_corner_path: time-out");
    $finish;
  end

endmodule
