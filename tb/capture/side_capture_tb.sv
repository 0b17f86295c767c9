`timescale 1ps / 1ps
// Testbench of one capture side: four serial lanes at 480 Mb/s from the lane model
module side_capture_tb;
  import dbf_pkg::*;

  localparam int LANES           = 4;
  localparam int BIT_PS          = 2083;
  localparam int START_PS        = 200 * BIT_PS;
  localparam int MAX_SYMBOLS     = 8000;
  localparam int MAX_FRAMES      = 16;
  localparam int MAX_SAMPLES     = 512;
  localparam int MAX_RECEIVED    = 24;
  localparam int CENTRE_LIMIT_PS = 150;

  // The case gives each lane a fixed skew. The phase also drifts by one
  // picosecond every drift_bits bits, upward on even lanes and downward on odd
  // ones, unless the case holds it still. A case can add a random jitter of up
  // to jitter_ps either way to every data edge, which makes a tap on the edge
  // sample both bits.
  int drift_bits = 400;
  int jitter_ps = 0;

  // With the training pattern running from the reset, every lane must lock
  // within search_words word clocks of its release, when the case gives a limit.
  int search_words = 0;

  string plant;
  string case_path;

  // device under test
  logic                 forwarded_clock;
  logic [3:0]           lane_serial;
  logic                 reset;
  logic                 word_clock;
  logic                 activity_toggle;
  capture_word_t [3:0]  samples;
  logic [3:0]           sample_valid;
  header_t [3:0]        headers;
  logic [3:0]           header_valid;
  logic [3:0]           header_crc_ok;
  logic [3:0]           soh_toggle;
  logic [3:0]           trained;
  logic [3:0][15:0]     code_violations;
  logic [3:0][15:0]     framing_errors;
  logic [3:0][6:0]      delay_tap;

  side_capture dut (.*);

  // expected results
  logic [9:0]  symbols [LANES][MAX_SYMBOLS];
  logic [9:0]  file_symbols [MAX_SYMBOLS];
  int          symbol_count [LANES];
  int          must_train_by [LANES];
  int          skew_ps [LANES];
  int          frame_count [LANES];
  int          frame_interval [LANES][MAX_FRAMES];
  logic [79:0] frame_header [LANES][MAX_FRAMES];
  logic        frame_crc_ok [LANES][MAX_FRAMES];
  logic        frame_required [LANES][MAX_FRAMES];
  int          frame_samples [LANES][MAX_FRAMES];
  int          frame_offset [LANES][MAX_FRAMES];
  logic [11:0] expected_i [LANES][MAX_SAMPLES];
  logic [11:0] expected_q [LANES][MAX_SAMPLES];
  logic        expected_poisoned [LANES][MAX_SAMPLES];
  int          expected_violations [LANES];
  int          expected_framing [LANES];
  int          expected_broken [LANES];
  int          expected_retrains [LANES];
  int          reset_symbol;
  int          reset_symbols;
  int          reset_stop;
  logic        clock_stopped = 1'b0;

  // K27.7 at either disparity, bit a in bit 0
  localparam logic [9:0] SOH_NEGATIVE = 10'h05B;
  localparam logic [9:0] SOH_POSITIVE = 10'h3A4;

  // The span of 6.4 ns comes from the two positions of a symbol end in a
  // word and from the sampling phase. A header takes one word clock
  // (8,332 ps) longer than its toggle, for the decoder's lookup cycle.
  localparam longint SOH_LATENCY_MIN_PS    = 38_000;
  localparam longint SOH_LATENCY_MAX_PS    = 45_000;
  localparam longint HEADER_LATENCY_MIN_PS = SOH_LATENCY_MIN_PS + 4 * BIT_PS;
  localparam longint HEADER_LATENCY_MAX_PS = SOH_LATENCY_MAX_PS + 4 * BIT_PS;

  longint header_latency_min = HEADER_LATENCY_MIN_PS;
  longint header_latency_max = HEADER_LATENCY_MAX_PS;

  int misses;
  int checks;

  task automatic miss(input string text);
    if (misses < 40)
      $display("MISS %s", text);
    misses++;
  endtask

  task automatic read_expected(input string path);
    int fd;
    int status;
    string word;
    int lane;
    int interval;
    int crc_ok;
    int required;
    int count;
    int sample_lane;
    int sample_total [LANES];
    logic [79:0] header_value;
    logic [11:0] i_value;
    logic [11:0] q_value;
    int poisoned;
    int skew;
    string rest;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      miss($sformatf("cannot open %s", path));
      return;
    end
    for (int index = 0; index < LANES; index++) begin
      frame_count[index] = 0;
      sample_total[index] = 0;
      symbol_count[index] = 0;
      expected_violations[index] = -1;
    end
    reset_symbol = -1;
    sample_lane = 0;
    forever begin
      status = $fscanf(fd, "%s", word);
      if (status != 1) begin
        miss("expected file ends without its end line");
        break;
      end
      if (word == "end")
        break;
      else if (word == "//")
        status = $fgets(rest, fd);
      else if (word == "lane") begin
        status = $fscanf(fd, "%d %d %d %d", lane, count, interval, skew);
        symbol_count[lane] = count;
        must_train_by[lane] = interval;
        skew_ps[lane] = skew;
      end else if (word == "frame") begin
        status = $fscanf(fd, "%d %d %h %d %d %d", lane, interval, header_value, crc_ok, required, count);
        if (frame_count[lane] == MAX_FRAMES || sample_total[lane] + count > MAX_SAMPLES) begin
          miss($sformatf("%s holds more frames or samples than the testbench", path));
          break;
        end
        frame_interval[lane][frame_count[lane]] = interval;
        frame_header[lane][frame_count[lane]] = header_value;
        frame_crc_ok[lane][frame_count[lane]] = crc_ok[0];
        frame_required[lane][frame_count[lane]] = required[0];
        frame_samples[lane][frame_count[lane]] = count;
        frame_offset[lane][frame_count[lane]] = sample_total[lane];
        frame_count[lane]++;
        sample_lane = lane;
      end else if (word == "sample") begin
        status = $fscanf(fd, "%h %h %d", i_value, q_value, poisoned);
        expected_i[sample_lane][sample_total[sample_lane]] = i_value;
        expected_q[sample_lane][sample_total[sample_lane]] = q_value;
        expected_poisoned[sample_lane][sample_total[sample_lane]] = poisoned[0];
        sample_total[sample_lane]++;
      end else if (word == "reset")
        status = $fscanf(fd, "%d %d %d", reset_symbol, reset_symbols, reset_stop);
      else if (word == "edges")
        status = $fscanf(fd, "%d %d", drift_bits, jitter_ps);
      else if (word == "search")
        status = $fscanf(fd, "%d", search_words);
      else if (word == "counts") begin
        status = $fscanf(fd, "%d %d %d %d %d", lane, count, interval, required, poisoned);
        expected_violations[lane] = count;
        expected_framing[lane] = interval;
        expected_broken[lane] = required;
        expected_retrains[lane] = poisoned;
      end else begin
        miss($sformatf("unknown line '%s' in %s", word, path));
        break;
      end
    end
    $fclose(fd);
  endtask

  // planted faults in the expectations
  task automatic plant_expectations();
    if (plant == "header")
      frame_header[0][1][0] = !frame_header[0][1][0];
    else if (plant == "sample")
      expected_i[1][frame_offset[1][3] + 5][0] = !expected_i[1][frame_offset[1][3] + 5][0];
    else if (plant == "crc")
      frame_crc_ok[2][2] = 1'b1;
    else if (plant == "violation")
      expected_violations[3] = 0;
    else if (plant == "framing")
      expected_framing[0] = 0;
    else if (plant == "retrain")
      expected_retrains[0] = 0;
    else if (plant == "poison")
      expected_poisoned[3][frame_offset[3][2] + 10] = 1'b0;
    else if (plant == "search")
      search_words = 100;
    else if (plant == "latency") begin
      header_latency_min -= 4 * BIT_PS;
      header_latency_max -= 4 * BIT_PS;
    end
  endtask

  // forwarded clock, edge aligned with the data at the transmitter, held low while stopped
  initial begin
    forwarded_clock = 1'b0;
    for (longint edge_index = 1; ; edge_index++) begin
      #(edge_index * BIT_PS - $time);
      forwarded_clock = clock_stopped ? 1'b0 : !forwarded_clock;
    end
  end

  // serial lanes, least significant bit of each symbol first
  function automatic longint bit_time(input int lane, input longint bit_index);
    longint drift;
    drift = drift_bits > 0 ? bit_index / drift_bits : 0;
    if (lane % 2 == 1)
      drift = -drift;
    if (plant == "centre" && lane == 2 && bit_index >= 60000)
      drift = drift + 600;
    return START_PS + bit_index * BIT_PS + skew_ps[lane] + drift;
  endfunction

  // a fixed pseudo-random jitter a bit, so every run sees the same edges
  function automatic longint jitter(input int lane, input longint bit_index);
    longint mixed;
    if (jitter_ps == 0)
      return 0;
    mixed = (bit_index * 64'd2654435761 + lane * 64'd40503) % 64'd1000003;
    return mixed % (2 * jitter_ps + 1) - jitter_ps;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : transmitters
    initial begin
      lane_serial[lane] = 1'b0;
      wait (symbol_count[lane] > 0);
      for (longint bit_index = 0; bit_index < 10 * symbol_count[lane]; bit_index++) begin
        #(bit_time(lane, bit_index) + jitter(lane, bit_index) - $time);
        lane_serial[lane] = symbols[lane][bit_index / 10][bit_index % 10];
        if (plant == "training" && lane == 0)
          lane_serial[lane] = 1'b0;
      end
    end
  end

  // received frames, one record a header
  int          received_count [LANES];
  logic [79:0] received_header [LANES][MAX_RECEIVED];
  logic        received_crc_ok [LANES][MAX_RECEIVED];
  int          received_samples [LANES][MAX_RECEIVED];
  capture_word_t received_word [LANES][MAX_RECEIVED][128];
  int          stray_samples [LANES];
  time         trained_time [LANES];
  int          trained_cycle [LANES];
  int          released_cycle = 0;
  int          soh_toggles [LANES];
  int          retrains [LANES];
  logic [3:0]  trained_previous = 4'b0000;
  logic [3:0]  soh_previous = 4'b0000;
  int          activity_toggles = 0;
  int          word_cycles = 0;
  logic        activity_previous = 1'b0;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      received_count[lane] = 0;
      stray_samples[lane] = 0;
      trained_time[lane] = 0;
      soh_toggles[lane] = 0;
      retrains[lane] = 0;
    end

  // no unknown control output once the power-up reset has ended
  logic started = 1'b0;
  int   unknown_cycles = 0;

  always @(posedge word_clock)
    if (started && $isunknown({sample_valid, header_valid, header_crc_ok, soh_toggle, trained, activity_toggle,
                               code_violations, framing_errors, delay_tap}))
      unknown_cycles++;

  // activity toggle and start-of-header toggles
  always @(posedge word_clock) begin
    word_cycles++;
    if (activity_toggle !== activity_previous)
      activity_toggles++;
    activity_previous = activity_toggle;
    for (int lane = 0; lane < LANES; lane++)
      if (soh_toggle[lane] !== soh_previous[lane])
        soh_toggles[lane]++;
    soh_previous = soh_toggle;
    // a lane that loses training outside a reset has started its search again
    for (int lane = 0; lane < LANES; lane++)
      if (!reset && trained_previous[lane] && !trained[lane])
        retrains[lane]++;
    trained_previous = trained;
  end

  always @(posedge word_clock)
    for (int lane = 0; lane < LANES; lane++) begin
      if (trained[lane] && trained_time[lane] == 0) begin
        trained_time[lane] = $time;
        trained_cycle[lane] = word_cycles;
      end
      if (header_valid[lane] && received_count[lane] == MAX_RECEIVED)
        miss($sformatf("lane %0d: more headers than the testbench holds", lane));
      else if (header_valid[lane]) begin
        received_header[lane][received_count[lane]] = headers[lane];
        received_crc_ok[lane][received_count[lane]] = header_crc_ok[lane];
        received_samples[lane][received_count[lane]] = 0;
        received_count[lane]++;
      end
      if (sample_valid[lane]) begin
        if (received_count[lane] == 0 || received_samples[lane][received_count[lane] - 1] >= 128)
          stray_samples[lane]++;
        else begin
          received_word[lane][received_count[lane] - 1][received_samples[lane][received_count[lane] - 1]] = samples[lane];
          received_samples[lane][received_count[lane] - 1]++;
        end
      end
    end

  // Latency from the line. A start-of-header toggle is timed from the end of
  // the last bit of its K27.7 behind the lane's delay, and a header from the
  // end of its last byte, twelve symbols later.
  longint soh_latency_low [LANES];
  longint soh_latency_high [LANES];
  longint header_latency_low [LANES];
  longint header_latency_high [LANES];

  function automatic longint symbol_end(input int lane, input int symbol);
    return bit_time(lane, 10 * longint'(symbol) + 10) + 25 * longint'(delay_tap[lane]);
  endfunction

  function automatic int last_soh(input int lane, input longint now, input int offset);
    int found;
    found = -1;
    for (int index = 0; index + offset < symbol_count[lane]; index++)
      if ((symbols[lane][index] == SOH_NEGATIVE || symbols[lane][index] == SOH_POSITIVE) &&
          symbol_end(lane, index + offset) <= now)
        found = index;
    return found;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : latency
    initial begin
      soh_latency_low[lane] = 64'h7FFF_FFFF_FFFF;
      soh_latency_high[lane] = 0;
      header_latency_low[lane] = 64'h7FFF_FFFF_FFFF;
      header_latency_high[lane] = 0;
    end

    always @(soh_toggle[lane])
      if (started) begin
        int found;
        longint delay;
        found = last_soh(lane, $time, 0);
        if (found >= 0) begin
          delay = $time - symbol_end(lane, found);
          if (delay < soh_latency_low[lane]) soh_latency_low[lane] = delay;
          if (delay > soh_latency_high[lane]) soh_latency_high[lane] = delay;
        end
      end

    always @(posedge header_valid[lane])
      if (started) begin
        int found;
        longint delay;
        found = last_soh(lane, $time, HEADER_BYTES);
        if (found >= 0) begin
          delay = $time - symbol_end(lane, found + HEADER_BYTES);
          if (delay < header_latency_low[lane]) header_latency_low[lane] = delay;
          if (delay > header_latency_high[lane]) header_latency_high[lane] = delay;
        end
      end
  end

  // The lane registers its tap compares every cycle and reads them only while
  // it observes, which always follows settling cycles at the same tap. Every
  // observing cycle checks them against the tap.
  int stale_compares = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : compares
    always @(posedge word_clock) begin
      logic [6:0] tap;
      logic [4:0] expected;
      tap = dut.lanes[lane].capture.tap;
      expected = {tap > dut.lanes[lane].capture.SWEEP_LAST, tap == dut.lanes[lane].capture.TAP_LAST,
                  int'(tap) <= dut.lanes[lane].capture.TAP_LAST - dut.lanes[lane].capture.COARSE_TAPS,
                  int'(tap) >= dut.lanes[lane].capture.HALF_BIT_TAPS,
                  int'(tap) >= dut.lanes[lane].capture.HALF_BIT_TAPS - 1};
      if (dut.lanes[lane].capture.train_state == dut.lanes[lane].capture.TRAIN_OBSERVE &&
          {dut.lanes[lane].capture.tap_past_sweep, dut.lanes[lane].capture.tap_at_last,
           dut.lanes[lane].capture.coarse_fits, dut.lanes[lane].capture.tap_from_centre,
           dut.lanes[lane].capture.tap_from_below_centre} != expected)
        stale_compares++;
    end
  end

  // checks
  task automatic check_counts(input string when, input int lane, input int violations, input int framing);
    checks++;
    if (code_violations[lane] != 16'(violations) || framing_errors[lane] != 16'(framing))
      miss($sformatf("lane %0d %s: %0d code violations and %0d framing errors, expected %0d and %0d",
                     lane, when, code_violations[lane], framing_errors[lane], violations, framing));
  endtask

  task automatic check_frames(input int lane);
    for (int frame = 0; frame < frame_count[lane]; frame++) begin
      int found;
      found = -1;
      for (int index = 0; index < received_count[lane]; index++)
        if (received_header[lane][index][79:48] == frame_header[lane][frame][79:48])
          found = index;
      checks++;
      if (found < 0) begin
        if (frame_required[lane][frame])
          miss($sformatf("lane %0d interval %0d: frame not received", lane, frame_interval[lane][frame]));
        continue;
      end
      if (received_header[lane][found] != frame_header[lane][frame])
        miss($sformatf("lane %0d interval %0d: header %h, expected %h", lane, frame_interval[lane][frame],
                       received_header[lane][found], frame_header[lane][frame]));
      if (received_crc_ok[lane][found] != frame_crc_ok[lane][frame])
        miss($sformatf("lane %0d interval %0d: header CRC ok %0d, expected %0d", lane, frame_interval[lane][frame],
                       received_crc_ok[lane][found], frame_crc_ok[lane][frame]));
      if (frame_required[lane][frame] && received_samples[lane][found] != frame_samples[lane][frame])
        miss($sformatf("lane %0d interval %0d: %0d samples, expected %0d", lane, frame_interval[lane][frame],
                       received_samples[lane][found], frame_samples[lane][frame]));
      for (int index = 0; index < received_samples[lane][found] && index < frame_samples[lane][frame]; index++) begin
        capture_word_t got;
        int offset;
        logic [1:0] parity;
        got = received_word[lane][found][index];
        offset = frame_offset[lane][frame] + index;
        parity = {^expected_i[lane][offset], ^expected_q[lane][offset]} ^ {2{expected_poisoned[lane][offset]}};
        checks++;
        if (got.sample.i != expected_i[lane][offset] || got.sample.q != expected_q[lane][offset] ||
            got.parity != parity || got.first != (index == 0) ||
            got.last != (index == frame_samples[lane][frame] - 1))
          miss($sformatf("lane %0d interval %0d sample %0d: i %h q %h parity %b first %0d last %0d, expected %h %h %b %0d %0d",
                         lane, frame_interval[lane][frame], index, got.sample.i, got.sample.q, got.parity,
                         got.first, got.last, expected_i[lane][offset], expected_q[lane][offset], parity,
                         index == 0, index == frame_samples[lane][frame] - 1));
      end
    end
    checks++;
    for (int index = 0; index < received_count[lane]; index++) begin
      int known;
      known = 0;
      for (int frame = 0; frame < frame_count[lane]; frame++)
        if (received_header[lane][index][79:48] == frame_header[lane][frame][79:48])
          known = 1;
      if (!known)
        miss($sformatf("lane %0d: unexpected header %h", lane, received_header[lane][index]));
    end
    if (stray_samples[lane] != 0)
      miss($sformatf("lane %0d: %0d samples outside a frame", lane, stray_samples[lane]));
  endtask

  // Distance of the sampling point from the middle of the bit, in ps, from
  // the lane's delay now and the tap the lane settled on.
  function automatic int centre_error(input int lane, input longint bit_index);
    longint offset;
    offset = (bit_time(lane, bit_index) - START_PS - bit_index * BIT_PS + 25 * delay_tap[lane]) % BIT_PS;
    if (offset < 0)
      offset += BIT_PS;
    return int'(offset > BIT_PS / 2 ? offset - BIT_PS / 2 : BIT_PS / 2 - offset);
  endfunction

  initial begin
    longint end_time;
    misses = 0;
    checks = 0;
    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    if (!$value$plusargs("cases=%s", case_path))
      case_path = "tests/cases/capture/traffic";
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < MAX_SYMBOLS; index++)
        file_symbols[index] = 'x;
      $readmemh($sformatf("%s/lane%0d.hex", case_path, lane), file_symbols);
      for (int index = 0; index < MAX_SYMBOLS; index++)
        symbols[lane][index] = file_symbols[index];
    end
    read_expected({case_path, "/expected.txt"});
    plant_expectations();
    for (int lane = 0; lane < LANES; lane++)
      if (symbol_count[lane] == 0 || $isunknown(symbols[lane][symbol_count[lane] - 1]))
        miss($sformatf("lane %0d has no symbols", lane));
    if (expected_violations[LANES - 1] < 0)
      miss("expected file has no counts line");

    // power-up reset, released on the word clock
    reset = 1'b1;
    repeat (64) @(posedge word_clock);
    reset <= 1'b0;
    @(posedge word_clock);
    started = 1'b1;
    released_cycle = word_cycles;
    if (plant == "unknown")
      force dut.lanes[1].capture.header_valid = 1'bx;

    // error counts just before the mid-traffic reset, then the reset itself
    if (reset_symbol >= 0) begin
      #(bit_time(0, 10 * longint'(reset_symbol)) - $time);
      @(posedge word_clock);
      for (int lane = 0; lane < LANES; lane++)
        check_counts("before the reset", lane, expected_violations[lane], expected_framing[lane]);
      if (reset_stop != 0) begin
        clock_stopped = 1'b1;
        #(longint'(reset_symbols) * 10 * BIT_PS);
        clock_stopped = 1'b0;
        repeat (8) @(posedge word_clock);
      end
      reset <= 1'b1;
      #(longint'(reset_symbols) * 10 * BIT_PS);
      @(posedge word_clock);
      reset <= 1'b0;
    end

    end_time = bit_time(0, 10 * longint'(symbol_count[0]));
    #(end_time - $time);

    for (int lane = 0; lane < LANES; lane++) begin
      checks++;
      if (!trained[lane])
        miss($sformatf("lane %0d not trained at the end", lane));
      else begin
        checks++;
        if (centre_error(lane, 10 * longint'(symbol_count[lane])) > CENTRE_LIMIT_PS)
          miss($sformatf("lane %0d samples %0d ps from the bit centre at tap %0d", lane,
                         centre_error(lane, 10 * longint'(symbol_count[lane])), delay_tap[lane]));
      end
      if (search_words > 0) begin
        checks++;
        if (!trained[lane] || trained_cycle[lane] - released_cycle > search_words)
          miss($sformatf("lane %0d locked %0d word clocks after the reset, the limit is %0d", lane,
                         trained_cycle[lane] - released_cycle, search_words));
      end
      if (reset_symbol >= 0)
        check_counts("at the end", lane, 0, 0);
      else
        check_counts("at the end", lane, expected_violations[lane], expected_framing[lane]);
      check_frames(lane);
      checks++;
      if (soh_toggles[lane] != received_count[lane] + expected_broken[lane])
        miss($sformatf("lane %0d: %0d start-of-header toggles for %0d headers and %0d broken ones", lane,
                       soh_toggles[lane], received_count[lane], expected_broken[lane]));
      checks++;
      if (soh_latency_low[lane] > soh_latency_high[lane] || header_latency_low[lane] > header_latency_high[lane])
        miss($sformatf("lane %0d: no start of header or header was timed", lane));
      else if (soh_latency_low[lane] < SOH_LATENCY_MIN_PS || soh_latency_high[lane] > SOH_LATENCY_MAX_PS ||
               header_latency_low[lane] < header_latency_min || header_latency_high[lane] > header_latency_max)
        miss($sformatf("lane %0d: start of header %0d to %0d ps and header %0d to %0d ps after the line, limits %0d to %0d and %0d to %0d ps",
                       lane, soh_latency_low[lane], soh_latency_high[lane], header_latency_low[lane],
                       header_latency_high[lane], SOH_LATENCY_MIN_PS, SOH_LATENCY_MAX_PS, header_latency_min,
                       header_latency_max));
      $display("lane %0d: start of header %0d to %0d ps, header %0d to %0d ps after the line", lane,
               soh_latency_low[lane], soh_latency_high[lane], header_latency_low[lane], header_latency_high[lane]);
      $display("lane %0d: trained at %0t, %0d word clocks after the reset, tap %0d, %0d ps from centre, %0d frames",
               lane, trained_time[lane], trained_cycle[lane] - released_cycle, delay_tap[lane],
               centre_error(lane, 10 * longint'(symbol_count[lane])), received_count[lane]);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      checks++;
      if (retrains[lane] != expected_retrains[lane])
        miss($sformatf("lane %0d lost its training %0d times, expected %0d", lane, retrains[lane],
                       expected_retrains[lane]));
    end
    checks++;
    if (stale_compares != 0)
      miss($sformatf("registered tap compares disagree with the tap in %0d observing cycles", stale_compares));
    checks++;
    if (unknown_cycles != 0)
      miss($sformatf("unknown control outputs in %0d word clocks", unknown_cycles));

    // the activity toggle changes every 16 word clocks, reset or not
    checks++;
    if (activity_toggles < word_cycles / 16 - 2 || activity_toggles > word_cycles / 16 + 2)
      miss($sformatf("%0d activity toggles in %0d word clocks", activity_toggles, word_cycles));

    if (plant != "")
      $display("side_capture plant %s: %0d checks, %0d misses", plant, checks, misses);
    else
      $display("side_capture: %0d checks, %0d misses", checks, misses);
    if (misses == 0)
      $display("PASS side_capture");
    else
      $display("FAIL side_capture");
    $finish;
  end

  // planted faults on the toggles, held over two intervals
  initial
    if ($test$plusargs("plant=activity") || $test$plusargs("plant=soh")) begin
      #(longint'(30_000) * BIT_PS);
      if ($test$plusargs("plant=activity"))
        force dut.activity_toggle = 1'b0;
      else
        force dut.soh_toggle = 4'b0000;
      #(longint'(20_000) * BIT_PS);
      release dut.activity_toggle;
      release dut.soh_toggle;
    end

  // time-out
  initial begin
    #(longint'(MAX_SYMBOLS) * 10 * BIT_PS + 1000 * BIT_PS + START_PS);
    $display("FAIL side_capture: time-out");
    $finish;
  end

endmodule
