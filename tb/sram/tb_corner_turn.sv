// Corner turn testbench against the ZBT SRAM model
`timescale 1ns/1ps
module tb_corner_turn;
  import dbf_pkg::*;
  import secded_pkg::*;
  import capture_pkg::*;

  // clocks, all unrelated except the SRAM capture phase
  logic capture_clock [2];
  logic sram_clock = 0, processing_clock = 0, control_clock = 0;
  initial begin
    capture_clock[0] = 0;
    capture_clock[1] = 0;
  end
  always #4.166 capture_clock[0] = !capture_clock[0];
  always #4.171 capture_clock[1] = !capture_clock[1];
  always #3.333 sram_clock = !sram_clock;
  always #5.0   processing_clock = !processing_clock;
  always #9.09  control_clock = !control_clock;

  logic capture_reset [2];
  logic sram_reset = 1, processing_reset = 1, control_reset = 1;
  initial begin
    capture_reset[0] = 1;
    capture_reset[1] = 1;
  end

  // device under test
  logic [CHANNELS-1:0] capture_valid = '0, capture_ready;
  capture_word_t capture_word [CHANNELS];
  `include "corner_turn_ports.svh"
  wire sram_down = sram_reset;

  initial for (int channel = 0; channel < CHANNELS; channel++) capture_word[channel] = '0;

  // each side's FIFOs, packer and link, as the top level has them
  logic [1:0] side_valid, side_ready, side_held;
  link_word_t side_word [2];

  capture_sides capture (
    .capture_clock, .capture_reset, .capture_valid, .capture_word, .capture_ready,
    .clock(sram_clock), .reset(sram_reset), .side_valid, .side_word, .side_ready, .side_held);

  corner_turn #(.STAGE_DEADLINE(40_000)) dut (.*);

  zbt_sram sram (
    .clock(sram_clock), .address(sram_address), .chip_enable_n(sram_chip_enable_n),
    .write_enable_n(sram_write_enable_n), .advance_load_n(sram_advance_load_n),
    .dq_in(sram_dq_out), .dq_out(model_dq_out), .dq_drive(model_dq_drive));

  `include "part_response.svh"

  // test data
  function automatic iq12_t sample_value(input int channel, input int index, input int pulse);
    iq12_t value;
    value.i = 12'(channel * 397 + index * 13 + pulse * 71);
    value.q = 12'((index * 29) ^ (channel * 1111) ^ (pulse * 5));
    return value;
  endfunction

  function automatic logic [31:0] replica_bin(input int bin);
    return {16'(bin * 3 + 1), 16'(16'hF000 - bin)};
  endfunction

  function automatic logic [35:0] weight_value(input int index);
    return {18'(index * 7), 18'(18'h2_0000 - index)};
  endfunction

  localparam int REPLICA      = 3;
  localparam int WEIGHT_SET   = 5;
  localparam int LOG2N        = 11;
  localparam int REPLICA_BASE = 32'h11000;
  localparam int BREAKPOINTS  = 16;
  localparam int WEIGHT_BASE  = 32'h12000;
  localparam int SINGLE_WORD  = 32'h10040;
  localparam int DOUBLE_WORD  = 32'h10080;
  // weight sets that no interval selects, placed early in the scrub walk
  localparam int SPARE_SET_1  = 32'h10600;
  localparam int SPARE_SET_2  = 32'h10700;
  // a replica and a weight set whose index entries are zero, as for an absent number
  localparam int ABSENT       = 9;
  // a replica of the longest length that its entry can hold
  localparam int LONG         = 10;
  localparam int LONG_LENGTH  = 16383;

  task automatic load_library();
    replica_entry_t replica_entry;
    weight_entry_t  weight_entry;
    replica_entry = '0;
    replica_entry.log2n = 4'(LOG2N);
    replica_entry.norm_exponent = -8'sd3;
    replica_entry.length = 14'd200;
    replica_entry.address = 20'(REPLICA_BASE);
    sram.poke(20'(SRAM_INDEX_BASE + REPLICA), secded_72_64_encode(64'(replica_entry)));
    replica_entry.length = 14'(LONG_LENGTH);
    sram.poke(20'(SRAM_INDEX_BASE + LONG), secded_72_64_encode(64'(replica_entry)));
    weight_entry = '0;
    weight_entry.spacing_log2 = 4'd9;
    weight_entry.breakpoints = 12'(BREAKPOINTS);
    weight_entry.address = 20'(WEIGHT_BASE);
    sram.poke(20'(SRAM_WEIGHT_INDEX + WEIGHT_SET), secded_72_64_encode(64'(weight_entry)));
    for (int word = 0; word < (1 << LOG2N) / 2; word++)
      sram.poke(20'(REPLICA_BASE + word),
                secded_72_64_encode({replica_bin(2 * word + 1), replica_bin(2 * word)}));
    for (int word = 0; word < CHANNELS * BREAKPOINTS; word++)
      sram.poke(20'(WEIGHT_BASE + word), secded_72_64_encode(64'(weight_value(word))));
    for (int set = 1; set <= 2; set++) begin
      weight_entry.address = 20'(set == 1 ? SPARE_SET_1 : SPARE_SET_2);
      sram.poke(20'(SRAM_WEIGHT_INDEX + set), secded_72_64_encode(64'(weight_entry)));
      for (int word = 0; word < CHANNELS * BREAKPOINTS; word++)
        sram.poke(20'(weight_entry.address + 20'(word)),
                  secded_72_64_encode(64'(weight_value(word + 1000 * set))));
    end
    sram.poke(20'(SRAM_INDEX_BASE + ABSENT), secded_72_64_encode(64'd0));
    sram.poke(20'(SRAM_WEIGHT_INDEX + ABSENT), secded_72_64_encode(64'd0));
    for (int word = 0; word < 64; word++) begin
      sram.poke(20'(SINGLE_WORD + word), secded_72_64_encode(64'h1234_5678_0000_0000 + 64'(word)));
      sram.poke(20'(DOUBLE_WORD + word), secded_72_64_encode(64'hCAFE_0000_0000_0000 + 64'(word)));
    end
  endtask

  // capture drivers
  // capture and lane checks can run on different intervals
  int window_length = 0, pulse_number = 0, check_window = 0, check_pulse = 0;
  int overflows = 0;
  bit overflow_allowed = 0;
  bit capture_go [2];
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
          for (int lane = 0; lane < 4; lane++) begin
            automatic int channel = side * 4 + lane;
            automatic iq12_t value = sample_value(channel, index, pulse_number);
            capture_word[channel] = '{first: index == 0, last: index == window_length - 1,
                                      parity: {^value.i, ^value.q}, sample: value};
            capture_valid[channel] = 1'b1;
            if (!capture_ready[channel]) begin
              overflows++;
              if (!overflow_allowed) fail($sformatf("capture FIFO %0d full", channel));
            end
          end
          @(negedge capture_clock[side]);
          for (int lane = 0; lane < 4; lane++) capture_valid[side * 4 + lane] = 1'b0;
          repeat (5 + index % 2) @(negedge capture_clock[side]);
        end
        capture_go[side] = 0;
      end
    end
  end

  // lane checkers
  int lane_samples [LANES];
  int lane_pass [LANES];
  logic [CHANNELS-1:0] live_mask = '1;
  bit lanes_hold = 0;
  initial begin
    lane_samples[0] = 0; lane_samples[1] = 0;
    lane_pass[0] = 0; lane_pass[1] = 0;
  end

  bit checker_off = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : checkers
    // ready is set between edges, and the word seen with it is the one taken next edge
    always @(negedge processing_clock) begin
      prefetch_ready[lane] = !lanes_hold && ($urandom % 4) != 0;
      if (prefetch_valid[lane] && prefetch_ready[lane]) begin
        automatic int channel = lane * 4 + lane_pass[lane];
        automatic int index = lane_samples[lane];
        automatic iq12_t want = live_mask[channel] ? sample_value(channel, index, check_pulse) : '0;
        automatic capture_word_t got = prefetch_word[lane];
        if (checker_off)
          ;
        else if (lane_pass[lane] >= 4)
          fail($sformatf("lane %0d sample beyond the fourth pass", lane));
        else if (got.sample !== want || got.first !== (index == 0)
                 || got.last !== (index == check_window - 1) || prefetch_error[lane] != 0)
          fail($sformatf("lane %0d channel %0d sample %0d: %h first %b last %b, expected %h",
                         lane, channel, index, got.sample, got.first, got.last, want));
        if (index == check_window - 1) begin
          lane_samples[lane] = 0;
          lane_pass[lane] = lane_pass[lane] + 1;
        end else begin
          lane_samples[lane] = index + 1;
        end
      end
    end
  end

  // weight store writes
  logic [35:0] weights_seen [4096];
  int weight_writes = 0;
  always @(negedge sram_clock)
    if (weight_write) begin
      weights_seen[weight_address] = weight_data;
      weight_writes++;
    end

  // replica store writes
  int replica_writes = 0;
  always @(negedge sram_clock)
    if (dut.stage_write) replica_writes++;

  // capture must never write the half that the lanes are reading
  int half_violations = 0;
  always @(negedge sram_clock)
    if (dut.capture_issued && dut.read_busy
        && dut.capture_offer_address[15] == dut.read_half && dut.writer.interval_count != dut.read_interval) begin
      half_violations++;
      fail($sformatf("capture write %h into the half being read", dut.capture_offer_address));
    end

  // every interval descriptor reaches the writer before the control side sees it taken
  int descriptors_landed = 0;
  always @(negedge sram_clock)
    if (dut.interval_landed) begin
      descriptors_landed++;
      if (dut.interval_crossing.acknowledge_at_source == dut.interval_crossing.request)
        fail("interval descriptor seen as taken before the writer took it");
    end

  // the readers' registered flags match what they stand for
  `define READER_FLAGS(lane) \
    if (dut.reader.reader[lane].closing !== (!dut.reader.reader[lane].unpack_idle \
                                             && dut.reader.reader[lane].last_sample) \
        || dut.reader.reader[lane].word_ending !== (!dut.reader.reader[lane].unpack_idle \
               && !dut.reader.reader[lane].unpack_dead \
               && (dut.reader.reader[lane].word_used || dut.reader.reader[lane].last_sample)) \
        || dut.reader.reader[lane].at_penultimate !== (dut.reader.reader[lane].pushed \
                                                       == 13'(dut.reader.antepenultimate + 13'd1))) \
      fail($sformatf("lane %0d unpacking flags differ from their counts and flags", lane)); \
    if (dut.reader.reader[lane].sample_parity \
        !== {^(24'(dut.reader.reader[lane].sample) >> 12), ^(24'(dut.reader.reader[lane].sample) & 24'hFFF)}) \
      fail($sformatf("lane %0d sample parity differs from its sample", lane));
  always @(negedge sram_clock)
    if (!sram_reset) begin
      `READER_FLAGS(0)
      `READER_FLAGS(1)
      for (int lane = 0; lane < LANES; lane++)
        if (dut.reader.live_here[lane] !== dut.reader.live[{1'(lane), dut.reader.pass[lane]}]
            || dut.reader.live_following[lane] !== dut.reader.live[{1'(lane), 2'(dut.reader.pass[lane] + 2'd1)}])
          fail($sformatf("lane %0d live flags differ from the live set at its pass", lane));
    end

  // Capture writes and lane reads together at most 70 % of any 1,500 cycles (10 us),
  // and the readers' credit never more than five words below zero
  localparam int BUS_WINDOW = 1500;
  bit bus_used [BUS_WINDOW];
  int bus_position = 0, bus_sum = 0, bus_peak = 0, credit_low = 0;
  always @(negedge sram_clock)
    if (sram_reset) begin
      bus_sum = 0;
      foreach (bus_used[k]) bus_used[k] = 1'b0;
    end else begin
      bit used;
      used = dut.capture_issued || dut.arbiter.lane_issue;
      bus_sum += int'(used) - int'(bus_used[bus_position]);
      bus_used[bus_position] = used;
      bus_position = (bus_position + 1) % BUS_WINDOW;
      if (bus_sum > bus_peak) bus_peak = bus_sum;
      if (int'(dut.reader.credit) < credit_low) credit_low = int'(dut.reader.credit);
    end

  // no port offers or takes a transfer while its side is in reset, sampled just
  // before each rising edge
  always @(negedge capture_clock[0]) begin
    #(1.5);
    if (capture_reset[0] && capture_ready[3:0] != 0) fail("capture side 0 ready in reset");
  end
  always @(negedge capture_clock[1]) begin
    #(1.5);
    if (capture_reset[1] && capture_ready[7:4] != 0) fail("capture side 1 ready in reset");
  end
  always @(negedge control_clock) begin
    #(1.5);
    if (control_reset && (interval_ready || host_ready || host_response_valid))
      fail("control port active in reset");
  end
  always @(negedge processing_clock) begin
    #(1.5);
    if (processing_reset && (stage_ready || prefetch_valid != 0 || staged_valid || read_report_valid))
      fail("processing port active in reset");
  end

  // library read-back, one word a cycle of valid
  int host_responses = 0;
  realtime host_answered;
  logic [63:0] host_word;
  logic host_corrected, host_double;
  logic [7:0] host_syndrome;
  always @(negedge control_clock)
    if (host_response_valid && host_response_ready) begin
      host_responses++;
      host_answered  = $realtime;
      host_word      = host_response_data;
      host_corrected = host_response_corrected;
      host_double    = host_response_double;
      host_syndrome  = host_response_syndrome;
    end

  // upset events
  int sram_singles = 0, sram_doubles = 0;
  always @(negedge sram_clock) begin
    if (sram_corrected) sram_singles++;
    if (sram_uncorrectable) sram_doubles++;
  end

  // reports
  interval_t staged_last;
  int staged_count = 0, report_count = 0;
  logic [FLAG_BITS-1:0] report_flags;
  always @(negedge processing_clock) begin
    if (staged_valid && staged_ready) begin
      staged_last = staged_interval;
      staged_count++;
    end
    if (read_report_valid && read_report_ready) begin
      report_flags = read_report[FLAG_BITS-1:0];
      report_count++;
    end
  end

  // sequences
  task automatic send_interval(input int pulse, input int half, input int window);
    @(negedge control_clock);
    interval = '0;
    interval.pulse_count = 32'(pulse);
    interval.half = 1'(half);
    interval.window = 13'(window);
    interval_valid = 1'b1;
    while (!interval_ready) @(negedge control_clock);
    @(negedge control_clock);
    interval_valid = 1'b0;
  endtask

  task automatic send_stage(input int pulse, input int half, input int window, input logic [7:0] live,
                            input int replica = REPLICA, input int weight_set = WEIGHT_SET,
                            input int log2n = LOG2N);
    interval_t request;
    request = '0;
    request.pulse_count = 32'(pulse);
    request.half = 1'(half);
    request.window = 13'(window);
    request.log2n = 8'(log2n);
    request.replica = 8'(replica);
    request.weight_set = 8'(weight_set);
    request.channel_live = live;
    @(negedge processing_clock);
    stage_interval = request;
    stage_valid = 1'b1;
    while (!stage_ready) @(negedge processing_clock);
    @(negedge processing_clock);
    stage_valid = 1'b0;
  endtask

  task automatic host_request(input logic write, input int address, input logic [63:0] data);
    @(negedge control_clock);
    host_write = write;
    host_address = 20'(address);
    host_data = data;
    host_valid = 1'b1;
    while (!host_ready) @(negedge control_clock);
    @(negedge control_clock);
    host_valid = 1'b0;
    host_write = 1'b1;
  endtask

  task automatic library_write(input int address, input logic [63:0] data);
    host_request(1'b1, address, data);
    repeat (4) @(negedge control_clock);
    while (host_busy) @(negedge control_clock);
  endtask

  // A read of one word that must hold stored, before and after the read. A second
  // strobe in the cycle after the first finds the port busy, which is where the
  // register bank drops it, and must give no second response.
  task automatic library_read(input string name, input int address, input logic [71:0] stored);
    int responses_before;
    realtime taken;
    logic [63:0] data;
    logic [7:0] syndrome;
    logic double, single;
    data     = secded_72_64_correct(stored).data;
    syndrome = secded_72_64_syndrome(stored);
    double   = syndrome != 0 && !secded_72_64_correct(stored).corrected;
    single   = syndrome != 0 && !double;
    responses_before = host_responses;
    host_request(1'b0, address, '0);
    taken = $realtime;
    host_write = 1'b0;
    host_address = 20'(address + 1);
    host_valid = 1'b1;
    #(1.5);
    if (host_ready) fail($sformatf("%s: host port ready while the read crosses", name));
    @(negedge control_clock);
    host_valid = 1'b0;
    host_write = 1'b1;
    for (int waited = 0; host_responses == responses_before && waited < 200; waited++) #(50);
    #(2_000);
    if (host_responses != responses_before + 1)
      fail($sformatf("%s: %0d responses, expected one", name, host_responses - responses_before));
    else begin
      if (host_word !== data) fail($sformatf("%s: read %h, expected %h", name, host_word, data));
      if (host_corrected !== single || host_double !== double || host_syndrome !== syndrome)
        fail($sformatf("%s: corrected %b uncorrectable %b syndrome %h, expected %b %b %h", name,
                       host_corrected, host_double, host_syndrome, single, double, syndrome));
    end
    if (sram.peek(20'(address)) !== stored) fail($sformatf("%s: the SRAM word is %h", name, sram.peek(20'(address))));
    $display("%s: %h, corrected %b, uncorrectable %b, syndrome %h, answered %0.0f ns after the take",
             name, host_word, host_corrected, host_double, host_syndrome, host_answered - taken + 9.09);
  endtask

  // Host reads run in their own process, one step at a time as the main sequence
  // asks, because Verilator splits the main process wrongly when it grows by this
  // much. Step 1 reads a clean word, the same word right behind a write to it, and
  // words with a data bit, a check bit and a double error placed above the
  // scrubber, so that only the read sees them, then a word below the library, which
  // gets no answer. Step 2 reads a word just after an SRAM reset.
  int host_step = 0, host_step_done = 0;

  initial forever begin
    int singles_before, doubles_before, responses_before;
    wait (host_step > host_step_done);
    if (host_step == 1) begin
      library_read("host read", REPLICA_BASE + 9, secded_72_64_encode({replica_bin(19), replica_bin(18)}));
      host_request(1'b1, 32'h20030, 64'hFEDC_BA98_7654_3210);
      library_read("host read after write", 32'h20030, secded_72_64_encode(64'hFEDC_BA98_7654_3210));

      if (dut.arbiter.scrub_address >= 20'hF0000) fail("the scrubber has passed the planted words");
      for (int word = 0; word < 3; word++)
        sram.poke(20'hF0000 + 20'(word), secded_72_64_encode(64'h5A5A_0000_0000_0000 + 64'(word)));
      sram.flip(20'hF0000, 72'h1 << 45);
      sram.flip(20'hF0001, 72'h1 << 70);
      sram.flip(20'hF0002, (72'h1 << 12) | (72'h1 << 13));
      singles_before = sram_singles;
      doubles_before = sram_doubles;
      library_read("host read single", 32'hF0000, sram.peek(20'hF0000));
      library_read("host read check bit", 32'hF0001, sram.peek(20'hF0001));
      library_read("host read double", 32'hF0002, sram.peek(20'hF0002));
      if (sram_singles != singles_before + 2 || sram_doubles != doubles_before + 1)
        fail($sformatf("host reads counted %0d corrected and %0d uncorrectable", sram_singles - singles_before,
                       sram_doubles - doubles_before));

      responses_before = host_responses;
      host_request(1'b0, 32'h0FFFF, '0);
      #(2_000);
      if (host_responses != responses_before) fail("a host read below the library was answered");
    end else begin
      library_read("host read after an SRAM reset", REPLICA_BASE + 7,
                   secded_72_64_encode({replica_bin(15), replica_bin(14)}));
    end
    host_step_done = host_step;
  end

  // Resets, each alone and in mid-traffic, in a process of their own like the host
  // reads.
  bit reset_step = 0, reset_step_done = 0;

  initial begin
    wait (reset_step);
    overflow_allowed = 1;

    // Capture side 0 in mid-window and a sample in the first word clock after its
    // reset. The read must not wait for the cut channels, which read as zeros with the
    // count flag, and the next window follows as soon as the FIFOs take samples.
    start_capture(7, 500);
    reset_in_window(0);
    read_back(7, 500, 8'hFF, 1, 8'h0F);
    send_interval(8, 0, 200);
    pulse_number = 8;
    window_length = 200;
    capture_go[0] = 1;
    capture_go[1] = 1;
    #(200 * 70);
    read_back(8, 200, 8'hFF, 0);
    $display("reset: capture side 0 alone, next interval bit-exact");

    // Capture side 1 after its descriptor and before its window. Its frames wait for
    // the next descriptor, so E-H of this interval are cut although their last frames
    // were whole.
    send_interval(21, 1, 300);
    @(negedge capture_clock[1]) capture_reset[1] = 1;
    #(300);
    @(negedge capture_clock[1]) capture_reset[1] = 0;
    first_access(1);
    pulse_number = 21;
    window_length = 300;
    capture_go[0] = 1;
    capture_go[1] = 1;
    #(300 * 70);
    read_back(21, 300, 8'hFF, 1, 8'hF0);
    run_interval(22, 200, 8'hFF);
    $display("reset: capture side 1 between descriptor and window, next interval bit-exact");

    // Capture side 1 in the next window while the lanes hold the read of this one.
    // The read has all its words and must go on whole.
    start_capture(23, 1000);
    #(1000 * 70);
    lanes_hold = 1;
    fork read_back(23, 1000, 8'hFF, 0); join_none
    #(20_000);
    start_capture(24, 500);
    reset_in_window(1);
    if (!dut.read_busy) fail("the read was not held through the side reset");
    lanes_hold = 0;
    wait fork;
    read_back(24, 500, 8'hFF, 1, 8'hF0);
    $display("reset: capture side 1 during a held read, the read whole");

    // SRAM domain in mid-window, the next descriptor sent while it is in reset
    start_capture(9, 500);
    #(10_000);
    @(negedge sram_clock) sram_reset = 1;
    #(300);
    if (host_ready) fail("host port ready while the SRAM domain is in reset");
    wait (!capture_go[0] && !capture_go[1]);
    fork
      send_interval(10, 0, 200);
      begin
        #(200);
        @(negedge sram_clock) sram_reset = 0;
        fork
          first_access(0);
          first_access(1);
        join
      end
    join
    host_step = 2;
    wait (host_step_done == 2);
    pulse_number = 10;
    window_length = 200;
    capture_go[0] = 1;
    capture_go[1] = 1;
    #(200 * 70);
    read_back(10, 200, 8'hFF, 0);
    $display("reset: SRAM domain alone, next interval bit-exact");

    // processing domain in mid-read-back
    start_capture(11, 1000);
    #(1000 * 70);
    checker_off = 1;
    send_stage(11, 1, 1000, 8'hFF);
    #(5_000);
    @(negedge processing_clock) processing_reset = 1;
    #(300);
    @(negedge processing_clock) processing_reset = 0;
    wait (!dut.read_busy);
    while (prefetch_valid != 0) #(1_000);
    checker_off = 0;
    run_interval(12, 200, 8'hFF);
    $display("reset: processing domain alone, next interval bit-exact");

    // control domain with a host write in flight
    @(negedge control_clock);
    host_address = 20'h20010;
    host_data = 64'h1;
    host_valid = 1'b1;
    while (!host_ready) @(negedge control_clock);
    @(negedge control_clock);
    host_valid = 1'b0;
    control_reset = 1;
    #(300);
    @(negedge control_clock) control_reset = 0;
    library_write(32'h20010, 64'h55AA_55AA_0000_0002);
    repeat (10) @(posedge sram_clock);
    if (sram.peek(20'h20010) !== secded_72_64_encode(64'h55AA_55AA_0000_0002))
      fail("host write after a control reset did not land");
    run_interval(13, 64, 8'hFF);
    $display("reset: control domain alone, host write and next interval");
    overflow_allowed = 0;
    reset_step_done = 1;
  end

  // The weights wait for the hold and the replica does not. The hold outlasts the
  // deadline, which covers the replica alone, so the report must come unflagged.
  // This step runs in its own process for the same reason as the host reads.
  bit weight_step = 0, weight_step_done = 0;

  initial begin
    int weights_before, replicas_before, staged_held;
    wait (weight_step);
    weights_before = weight_writes;
    replicas_before = replica_writes;
    staged_held = staged_count;
    weight_hold = 1'b1;
    start_capture(14, 1000);
    #(1000 * 70);
    fork read_back(14, 1000, 8'hFF, 0); join_none
    // polled, because a disable fork would also end the read-back
    for (int waited = 0; replica_writes < replicas_before + (1 << LOG2N) && waited < 100; waited++)
      #(1_000);
    if (replica_writes < replicas_before + (1 << LOG2N))
      fail("the replica was not staged while the weights were held");
    #(300_000);
    if (weight_writes != weights_before)
      fail($sformatf("%0d weight writes while the weights were held", weight_writes - weights_before));
    if (staged_count != staged_held) fail("staged report before the weights were written");
    weight_hold = 1'b0;
    wait fork;
    if (weight_writes != weights_before + CHANNELS * BREAKPOINTS)
      fail($sformatf("%0d weight writes after the hold, expected %0d", weight_writes - weights_before,
                     CHANNELS * BREAKPOINTS));
    $display("weight hold: replica staged at once, %0d weights written after the hold",
             weight_writes - weights_before);
    weight_step_done = 1;
  end

  int staged_before, reports_before;

  // A sample offered in the first word clock after a reset ends must be refused,
  // because the FIFO's write side is released only after its read side. The side's
  // FIFOs must then take samples within a microsecond.
  task automatic first_access(input int side);
    @(negedge capture_clock[side]);
    for (int lane = 0; lane < 4; lane++) begin
      capture_word[side * 4 + lane] = '{first: 1'b0, last: 1'b0, parity: 2'b00, sample: '0};
      capture_valid[side * 4 + lane] = 1'b1;
    end
    #(1.5);
    if (capture_ready[side * 4 +: 4] != 0) fail($sformatf("side %0d took a sample as its reset ended", side));
    @(negedge capture_clock[side]);
    for (int lane = 0; lane < 4; lane++) capture_valid[side * 4 + lane] = 1'b0;
    for (int waited = 0; capture_ready[side * 4 +: 4] != 4'hF && waited < 100; waited++) #(10);
    if (capture_ready[side * 4 +: 4] != 4'hF) fail($sformatf("side %0d FIFOs not released", side));
  endtask

  // a side reset 10 us into the window, held to its end
  task automatic reset_in_window(input int side);
    #(10_000);
    @(negedge capture_clock[side]) capture_reset[side] = 1;
    wait (!capture_go[0] && !capture_go[1]);
    @(negedge capture_clock[side]);
    capture_reset[side] = 0;
    first_access(side);
  endtask

  // The descriptor comes before the samples, or late_ns after the first of them,
  // as the control unit sends it.
  task automatic start_capture(input int pulse, input int window, input int late_ns = -1);
    wait (!capture_go[0] && !capture_go[1]);
    pulse_number = pulse;
    window_length = window;
    if (late_ns < 0) send_interval(pulse, pulse % 2, window);
    capture_go[0] = 1;
    capture_go[1] = 1;
    if (late_ns >= 0) begin
      #(late_ns);
      send_interval(pulse, pulse % 2, window);
    end
  endtask

  // Flags that staging must add: a header fault for an absent entry or a replica of
  // another log2 N, and the wrap flag where W + L - 1 > N, with N = 2^log2 N for
  // every log2 N byte.
  function automatic logic [FLAG_BITS-1:0] staging_flags(input int replica, input int weight_set,
                                                         input int window, input int log2n);
    longint length;
    logic [FLAG_BITS-1:0] flags;
    length = replica == ABSENT ? 0 : replica == LONG ? LONG_LENGTH : 200;
    flags = '0;
    flags[FLAG_HEADER_INVALID] = replica == ABSENT || weight_set == ABSENT || log2n != LOG2N;
    flags[FLAG_WRAP] = longint'(window) + length - 1 > (longint'(1) << log2n);
    return flags;
  endfunction

  // Channels in cut lost their frame to a side reset and must read as zeros, with
  // their side's lost flag.
  task automatic read_back(input int pulse, input int window, input logic [7:0] live,
                           input bit expect_flags, input logic [7:0] cut = '0, input int replica = REPLICA,
                           input int weight_set = WEIGHT_SET, input int log2n = LOG2N);
    bit absent;
    logic [FLAG_BITS-1:0] flags_expected;
    absent = replica == ABSENT || weight_set == ABSENT;
    flags_expected = staging_flags(replica, weight_set, window, log2n);
    staged_before = staged_count;
    reports_before = report_count;
    check_pulse = pulse;
    check_window = window;
    live_mask = live & ~cut;
    lane_samples[0] = 0; lane_samples[1] = 0;
    lane_pass[0] = 0; lane_pass[1] = 0;
    send_stage(pulse, pulse % 2, window, live, replica, weight_set, log2n);
    fork
      begin
        wait (lane_pass[0] == 4 && lane_pass[1] == 4 && report_count > reports_before
              && staged_count > staged_before);
      end
      begin
        #(window * 200 + 200_000);
        fail($sformatf("interval %0d did not finish: passes %0d %0d", pulse,
                       lane_pass[0], lane_pass[1]));
      end
    join_any
    disable fork;
    if (staged_count != staged_before + 1) fail("no staged report");
    else if (staged_last.flags != flags_expected)
      fail($sformatf("replica %0d, weight set %0d, W = %0d and log2 N = %0d staged with flags %h, expected %h",
                     replica, weight_set, window, log2n, staged_last.flags, flags_expected));
    else if (!absent && (staged_last.replica_length != 14'(replica == LONG ? LONG_LENGTH : 200)
                         || staged_last.replica_address != 20'(REPLICA_BASE)
                         || staged_last.norm_exponent != -8'sd3))
      fail($sformatf("staged report %p", staged_last));
    if (!expect_flags && report_flags != 0) fail($sformatf("read report flags %h", report_flags));
    if (expect_flags && report_flags != ((FLAG_BITS'(1) << FLAG_COUNT)
                                         | (FLAG_BITS'(cut[3:0] != 0) << FLAG_LEFT_LOST)
                                         | (FLAG_BITS'(cut[7:4] != 0) << FLAG_RIGHT_LOST)))
      fail($sformatf("read report flags %h, expected the count flag and the cut sides' lost flags",
                     report_flags));
    $display("interval %0d: window %0d, live %b, lanes read back", pulse, window, live);
  endtask

  task automatic run_interval(input int pulse, input int window, input logic [7:0] live,
                              input int late_ns = -1);
    start_capture(pulse, window, late_ns);
    #(window * 30);
    read_back(pulse, window, live, 0);
  endtask

  task automatic check_stores();
    // the weight store keeps 512 breakpoints a channel
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 0; index < BREAKPOINTS; index++)
        if (weights_seen[channel * 512 + index] !== weight_value(channel * BREAKPOINTS + index))
          fail($sformatf("weight %0d of channel %0d is %h", index, channel,
                         weights_seen[channel * 512 + index]));
    if (weight_writes != CHANNELS * BREAKPOINTS)
      fail($sformatf("%0d weight writes, expected %0d", weight_writes, CHANNELS * BREAKPOINTS));
    for (int bin = 0; bin < (1 << LOG2N); bin++) begin
      @(negedge processing_clock);
      replica_read = 1'b1;
      replica_address = 13'(bin);
      @(negedge processing_clock);
      replica_read = 1'b0;
      @(negedge processing_clock);
      if (replica_data !== replica_bin(bin) || replica_error)
        fail($sformatf("replica bin %0d is %h", bin, replica_data));
    end
  endtask

  // One bit of a link word of side 0, flipped in the packer's queue (place 0) or in the
  // middle link slice (place 1) as soon as that register holds a word. Polled by the
  // edge, like the other waits on the design's registers.
  task automatic flip_link_bit(input int place, input int bit_index);
    bit flipped;
    flipped = 0;
    for (int waited = 0; !flipped && waited < 100_000; waited++) begin
      @(negedge sram_clock);
      if (place == 0 && capture.sides[0].packer.out_valid) begin
        capture.sides[0].packer.outgoing[bit_index] = !capture.sides[0].packer.outgoing[bit_index];
        flipped = 1;
      end else if (place == 1 && capture.sides[0].link.slices[1].slice.out_valid) begin
        capture.sides[0].link.slices[1].slice.out_data[bit_index]
          = !capture.sides[0].link.slices[1].slice.out_data[bit_index];
        flipped = 1;
      end
    end
    if (!flipped) fail($sformatf("no link word to flip at place %0d", place));
  endtask

  // A data bit flipped on the link reaches the SRAM as a single error, which the read
  // corrects and counts. A lane or count bit drops the word and flags its interval.
  task automatic link_upsets();
    int singles_before;
    singles_before = sram_singles;
    start_capture(15, 600);
    #(600 * 20);
    flip_link_bit(0, 5);
    #(3_000);
    flip_link_bit(1, 40);
    read_back(15, 600, 8'hFF, 0);
    if (sram_singles != singles_before + 2)
      fail($sformatf("%0d corrected errors counted for two data bits flipped on the link",
                     sram_singles - singles_before));

    checker_off = 1;
    for (int step = 0; step < 4; step++) begin
      start_capture(16 + step, 600);
      #(600 * 20);
      // lane bit 0, then count bit 1, each in the queue and in the middle slice
      flip_link_bit(step % 2, step < 2 ? 64 : 67);
      read_back(16 + step, 600, 8'hFF, 1);
    end
    checker_off = 0;
    run_interval(20, 200, 8'hFF);
    $display("link upsets: data bits corrected and counted, lane and count bits flagged, next interval bit-exact");
  endtask

  initial begin
    load_library();
    // upsets in place before the scrubber starts
    sram.flip(20'(SINGLE_WORD), 72'h1 << 17);
    sram.flip(20'(DOUBLE_WORD), (72'h1 << 3) | (72'h1 << 40));
    sram.flip(20'(SPARE_SET_1 + 2), 72'h1 << 33);
    sram.flip(20'(SPARE_SET_2 + 2), (72'h1 << 5) | (72'h1 << 6));

    #100;
    capture_reset[0] = 0;
    capture_reset[1] = 0;
    sram_reset = 0;
    processing_reset = 0;
    control_reset = 0;
    fork
      first_access(0);
      first_access(1);
    join

    run_interval(0, 100, 8'hFF);
    check_stores();
    $display("staging: %0d weight writes, replica store read back", weight_writes);
    run_interval(1, 37, 8'b1011_1111, 2600);
    run_interval(2, 8, 8'hFF, 3000);

    // half swap: lanes hold interval 3 in half 1 while 4 and 5 arrive
    lanes_hold = 1;
    start_capture(3, 1000);
    #(1000 * 70);
    fork read_back(3, 1000, 8'hFF, 0); join_none
    #(20_000);
    start_capture(4, 1000);
    #(1000 * 70);
    overflow_allowed = 1;
    start_capture(5, 1000);
    // Polled in steps, because an event wait here makes Verilator split this
    // process wrongly.
    for (int waited = 0; !(dut.writer.sides[0].look_valid && dut.writer.sides[0].blocked) && waited < 100_000;
         waited++)
      #(10);
    // Hold the lanes until the waiting interval has lost a sample. This polls, because
    // a disable fork here would also end the read-back forked above.
    for (int waited = 0; overflows == 0 && waited < 100; waited++) #(1_000);
    if (overflows == 0) fail("no capture FIFO overflowed while the lanes held half 1");
    if (half_violations != 0) fail("capture wrote the half that the lanes read");
    if (!dut.read_busy) fail("half swap not reached: the lanes finished before the release");
    lanes_hold = 0;
    wait fork;
    wait (!capture_go[0] && !capture_go[1]);
    overflow_allowed = 0;
    $display("half swap: %0d capture words dropped while the lanes held half 1", overflows);
    read_back(4, 1000, 8'hFF, 0);
    // interval 5 lost words while it waited, so its data go unchecked and it is flagged
    checker_off = 1;
    read_back(5, 1000, 8'hFF, 1);
    checker_off = 0;

    // a frame without a descriptor, as after a false start of header, must be
    // dropped and must not delay the next interval
    wait (!capture_go[0] && !capture_go[1]);
    pulse_number = 100;
    window_length = 300;
    capture_go[0] = 1;
    capture_go[1] = 1;
    wait (!capture_go[0] && !capture_go[1]);
    #(40_000);
    if (dut.writer.sides[0].pending != 0 || dut.writer.sides[1].pending != 0
        || dut.writer.sides[0].writing != 0 || dut.writer.sides[1].writing != 0)
      fail("the frame without a descriptor was not dropped");
    run_interval(6, 64, 8'hFF);
    $display("false start: frame without a descriptor dropped, next interval bit-exact");

    // scrubber, including the weight sets that nothing stages
    wait (dut.arbiter.scrub_address > 20'(SPARE_SET_2 + 8));
    #1_000;
    if (sram.peek(20'(SINGLE_WORD)) !== secded_72_64_encode(64'h1234_5678_0000_0000))
      fail("single error was not written back");
    if (sram.peek(20'(SPARE_SET_1 + 2)) !== secded_72_64_encode(64'(weight_value(2 + 1000))))
      fail("single error in an unused weight set was not written back");
    if (sram.peek(20'(SPARE_SET_2 + 2)) !== (secded_72_64_encode(64'(weight_value(2 + 2000)))
                                             ^ ((72'h1 << 5) | (72'h1 << 6))))
      fail("double error in an unused weight set was changed");
    if (sram_singles != 2) fail($sformatf("%0d single errors counted, expected 2", sram_singles));
    if (sram_doubles != 2) fail($sformatf("%0d double errors counted, expected 2", sram_doubles));
    $display("scrub: %0d corrected, %0d uncorrectable", sram_singles, sram_doubles);

    // host write
    library_write(32'h20000, 64'h0123_4567_89AB_CDEF);
    repeat (10) @(posedge sram_clock);
    if (sram.peek(20'h20000) !== secded_72_64_encode(64'h0123_4567_89AB_CDEF))
      fail($sformatf("host write landed as %h", sram.peek(20'h20000)));

    host_step = 1;
    wait (host_step_done == 1);

    reset_step = 1;
    wait (reset_step_done);

    weight_step = 1;
    wait (weight_step_done);

    link_upsets();

    // An absent weight set and an absent replica each make a header fault, and the
    // interval's samples still come back. These come last, because the absent
    // replica stages words that are no replica.
    for (int step = 0; step < 2; step++) begin
      start_capture(21 + step, 64);
      #(64 * 30);
      read_back(.pulse(21 + step), .window(64), .live(8'hFF), .expect_flags(0),
                .replica(step == 0 ? REPLICA : ABSENT), .weight_set(step == 0 ? ABSENT : WEIGHT_SET));
    end
    $display("index faults: absent weight set and absent replica staged");

    // Wrap flags of header faults work N out from the whole log2 N byte: 16 and 27
    // against the short replica, and 14 and 15 against the longest one.
    begin
      int log2n_byte [4] = '{16, 27, 14, 15};
      int windows [4]    = '{64, 2000, 2000, 2000};
      int replicas [4]   = '{REPLICA, REPLICA, LONG, LONG};
      for (int step = 0; step < 4; step++) begin
        start_capture(25 + step, windows[step]);
        #(windows[step] * 30);
        read_back(.pulse(25 + step), .window(windows[step]), .live(8'hFF), .expect_flags(0),
                  .replica(replicas[step]), .log2n(log2n_byte[step]));
      end
    end
    $display("log2 N faults: wrap and header fault staged for log2 N bytes of 16, 27, 14 and 15");

    $display("%0d interval descriptors taken by the writer before the control side saw them taken",
             descriptors_landed);
    if (descriptors_landed == 0) fail("no interval descriptor reached the writer");
    $display("bus peak %0d of %0d cycles, lowest credit %0d", bus_peak, BUS_WINDOW, credit_low);
    if (bus_peak > BUS_WINDOW * 7 / 10) fail($sformatf("capture and lanes took %0d of %0d cycles", bus_peak, BUS_WINDOW));
    if (credit_low < -80) fail($sformatf("the read credit fell to %0d", credit_low));
    if (errors == 0) $display("PASS tb_corner_turn");
    else             $display("FAIL tb_corner_turn: %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL tb_corner_turn: time-out");
    $finish;
  end

endmodule
