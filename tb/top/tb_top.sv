// Top-level testbench: dbf_top at its pins against the bit-exact model
`timescale 1ps/1ps
module tb_top;

  parameter real SRAM_TRACE_PS = 1_000.0;
  localparam real REF_HALF_PS = 10_000.0;
  localparam real LANE_HALF_PS = 1.0e12 / 240.0e6 / 2.0;
  localparam real OUT_BIT_PS = 2_500.0;
  localparam real SPI_HALF_PS = 125_000.0;
  localparam int MAX_LINES = 64;
  localparam logic [15:0] RESET_FLAGS = 16'h0090;   // count (bit 7) and not staged (bit 4)

  string case_dir;
  real tolerance_ns = 100.0;
  real end_ns = 2.0e6;
  real sram_peak_limit = 0.0;

  // case results
  int checks [string];
  int failures [string];

  function automatic void note(string name, bit ok, string message);
    if (!checks.exists(name)) begin
      checks[name] = 0;
      failures[name] = 0;
    end
    checks[name]++;
    if (!ok) begin
      failures[name]++;
      $display("MISS %s: %s (at %0.3f us)", name, message, $realtime / 1.0e6);
    end
  endfunction

  // board oscillator to both reference pins, 50 MHz by assumption
  //
  // clk_ref alone can be stopped from the SPI script, while clk_ref_control keeps
  // running. It stops and starts in the low phase, so PLL 0 never sees a short pulse.
  localparam longint REF_PERIOD_PS = 20_000;
  localparam longint REF_FIRST_RISE_PS = 10_000;
  logic oscillator = 1'b0;
  logic reference_on = 1'b1;
  logic reset_n = 1'b0;
  wire  clk_ref = oscillator & reference_on;
  wire  clk_ref_control = oscillator;
  always #(REF_HALF_PS) oscillator = ~oscillator;
  initial #(1_000_000) reset_n = 1'b1;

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
    .clk_ref, .clk_ref_control, .reset_n,
    .left_clk, .left_lane, .right_clk, .right_lane,
    .out_lane,
    .sram_dq, .sram_a, .sram_clk, .sram_ce_n, .sram_we_n, .sram_adv_ld_n,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso
  );

  // forwarded clocks
  //
  // Each side runs its own transmit clock, a few tens of ppm off the reference
  // with a slow sinusoidal phase wander. The pin is this clock gated, so a stop
  // leaves the transmitter and its symbol count running.
  logic [1:0] transmit_clock = '0;
  logic [1:0] clock_gate = 2'b11;
  real ppm [2];
  real drift_ps [2];
  real drift_period_ps [2];

  assign left_clk = transmit_clock[0] & clock_gate[0];
  assign right_clk = transmit_clock[1] & clock_gate[1];

  // lane streams
  logic [23:0] stream [8][$];
  longint symbol_count [8];
  real start_time [MAX_LINES];
  real side_start [2][MAX_LINES];
  int lane_skew_ps [8];
  bit streams_ready = 1'b0;
  bit lanes_on = 1'b1;

  task automatic read_stream(int lane);
    int file;
    logic [23:0] value;
    string path;
    path = $sformatf("%s/lane%0d.hex", case_dir, lane);
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "tb_top: cannot open %s", path);
    while ($fscanf(file, "%h", value) == 1)
      stream[lane].push_back(value);
    $fclose(file);
    if (stream[lane].size() < 2) $fatal(1, "tb_top: %s is empty", path);
  endtask

  // One process a side toggles the clock and then sets each of its lanes after
  // that lane's skew, waking only for bits that change.
  for (genvar side = 0; side < 2; side++) begin : forwarded
    initial begin
      real half, nominal, target, edge_time, elapsed;
      longint count, bit_count, index;
      int order [4];
      logic [23:0] entry;
      logic value;
      // a case without lane traffic leaves both forwarded clocks still
      wait (streams_ready && lanes_on);
      half = LANE_HALF_PS / (1.0 + ppm[side] * 1.0e-6);
      for (int k = 0; k < 4; k++) order[k] = 4 * side + k;
      order.sort() with (lane_skew_ps[item]);
      count = 0;
      bit_count = 0;
      #(2_000_000 + 333 * side);
      nominal = $realtime;
      forever begin
        count++;
        target = nominal + count * half
                 + drift_ps[side] * $sin(6.283185307 * (nominal + count * half) / drift_period_ps[side]);
        #(target - $realtime);
        transmit_clock[side] = ~transmit_clock[side];
        edge_time = $realtime;
        elapsed = 0.0;
        foreach (order[k]) begin
          automatic int lane = order[k];
          index = bit_count / 10;
          // past the end, the last two idle symbols repeat with their disparity
          if (index >= stream[lane].size())
            index = stream[lane].size() - 2 + (index - stream[lane].size()) % 2;
          entry = stream[lane][index];
          if (bit_count % 10 == 0) begin
            symbol_count[lane] = bit_count / 10;
            if (entry[21:10] != 0 && edge_time + lane_skew_ps[lane] < start_time[entry[21:10] - 1])
              start_time[entry[21:10] - 1] = edge_time + lane_skew_ps[lane];
            if (entry[21:10] != 0 && edge_time + lane_skew_ps[lane] < side_start[side][entry[21:10] - 1])
              side_start[side][entry[21:10] - 1] = edge_time + lane_skew_ps[lane];
          end
          value = entry[bit_count % 10];
          if (value != (side == 0 ? left_lane[lane % 4] : right_lane[lane % 4])) begin
            if (lane_skew_ps[lane] > elapsed) begin
              #(lane_skew_ps[lane] - elapsed);
              elapsed = lane_skew_ps[lane];
            end
            if (side == 0)
              left_lane[lane % 4] = value;
            else
              right_lane[lane % 4] = value;
          end
        end
        bit_count++;
      end
    end
  end

  // SRAM behind board traces
  wire [19:0] board_address;
  wire        board_clock, board_chip_enable_n, board_write_enable_n, board_advance_load_n;
  wire [71:0] board_dq_in;
  logic [71:0] sram_dq_out;
  logic        sram_dq_drive;
  wire [71:0] board_dq_out;
  wire        board_dq_drive;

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

  // SRAM bus occupancy, interval halves and library region apart
  localparam int WINDOW_CYCLES = 1500;     // 10 us at 150 MHz
  bit   window_data [WINDOW_CYCLES];
  bit   window_any [WINDOW_CYCLES];
  int   window_position = 0, window_data_sum = 0, window_any_sum = 0;
  int   peak_data = 0, peak_any = 0;
  longint slot_cycles [MAX_LINES], slot_data [MAX_LINES], slot_any [MAX_LINES], slot_writes [MAX_LINES];
  bit   monitor_on = 1'b0;

  int write_half = -1;
  int half_changes = 0;

  always @(posedge board_clock) begin
    bit active, data_region;
    int slot;
    active = !board_chip_enable_n;
    data_region = active && board_address < 20'h10000;
    // capture should change halves once an interval, so a flurry is cut short
    if (data_region && !board_write_enable_n && int'(board_address[15]) != write_half) begin
      write_half = int'(board_address[15]);
      half_changes++;
      if (half_changes <= 24)
        $display("SRAM writes go to half %0d from %0.3f us (channel %0d)", write_half, $realtime / 1.0e6,
                 board_address[14:12]);
    end
    if (monitor_on) begin
      window_data_sum += int'(data_region) - int'(window_data[window_position]);
      window_any_sum += int'(active) - int'(window_any[window_position]);
      window_data[window_position] = data_region;
      window_any[window_position] = active;
      window_position = (window_position + 1) % WINDOW_CYCLES;
      if (window_data_sum > peak_data) peak_data = window_data_sum;
      if (window_any_sum > peak_any) peak_any = window_any_sum;
      slot = int'($floor(($realtime - start_time[0]) / 500.0e6));
      if (slot >= 0 && slot < MAX_LINES) begin
        slot_cycles[slot]++;
        slot_data[slot] += longint'(data_region);
        slot_any[slot] += longint'(active);
        slot_writes[slot] += longint'(data_region && !board_write_enable_n);
        if (data_region && !board_write_enable_n) begin
          if (slot_first_write[slot] < 0.0) slot_first_write[slot] = $realtime;
          slot_last_write[slot] = $realtime;
        end
      end
    end
  end

`ifdef TB_PROBES
  // The sequencer takes the lane latency from the lane package, so the two must agree.
  // Weight store writes and the beam's weight reads are timed for the report.
  initial
    if (dut.sequencer.LANE_LATENCY != dut.compression_unit.LANE_LATENCY)
      $fatal(1, "tb_top: sequencer LANE_LATENCY %0d, lane %0d", dut.sequencer.LANE_LATENCY,
             dut.compression_unit.LANE_LATENCY);

  localparam real BURST_GAP_PS = 5.0e6;
  real weight_write_first [$], weight_write_last [$], weight_read_before [$], weight_read_after [$];
  int  weight_reads_inside [$];
  real weight_read_latest = -1.0;

  always @(posedge dut.sram_clock)
    if (dut.weight_write) begin
      if (weight_write_last.size() == 0 || $realtime - weight_write_last[$] > BURST_GAP_PS) begin
        weight_write_first.push_back($realtime);
        weight_write_last.push_back($realtime);
        weight_read_before.push_back(weight_read_latest);
        weight_read_after.push_back(-1.0);
        weight_reads_inside.push_back(0);
      end
      weight_write_last[$] = $realtime;
    end

  always @(posedge dut.processing_clock)
    if (dut.beam.valid[0]) begin
      weight_read_latest = $realtime;
      if (weight_write_last.size() != 0 && weight_read_after[$] < 0.0) begin
        if ($realtime - weight_write_last[$] > BURST_GAP_PS) weight_read_after[$] = $realtime;
        else weight_reads_inside[$]++;
      end
    end

  function automatic void report_weights();
    foreach (weight_write_first[k])
      $display("weights %0d written %0.3f to %0.3f us, %0.3f us after the last read, %0.3f us before the next, %0d reads between",
               k, weight_write_first[k] / 1.0e6, weight_write_last[k] / 1.0e6,
               weight_read_before[k] < 0.0 ? -1.0 : (weight_write_first[k] - weight_read_before[k]) / 1.0e6,
               weight_read_after[k] < 0.0 ? -1.0 : (weight_read_after[k] - weight_write_last[k]) / 1.0e6,
               weight_reads_inside[k]);
  endfunction

  // Prefetch low-water mark: the fewest samples that a lane's prefetch FIFO holds
  // while a pass takes its window, from the first sample taken to the last, as long
  // as the reader still has samples of the interval to bring. After the last pass is
  // read the FIFO empties by design. Dry cycles are those of a pass in which the
  // lane found the FIFO empty.
  int prefetch_low [2] = '{1 << 30, 1 << 30};
  int prefetch_pass_low [2][$];
  int prefetch_dry [2] = '{0, 0};
  int prefetch_passes [2] = '{0, 0};
  bit prefetch_in_pass [2] = '{1'b0, 1'b0};

  for (genvar lane = 0; lane < 2; lane++) begin : prefetch_watch
    always @(posedge dut.processing_clock) begin
      automatic int count = int'(dut.corner.reader.reader[lane].prefetch.read_count);
      if (prefetch_in_pass[lane]) begin
        if (dut.corner.reader.active[lane] && count < prefetch_low[lane]) prefetch_low[lane] = count;
        if (dut.corner.reader.active[lane] && count < prefetch_pass_low[lane][$])
          prefetch_pass_low[lane][$] = count;
        if (!dut.prefetch_valid[lane]) prefetch_dry[lane]++;
      end
      if (dut.prefetch_valid[lane] && dut.prefetch_ready[lane]) begin
        if (dut.prefetch_word[lane][$bits(dut.prefetch_word[lane]) - 1]) begin
          prefetch_in_pass[lane] = 1'b1;
          prefetch_passes[lane]++;
          prefetch_pass_low[lane].push_back(1 << 30);
        end
        if (dut.prefetch_word[lane][$bits(dut.prefetch_word[lane]) - 2]) prefetch_in_pass[lane] = 1'b0;
      end
    end
  end

  // Store reads against the read windows that hold back the scrubbers' write-backs. At
  // every RAM read that a line uses, the window over its word must be open from
  // WINDOW_MARGIN cycles before to WINDOW_MARGIN cycles after, which covers the
  // synchronizer and the write pipeline on the SRAM side.
  localparam int WINDOW_MARGIN = 8;
  int window_reads = 0, window_misses = 0;
  int replica_open = 0;
  int weights_open [4] = '{0, 0, 0, 0};
  bit replica_taken [WINDOW_MARGIN+1];
  int weight_taken [WINDOW_MARGIN+1];
  real window_first_miss = -1.0;

  initial
    for (int step = 0; step <= WINDOW_MARGIN; step++) begin
      replica_taken[step] = 1'b0;
      weight_taken[step]  = -1;
    end

  always @(posedge dut.processing_clock) begin
    replica_open = dut.replica_reading ? replica_open + 1 : 0;
    for (int pass = 0; pass < 4; pass++) weights_open[pass] = dut.weights_reading[pass] ? weights_open[pass] + 1 : 0;
    for (int step = WINDOW_MARGIN; step > 0; step--) begin
      replica_taken[step] = replica_taken[step - 1];
      weight_taken[step]  = weight_taken[step - 1];
    end
    // the reads that the RAMs take at this edge, with the weight word's pass
    replica_taken[0] = dut.corner.replicas.replica_read;
    weight_taken[0]  = dut.beam.weights.read_checked[0] ? int'(dut.beam.weights.odd_address[9:8]) : -1;
    if (replica_taken[WINDOW_MARGIN] || weight_taken[WINDOW_MARGIN] >= 0) window_reads++;
    if (replica_taken[WINDOW_MARGIN] && replica_open <= 2 * WINDOW_MARGIN
        || weight_taken[WINDOW_MARGIN] >= 0 && weights_open[weight_taken[WINDOW_MARGIN]] <= 2 * WINDOW_MARGIN) begin
      if (window_misses == 0) window_first_miss = $realtime;
      window_misses++;
    end
  end

  // Each interval gives every lane four passes, so the passes are reported in fours.
  function automatic void report_prefetch();
    for (int first = 0; first < prefetch_pass_low[0].size(); first += 4) begin
      int low [2] = '{1 << 30, 1 << 30};
      for (int lane = 0; lane < 2; lane++)
        for (int pass = first; pass < first + 4 && pass < prefetch_pass_low[lane].size(); pass++)
          if (prefetch_pass_low[lane][pass] < low[lane]) low[lane] = prefetch_pass_low[lane][pass];
      $display("prefetch passes %0d to %0d: low-water mark %0d and %0d samples", first, first + 3,
               low[0] == 1 << 30 ? -1 : low[0], low[1] == 1 << 30 ? -1 : low[1]);
    end
    $display("prefetch low-water mark %0d and %0d samples over %0d and %0d passes, %0d and %0d dry cycles",
             prefetch_low[0], prefetch_low[1], prefetch_passes[0], prefetch_passes[1], prefetch_dry[0],
             prefetch_dry[1]);
  endfunction
`else
  function automatic void report_weights();
  endfunction

  function automatic void report_prefetch();
  endfunction
`endif

  // events: SRAM upsets after the write lands, side clock stops
  int pending_upsets [string];

  task automatic upset(int lane, longint symbol, logic [19:0] address, logic [71:0] mask, string name);
    wait (symbol_count[lane] >= symbol);
    $display("upset of %05x armed at %0.3f us", address, $realtime / 1.0e6);
    forever begin
      @(posedge board_clock);
      if (!board_chip_enable_n && !board_write_enable_n && !board_advance_load_n && board_address == address)
        break;
    end
    // the model stores write data on the second edge after the address
    repeat (2) @(posedge board_clock);
    #(100);
    sram.flip(address, mask);
    pending_upsets[name]--;
    $display("upset %05x mask %018x at %0.3f us", address, mask, $realtime / 1.0e6);
  endtask

  task automatic stop_clock(int side, int lane, longint symbol, longint delay_ns, longint duration_ns);
    wait (symbol_count[lane] >= symbol);
    #(delay_ns * 1000);
    clock_gate[side] = 1'b0;
    $display("side %0d clock stopped at %0.3f us", side, $realtime / 1.0e6);
    #(duration_ns * 1000);
    clock_gate[side] = 1'b1;
    $display("side %0d clock back at %0.3f us", side, $realtime / 1.0e6);
  endtask

  // Upsets and clock stops each run in file order in their own process, which
  // is also time order.
  task automatic run_events(string wanted);
    int file;
    string line, kind, name;
    int lane, side;
    longint symbol, delay_ns, duration_ns;
    logic [19:0] address;
    logic [71:0] mask;
    // every upset is pending from the start, so one that never lands is reported
    for (int pass = 0; pass < 2; pass++) begin
      file = $fopen({case_dir, "/events.txt"}, "r");
      if (file == 0) $fatal(1, "tb_top: cannot open %s/events.txt", case_dir);
      while ($fgets(line, file) != 0) begin
        if (line.len() < 2 || line[0] == "#") continue;
        void'($sscanf(line, "%s", kind));
        if (kind != "upset" && kind != "stop" && kind != "pointer") $fatal(1, "tb_top: unknown event '%s'", line);
        if (kind != wanted) continue;
        if (kind == "pointer") pointer_event(line, pass);
        else if (kind == "upset") begin
          if ($sscanf(line, "upset %d %d %h %h %s", lane, symbol, address, mask, name) != 5)
            $fatal(1, "tb_top: bad event '%s'", line);
          if (pass == 0) begin
            if (!pending_upsets.exists(name)) pending_upsets[name] = 0;
            pending_upsets[name]++;
          end else
            upset(lane, symbol, address, mask, name);
        end else if (pass == 1) begin
          if ($sscanf(line, "stop %d %d %d %d %d", side, lane, symbol, delay_ns, duration_ns) != 5)
            $fatal(1, "tb_top: bad event '%s'", line);
          stop_clock(side, lane, symbol, delay_ns, duration_ns);
        end
      end
      $fclose(file);
    end
  endtask

  `include "pointer_upsets.svh"

  // Domain resets are forced on the net or synchronizer that run.sh names, so
  // each release still goes through the domain's own synchronizer.
  string release_at [string];

  task automatic force_reset(string domain, bit value);
    bit reached;
    reached = 1'b0;
    case (domain)
`ifdef TB_RESET_PROCESSING
      "processing": begin
        reached = 1'b1;
        if (value) force `TB_RESET_PROCESSING = '1; else release `TB_RESET_PROCESSING;
      end
`endif
`ifdef TB_RESET_SRAM
      "sram": begin
        reached = 1'b1;
        if (value) force `TB_RESET_SRAM = '1; else release `TB_RESET_SRAM;
      end
`endif
`ifdef TB_RESET_CONTROL
      "control": begin
        reached = 1'b1;
        if (value) force `TB_RESET_CONTROL = '1; else release `TB_RESET_CONTROL;
      end
`endif
`ifdef TB_RESET_OUTPUT
      "output": begin
        reached = 1'b1;
        if (value) force `TB_RESET_OUTPUT = '1; else release `TB_RESET_OUTPUT;
      end
`endif
`ifdef TB_RESET_CAPTURE_LEFT
      "capture_left": begin
        reached = 1'b1;
        if (value) force `TB_RESET_CAPTURE_LEFT = '1; else release `TB_RESET_CAPTURE_LEFT;
      end
`endif
`ifdef TB_RESET_CAPTURE_RIGHT
      "capture_right": begin
        reached = 1'b1;
        if (value) force `TB_RESET_CAPTURE_RIGHT = '1; else release `TB_RESET_CAPTURE_RIGHT;
      end
`endif
      default: ;
    endcase
    note({"reset_", domain}, reached, {"no path to the reset of the ", domain, " domain"});
    $display("%s reset %s at %0.3f us", domain, value ? "forced" : "released", $realtime / 1.0e6);
    if (reached) capture_reset_probe(domain, value);
  endtask

  string timed_domain;
  longint timed_duration_ns;
  event timed_request;

  initial forever begin
    @(timed_request);
    force_reset(timed_domain, 1'b1);
    #(timed_duration_ns * 1000);
    force_reset(timed_domain, 1'b0);
  end

  // a reset armed to start some time after a moment of the next SPI frame
  string  armed_domain, armed_moment = "";
  longint armed_delay_ns;
  event   armed_request;

  initial forever begin
    @(armed_request);
    #(armed_delay_ns * 1000);
    force_reset(armed_domain, 1'b1);
  end

  task automatic release_on(string moment);
    foreach (release_at[domain])
      if (release_at[domain] == moment) begin
        force_reset(domain, 1'b0);
        release_at[domain] = "";
      end
  endtask

  // SPI host, mode 0 at 4 MHz
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read);
    logic [55:0] frame;
    frame = {command, address, data};
    read = '0;
    reference_align();
    spi_cs_n = 1'b0;
    release_on("cs_fall");
    #(SPI_HALF_PS);
    for (int position = 55; position >= 0; position--) begin
      spi_mosi = frame[position];
      #(SPI_HALF_PS);
      spi_sck = 1'b1;
      if (position == 0) release_on("last_edge");
      if (position == 0 && armed_moment == "last_edge") begin
        armed_moment = "";
        -> armed_request;
      end
      if (position < 32) read[position] = spi_miso;
      #(SPI_HALF_PS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_PS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(300_000);
  endtask

  int lines_done = 0;
  int required_done = 0;
  bit script_done = 1'b0;

  task automatic run_script();
    int file;
    string line, kind, name, domain, moment;
    logic [15:0] address;
    logic [31:0] data, expect_value, mask, read;
    longint value, symbol;
    int lane;
    file = $fopen({case_dir, "/spi.txt"}, "r");
    if (file == 0) $fatal(1, "tb_top: cannot open %s/spi.txt", case_dir);
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      void'($sscanf(line, "%s", kind));
      if (kind == "wait_ns") begin
        void'($sscanf(line, "wait_ns %d", value));
        if ($realtime < value * 1000.0) #(value * 1000.0 - $realtime);
      end else if (kind == "wait_lines") begin
        void'($sscanf(line, "wait_lines %d", value));
        wait (required_done >= value);
        #(2_000_000);
      end else if (kind == "peek") begin
        // the SRAM word itself, check bits included, since the device has no read-back
        logic [19:0] word_address;
        logic [71:0] word, stored;
        if ($sscanf(line, "peek %h %h %s", word_address, word, name) != 3)
          $fatal(1, "tb_top: bad SPI line '%s'", line);
        stored = sram.peek(word_address);
        note(name, stored == word, $sformatf("SRAM word %05x holds %018x, expected %018x", word_address, stored, word));
      end else if (kind == "wait_symbol") begin
        if ($sscanf(line, "wait_symbol %d %d", lane, symbol) != 2) $fatal(1, "tb_top: bad SPI line '%s'", line);
        wait (symbol_count[lane] >= symbol);
      end else if (kind == "delay_ns") begin
        void'($sscanf(line, "delay_ns %d", value));
        #(value * 1000);
      end else if (kind == "reset") begin
        // without a duration the reset holds until a release command
        if ($sscanf(line, "reset %s %s %d", domain, moment, value) == 3) begin
          armed_domain   = domain;
          armed_moment   = moment;
          armed_delay_ns = value;
        end else if ($sscanf(line, "reset %s %d", domain, value) == 2) begin
          timed_domain = domain;
          timed_duration_ns = value;
          -> timed_request;
        end else if ($sscanf(line, "reset %s", domain) == 1)
          force_reset(domain, 1'b1);
        else
          $fatal(1, "tb_top: bad SPI line '%s'", line);
      end else if (kind == "release") begin
        // the reset ends at a named moment of the next SPI frame
        if ($sscanf(line, "release %s %s", domain, moment) != 2) $fatal(1, "tb_top: bad SPI line '%s'", line);
        release_at[domain] = moment;
      end else if (kind == "E") begin
        // read as zero or as the value, nothing else
        if ($sscanf(line, "E %h %h %s", address, expect_value, name) != 3)
          $fatal(1, "tb_top: bad SPI line '%s'", line);
        spi_frame(8'h03, address, 32'h0, read);
        note(name, read == 0 || read == expect_value,
             $sformatf("register %04x read %08x, expected 0 or %08x", address, read, expect_value));
      end else if (kind == "B") begin
        // a value between two bounds
        if ($sscanf(line, "B %h %h %h %s", address, expect_value, mask, name) != 4)
          $fatal(1, "tb_top: bad SPI line '%s'", line);
        spi_frame(8'h03, address, 32'h0, read);
        note(name, read >= expect_value && read <= mask,
             $sformatf("register %04x read %08x, expected %08x to %08x", address, read, expect_value, mask));
      end else if (kind == "W") begin
        if ($sscanf(line, "W %h %h", address, data) != 2) $fatal(1, "tb_top: bad SPI line '%s'", line);
        spi_frame(8'h02, address, data, read);
      end else if (kind == "R") begin
        if ($sscanf(line, "R %h %h %h %s", address, expect_value, mask, name) != 4)
          $fatal(1, "tb_top: bad SPI line '%s'", line);
        expect_value = twiddle_register(address, expect_value);
        spi_frame(8'h03, address, 32'h0, read);
        note(name, (read & mask) == (expect_value & mask),
             $sformatf("register %04x read %08x, expected %08x under mask %08x", address, read, expect_value, mask));
      end else if (kind == "S") begin
        scrub_read(line);
      end else if (kind == "stop_reference") begin
        reference_arm(line);
      end else if (kind == "library_outcome") begin
        library_outcome(line);
      end else if (kind == "library_word") begin
        library_word(line);
      end else if (kind == "library_final") begin
        library_final(line);
      end else if (kind == "scrub_deposit") begin
        scrub_deposit(line);
      end else if (kind == "wait_scrub_passes") begin
        scrub_wait(line);
      end else
        $fatal(1, "tb_top: unknown SPI line '%s'", line);
    end
    $fclose(file);
    script_done = 1'b1;
  endtask

  // expected lines
  byte unsigned expected [MAX_LINES][$];
  string expected_names [MAX_LINES];
  bit expected_optional [MAX_LINES];
  logic [15:0] expected_flags [MAX_LINES];
  bit expected_present [MAX_LINES];
  int required_count = 0;
  int expected_count = 0;
  bit received [MAX_LINES];
  real departure_offset [MAX_LINES];

  // Interval start by the majority rule: the earliest counted start of header. When
  // one side has none, the other side's earliest is moved by the side offset of the
  // last line with both sides, but only if the missing side was the earlier one then.
  function automatic real interval_start(int number);
    real offset;
    bit both [MAX_LINES];
    offset = 0.0;
    for (int k = 0; k <= number; k++) begin
      both[k] = side_start[0][k] < 1.0e29 && side_start[1][k] < 1.0e29;
      if (both[k] && k < number) offset = side_start[0][k] - side_start[1][k];
    end
    if (both[number] || start_time[number] > 1.0e29) return start_time[number];
    if (side_start[0][number] < 1.0e29) return side_start[0][number] - (offset > 0.0 ? offset : 0.0);
    return side_start[1][number] + (offset < 0.0 ? offset : 0.0);
  endfunction

  task automatic read_expected();
    int file, number, size, value, fields;
    string line, names;
    file = $fopen({case_dir, "/expected.txt"}, "r");
    if (file == 0) $fatal(1, "tb_top: cannot open %s/expected.txt", case_dir);
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "line %d %d %s", number, size, names);
      if (fields != 3 || number < expected_count || number >= MAX_LINES)
        $fatal(1, "tb_top: bad expected line header '%s'", line);
      expected_count = number;
      expected_present[number] = 1'b1;
      expected_optional[number] = 1'b0;
      expected_flags[number] = '0;
      for (int k = 0; k + 8 <= line.len(); k++)
        if (line.substr(k, k + 7) == "optional") expected_optional[number] = 1'b1;
      for (int k = 0; k + 8 <= line.len(); k++)
        if (line.substr(k, k + 7) == "flagged ")
          if ($sscanf(line.substr(k + 8, line.len() - 1), "%h", expected_flags[number]) != 1)
            $fatal(1, "tb_top: bad flag in '%s'", line);
      if (!expected_optional[number]) required_count++;
      for (int k = 0; k < size; k++) begin
        if ($fscanf(file, "%h", value) != 1) $fatal(1, "tb_top: expected line %0d is short", number);
        expected[number].push_back(byte'(value));
      end
      expected_names[number] = names;
      expected_count++;
    end
    $fclose(file);
    if (expected_count == 0 && lanes_on) $fatal(1, "tb_top: no expected lines");
  endtask

  // 8b/10b decode table, built from the code's own rules
  logic [7:0] code_byte [1024];
  bit         code_control [1024];
  bit [1:0]   code_allowed [1024];
  bit [1:0]   code_after [1024];

  function automatic logic [9:0] pack_code(logic [5:0] six, logic [3:0] four);
    // written abcdei fghj with a on the left, a goes out first as bit 0
    for (int k = 0; k < 6; k++) pack_code[k] = six[5 - k];
    for (int k = 0; k < 4; k++) pack_code[6 + k] = four[3 - k];
  endfunction

  task automatic add_code(logic [7:0] value, bit control);
    logic [5:0] six_table [32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    logic [3:0] data_four [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    logic [3:0] control_four [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
    int x, y;
    x = value[4:0];
    y = value[7:5];
    for (int start = 0; start < 2; start++) begin
      logic [5:0] six;
      logic [3:0] four;
      logic [9:0] code;
      int middle, finish;
      six = (control && x == 28) ? 6'b001111 : six_table[x];
      if ($countones(six) == 3) begin
        if (six == 6'b111000 && start == 1) six = ~six;
        middle = start;
      end else begin
        if (start == 1) six = ~six;
        middle = 1 - start;
      end
      if (control)
        four = control_four[y];
      else if (y == 7 && ((middle == 0 && (x == 17 || x == 18 || x == 20)) ||
                          (middle == 1 && (x == 11 || x == 13 || x == 14))))
        four = 4'b0111;
      else
        four = data_four[y];
      if ($countones(four) == 2) begin
        if (middle == 1 && (control || four == 4'b1100)) four = ~four;
        finish = middle;
      end else begin
        if (middle == 1) four = ~four;
        finish = 1 - middle;
      end
      code = pack_code(six, four);
      code_byte[code] = value;
      code_control[code] = control;
      code_allowed[code][start] = 1'b1;
      code_after[code][start] = finish[0];
    end
  endtask

  task automatic build_code_table();
    logic [7:0] controls [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                  8'hF7, 8'hFB, 8'hFD, 8'hFE};
    for (int code = 0; code < 1024; code++) code_allowed[code] = 2'b00;
    for (int value = 0; value < 256; value++) add_code(8'(value), 1'b0);
    foreach (controls[k]) add_code(controls[k], 1'b1);
  endtask

  function automatic logic [31:0] crc32(ref byte unsigned data [$], input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < count; k++) begin
      crc ^= 32'(data[k]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // output receiver
  //
  // Each pair is recovered from its edges: the time since the last edge, in bit
  // periods of the reference-derived 400 Mb/s, gives the run of equal bits. The
  // symbol boundary follows every comma.
  byte unsigned pair_bytes [2][$];
  byte unsigned pair_done [2][$];
  int pair_sizes [2][$];
  real pair_starts [2][$];
  int pair_errors [2];
  int pair_lines [2] = '{0, 0};

  task automatic take_symbol(int pair, logic [9:0] code, real first_bit, ref int disparity, ref bit in_line);
    bit bad;
    int start;
    if (code_allowed[code] == 2'b00)
      bad = 1'b1;
    else begin
      bad = disparity >= 0 && !code_allowed[code][disparity];
      start = (disparity >= 0 && !bad) ? disparity : (code_allowed[code][0] ? 0 : 1);
      disparity = int'(code_after[code][start]);
    end
    if (!bad && code_control[code] && code_byte[code] == 8'hFB) begin
      in_line = 1'b1;
      pair_bytes[pair].delete();
      pair_starts[pair].push_back(first_bit);
      pair_errors[pair] = 0;
    end else if (in_line) begin
      if (!bad && code_control[code] && code_byte[code] == 8'hFD) begin
        in_line = 1'b0;
        foreach (pair_bytes[pair][k]) pair_done[pair].push_back(pair_bytes[pair][k]);
        pair_sizes[pair].push_back(pair_bytes[pair].size());
        pair_lines[pair]++;
        if (pair_errors[pair] != 0)
          $display("MISS receiver: pair %0d line with %0d bad symbols", pair, pair_errors[pair]);
      end else if (bad || code_control[code]) begin
        pair_errors[pair]++;
        pair_bytes[pair].push_back(8'h00);
      end else
        pair_bytes[pair].push_back(code_byte[code]);
    end
  endtask

  for (genvar pair = 0; pair < 2; pair++) begin : receiver
    initial begin
      real last_edge, now, first_bit;
      logic level;
      logic [9:0] window;
      int phase, run, disparity;
      bit aligned, in_line;
      last_edge = 0.0;
      level = 1'b0;
      window = '0;
      aligned = 1'b0;
      in_line = 1'b0;
      phase = 0;
      disparity = -1;
      forever begin
        @(out_lane[pair]);
        now = $realtime;
        run = int'((now - last_edge) / OUT_BIT_PS);
        if (run > 64) run = 64;
        for (int k = 0; k < run; k++) begin
          window = {level, window[9:1]};
          phase++;
          if (window[6:0] == 7'b1111100 || window[6:0] == 7'b0000011) begin
            if (!aligned || phase != 10) disparity = -1;
            aligned = 1'b1;
            phase = 10;
          end
          if (aligned && phase == 10) begin
            phase = 0;
            first_bit = now - (run - k + 9) * OUT_BIT_PS;
            take_symbol(pair, window, first_bit, disparity, in_line);
          end
        end
        last_edge = now;
        level = out_lane[pair];
      end
    end
  end

  // line check, both pairs in step
  int received_file;
  int line_window [MAX_LINES];
  real line_wire_ps [MAX_LINES];

  initial begin
    byte unsigned line_data [$];
    byte unsigned even [$], odd [$];
    real departure;
    int number, mismatches, taken, size;
    logic [31:0] pulse, crc;
    taken = 0;
    forever begin
      wait (pair_lines[0] > taken && pair_lines[1] > taken);
      taken++;
      even.delete();
      odd.delete();
      size = pair_sizes[0].pop_front();
      repeat (size) even.push_back(pair_done[0].pop_front());
      size = pair_sizes[1].pop_front();
      repeat (size) odd.push_back(pair_done[1].pop_front());
      departure = pair_starts[0].pop_front();
      void'(pair_starts[1].pop_front());
      line_data.delete();
      for (int k = 0; k < even.size() || k < odd.size(); k++) begin
        if (k < even.size()) line_data.push_back(even[k]);
        if (k < odd.size()) line_data.push_back(odd[k]);
      end
      // the shortest line (W = 0) is its header, trailer and CRC, 28 bytes
      if (line_data.size() < 28 || even.size() != odd.size()) begin
        note("line_count", 1'b0, $sformatf("a line of %0d and %0d bytes on the pairs", even.size(), odd.size()));
        continue;
      end
      pulse = {line_data[0], line_data[1], line_data[2], line_data[3]};
      number = -1;
      for (int k = 0; k < expected_count; k++)
        if (expected_present[k] && {expected[k][0], expected[k][1], expected[k][2], expected[k][3]} == pulse)
          number = k;
      if (number < 0 || received[number]) begin
        note("line_count", 1'b0, $sformatf("unexpected line with pulse count %0d", pulse));
        continue;
      end
      received[number] = 1'b1;
      lines_done++;
      if (!expected_optional[number]) required_done++;
      departure_offset[number] = departure - interval_start(number);
      if (interval_start(number) != start_time[number])
        $display("line %0d: start moved by the side offset, %0.1f ns", number,
                 (interval_start(number) - start_time[number]) / 1.0e3);
      line_window[number] = {line_data[4], line_data[5]};
      line_wire_ps[number] = $realtime - departure;

      mismatches = 0;
      if (line_data.size() != expected[number].size())
        mismatches = -1;
      else
        for (int k = 0; k < line_data.size(); k++)
          if (line_data[k] != expected[number][k]) begin
            if (mismatches < 4)
              $display("  line %0d byte %0d: received %02x, expected %02x", number, k, line_data[k],
                       expected[number][k]);
            mismatches++;
          end
      crc = crc32(line_data, line_data.size() - 4);
      begin
        string text;
        text = "";
        foreach (line_data[k]) text = {text, $sformatf("%02x", line_data[k])};
        $fdisplay(received_file, "line %0d %0d %s", number, line_data.size(), text);
      end
      $display("line %0d pulse %0d: %0d bytes at %0.3f us, offset %0.3f us, flags %02x%02x, trailer %02x%02x, %0d bytes differ%s",
               number, pulse, line_data.size(), departure / 1.0e6, departure_offset[number] / 1.0e6,
               line_data[10], line_data[11], line_data[line_data.size() - 10], line_data[line_data.size() - 9],
               mismatches, crc == {line_data[line_data.size() - 4], line_data[line_data.size() - 3],
                                   line_data[line_data.size() - 2], line_data[line_data.size() - 1]}
                           ? "" : ", CRC wrong");
      begin
        string names, name;
        logic [15:0] cut_flags, trailer_flags;
        // A line that a reset may cut can differ from the model only if its trailer
        // carries a count or not-staged flag that the model's line does not.
        cut_flags = {line_data[line_data.size() - 10], line_data[line_data.size() - 9]}
                    & ~{expected[number][expected[number].size() - 10], expected[number][expected[number].size() - 9]}
                    & RESET_FLAGS;
        // A line that an upset must flag passes on that flag alone, whatever else differs.
        trailer_flags = {line_data[line_data.size() - 10], line_data[line_data.size() - 9]};
        names = {expected_names[number], ","};
        name = "";
        for (int k = 0; k < names.len(); k++)
          if (names[k] == ",") begin
            if (expected_flags[number] != 0)
              note(name, (trailer_flags & expected_flags[number]) == expected_flags[number],
                   $sformatf("line %0d leaves with trailer flags %04x, without its flags %04x (%0d bytes differ)",
                             number, trailer_flags, expected_flags[number], mismatches));
            else
              note(name, mismatches == 0 || (expected_optional[number] && cut_flags != 0),
                   $sformatf("line %0d differs from the model (%0d bytes)%s", number, mismatches,
                             expected_optional[number] ? ", with no reset flag of its own in the trailer" : ""));
            name = "";
          end else
            name = {name, names[k]};
      end
    end
  end

  // Measured rates: each interval's capture writes over their span (three SRAM
  // words carry eight 24-bit samples), the interval period from the start of header
  // of one interval to the next, and each line's payload of W 32-bit samples, per
  // interval period and over its own time on the pairs.
  real slot_first_write [MAX_LINES] = '{default: -1.0};
  real slot_last_write [MAX_LINES];

  function automatic void report_rates();
    real period, samples, wire_rate;
    for (int slot = 0; slot < MAX_LINES; slot++)
      if (slot_writes[slot] > 0 && slot_last_write[slot] > slot_first_write[slot]) begin
        samples = real'(slot_writes[slot]) * 8.0 / 3.0;
        $display("rate capture interval %0d: %0.0f samples of 8 channels written in %0.2f us, %0.3f MS/s a channel",
                 slot, samples, (slot_last_write[slot] - slot_first_write[slot]) / 1.0e6,
                 samples / 8.0 / ((slot_last_write[slot] - slot_first_write[slot]) / 1.0e12) / 1.0e6);
      end
    for (int k = 0; k < MAX_LINES; k++)
      if (expected_present[k] && received[k]) begin
        period = (k + 1 < MAX_LINES && start_time[k + 1] < 1.0e29) ? start_time[k + 1] - start_time[k] : 0.0;
        wire_rate = line_wire_ps[k] > 0.0 ? 32.0 * line_window[k] / (line_wire_ps[k] / 1.0e12) / 1.0e6 : 0.0;
        // the last line of a case has no next interval, so no period
        if (period > 0.0)
          $display("rate line %0d: W %0d, interval period %0.3f us (%0.1f Hz), payload %0d bits, %0.1f Mb/s a period, %0.1f Mb/s over its %0.2f us on the pairs",
                   k, line_window[k], period / 1.0e6, 1.0e12 / period, 32 * line_window[k],
                   32.0 * line_window[k] / (period / 1.0e12) / 1.0e6, wire_rate, line_wire_ps[k] / 1.0e6);
        else
          $display("rate line %0d: W %0d, last line, no interval period, payload %0d bits, %0.1f Mb/s over its %0.2f us on the pairs",
                   k, line_window[k], 32 * line_window[k], wire_rate, line_wire_ps[k] / 1.0e6);
      end
  endfunction

  // End of the case's time, counted from the start of the streams. A long initial
  // block is split into functions by Verilator, which can leave a fork's join in a
  // part that does not see it, so the run below waits on this flag instead of a fork.
  bit end_reached = 1'b0;

  initial begin
    wait (streams_ready);
    #(end_ns * 1000.0);
    end_reached = 1'b1;
  end

  // run
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "tb_top: no +case");
    lanes_on = !$test$plusargs("no_lanes");
    void'($value$plusargs("tolerance_ns=%f", tolerance_ns));
    void'($value$plusargs("end_ns=%f", end_ns));
    void'($value$plusargs("sram_peak_limit=%f", sram_peak_limit));
    void'($value$plusargs("capture_fifo_limit=%d", capture_fifo_limit));
    ppm = '{0.0, 0.0};
    drift_ps = '{0.0, 0.0};
    drift_period_ps = '{1.0e6, 1.0e6};
    void'($value$plusargs("ppm0=%f", ppm[0]));
    void'($value$plusargs("ppm1=%f", ppm[1]));
    void'($value$plusargs("drift0=%f", drift_ps[0]));
    void'($value$plusargs("drift1=%f", drift_ps[1]));
    void'($value$plusargs("drift_period0=%f", drift_period_ps[0]));
    void'($value$plusargs("drift_period1=%f", drift_period_ps[1]));
    drift_period_ps[0] *= 1000.0;
    drift_period_ps[1] *= 1000.0;
    for (int k = 0; k < MAX_LINES; k++) begin
      start_time[k] = 1.0e30;
      side_start[0][k] = 1.0e30;
      side_start[1][k] = 1.0e30;
    end
    build_code_table();
    read_expected();
    received_file = $fopen({case_dir, "/received.txt"}, "w");
    sram.load_image({case_dir, "/sram_image.hex"});
    if (lanes_on)
      for (int lane = 0; lane < 8; lane++) read_stream(lane);
    lane_skew_ps = '{0, 0, 0, 0, 0, 0, 0, 0};
    void'($value$plusargs("skew0=%d", lane_skew_ps[0]));
    void'($value$plusargs("skew1=%d", lane_skew_ps[1]));
    void'($value$plusargs("skew2=%d", lane_skew_ps[2]));
    void'($value$plusargs("skew3=%d", lane_skew_ps[3]));
    void'($value$plusargs("skew4=%d", lane_skew_ps[4]));
    void'($value$plusargs("skew5=%d", lane_skew_ps[5]));
    void'($value$plusargs("skew6=%d", lane_skew_ps[6]));
    void'($value$plusargs("skew7=%d", lane_skew_ps[7]));
    streams_ready = 1'b1;
    fork
      run_events("upset");
      run_events("stop");
      run_events("pointer");
      run_script();
    join_none

    wait ((script_done && required_done == required_count) || end_reached);
    #(1_000);

    // summary
    begin
      real low, high;
      int count;
      low = 1.0e30;
      high = -1.0e30;
      count = 0;
      for (int k = 0; k < expected_count; k++) begin
        if (!expected_present[k]) continue;
        if (!received[k]) begin
          string names, name;
          names = {expected_names[k], ","};
          name = "";
          for (int j = 0; j < names.len(); j++)
            if (names[j] == ",") begin
              note(name, expected_optional[k], $sformatf("line %0d never arrived", k));
              name = "";
            end else
              name = {name, names[j]};
          continue;
        end
        count++;
        if (departure_offset[k] < low) low = departure_offset[k];
        if (departure_offset[k] > high) high = departure_offset[k];
      end
      note("line_count", required_done == required_count,
           $sformatf("%0d of %0d lines received", required_done, required_count));
      // every line leaves START_DEPART after its start, plus at most 1 us of pipeline
      note("departure_offset", count >= required_count && high - low <= tolerance_ns * 1000.0
                               && low >= 950.0e6 && high <= 951.0e6,
           $sformatf("offsets %0.4f to %0.4f us over %0d lines, tolerance %0.0f ns", low / 1.0e6, high / 1.0e6,
                     count, tolerance_ns));
      if (count > 0)
        $display("departure offset %0.4f to %0.4f us, spread %0.1f ns", low / 1.0e6, high / 1.0e6,
                 (high - low) / 1.0e3);
    end
    for (int slot = 0; slot < MAX_LINES; slot++)
      if (slot_cycles[slot] > 0)
        $display("SRAM interval %0d: %0.1f %% data halves (%0d writes, %0d reads), %0.1f %% all", slot,
                 100.0 * slot_data[slot] / slot_cycles[slot], slot_writes[slot], slot_data[slot] - slot_writes[slot],
                 100.0 * slot_any[slot] / slot_cycles[slot]);
    $display("SRAM writes changed halves %0d times", half_changes);
    report_rates();
    report_weights();
    report_prefetch();
`ifdef TB_PROBES
    if ($test$plusargs("prefetch_check"))
      note("prefetch_dry", prefetch_dry[0] == 0 && prefetch_dry[1] == 0 && prefetch_passes[0] > 0,
           $sformatf("%0d and %0d dry cycles in %0d passes", prefetch_dry[0], prefetch_dry[1], prefetch_passes[0]));
    $display("store reads: %0d, %0d outside their read windows", window_reads, window_misses);
    if ($test$plusargs("read_window_check"))
      note("read_windows", window_misses == 0 && window_reads > 0,
           $sformatf("%0d of %0d store reads outside their read windows, the first at %0.3f us", window_misses,
                     window_reads, window_first_miss / 1.0e6));
`else
    if ($test$plusargs("prefetch_check")) note("prefetch_dry", 1'b0, "the netlist run has no prefetch probe");
    if ($test$plusargs("read_window_check")) note("read_windows", 1'b0, "the netlist run has no store probe");
`endif
    $display("SRAM peak over 10 us: %0.1f %% data halves, %0.1f %% all", 100.0 * peak_data / WINDOW_CYCLES,
             100.0 * peak_any / WINDOW_CYCLES);
    if (sram_peak_limit > 0.0)
      note("sram_peak", peak_data <= sram_peak_limit * WINDOW_CYCLES,
           $sformatf("peak %0.1f %% over the limit", 100.0 * peak_data / WINDOW_CYCLES));
    if (!script_done) note("spi_counters", 1'b0, "SPI script did not finish");
    foreach (pending_upsets[name])
      if (pending_upsets[name] != 0) note(name, 1'b0, "the SRAM upset found no write to land on");
    report_pointers();
    report_capture_fifos();
    check_departure_match();

    foreach (checks[name])
      $display("CASE %s %s (%0d checks, %0d failed)", name, failures[name] == 0 ? "PASS" : "FAIL", checks[name],
               failures[name]);
    $display("simulated %0.3f us", $realtime / 1.0e6);
    $finish;
  end

  initial begin
    wait (start_time[0] < 1.0e29);
    monitor_on = 1'b1;
  end

`include "tb/top/capture_fifos.svh"
`include "tb/top/clock_loss.svh"
`include "tb/top/twiddle_upsets.svh"
`include "tb/top/scrub_registers.svh"
`include "tb/top/departure_match.svh"
`include "tb/top/reader_hold.svh"
`include "tb/top/library_stops.svh"
`ifdef TB_UPSETS
`include "tb/top/upset_injection.svh"
`endif

endmodule
