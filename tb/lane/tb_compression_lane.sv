// Compression lanes testbench, every bin and exponent of both lanes against the model
`timescale 1ns / 1ps

module tb_compression_lane;
  import dbf_pkg::*;

  localparam int MAX_PASSES = 4;
  localparam int OUT_BITS = 2 * IFFT_OUT_WIDTH;
  localparam int FFT_WORD = 2 * FFT_WIDTH + 2;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic pass_start = 1'b0;
  logic [3:0] log2n = 4'd13;
  logic [12:0] window = '0;
  logic [LANES-1:0] sample_read;
  iq12_t sample [LANES];
  logic [1:0] sample_parity [LANES];
  logic [LANES-1:0] sample_empty;
  logic [12:0] replica_address;
  logic replica_read;
  logic [31:0] replica_data;
  logic replica_error = 1'b0;
  logic [LANES-1:0] out_valid, out_first, out_last;
  lane_out_t out [LANES];
  logic [EXPONENT_BITS-1:0] out_exponent [LANES];
  logic [FLAG_BITS-1:0] out_flags [LANES];

  always #5 clk = !clk;

  compression_lane dut (.*);

  // cases, one per lane and pass
  int passes;
  int spacing;
  int case_log2n [MAX_PASSES];
  int case_window [MAX_PASSES];
  logic [FLAG_BITS-1:0] case_flags [MAX_PASSES][LANES];
  logic [23:0] case_input [MAX_PASSES][LANES][N_MAX];
  logic [31:0] case_replica [MAX_PASSES][N_MAX];
  logic [OUT_BITS-1:0] case_expected [MAX_PASSES][LANES][N_MAX];
  logic [7:0] case_exponent [MAX_PASSES][LANES];
  logic [23:0] load_input [N_MAX];
  logic [31:0] load_replica [N_MAX];
  logic [OUT_BITS-1:0] load_expected [N_MAX];
  logic [7:0] load_exponent [1];
  int empty_at [MAX_PASSES][LANES];
  int parity_at [MAX_PASSES][LANES];
  int memory_flip_at [MAX_PASSES][LANES];
  int replica_error_at [MAX_PASSES];
  int twiddle_flips;
  bit data_checked [MAX_PASSES][LANES];

  initial begin
    string directory, key;
    int file, code, log2n_read, window_read;
    if (!$value$plusargs("passes=%d", passes)) passes = 1;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = PASS_SPACING;
    if (!$value$plusargs("twiddle_flips=%d", twiddle_flips)) twiddle_flips = 0;
    for (int pass = 0; pass < passes; pass++) begin
      key = $sformatf("replica_error%0d=%%d", pass);
      if (!$value$plusargs(key, replica_error_at[pass])) replica_error_at[pass] = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        key = $sformatf("case%0d.%0d=%%s", pass, lane);
        if (!$value$plusargs(key, directory)) $fatal(1, "no +case%0d.%0d", pass, lane);
        file = $fopen({directory, "/config.txt"}, "r");
        if (file == 0) $fatal(1, "cannot open %s/config.txt", directory);
        code = $fscanf(file, "%d %d", log2n_read, window_read);
        if (code != 2) $fatal(1, "bad %s/config.txt", directory);
        $fclose(file);

        // The lanes share the pass and the replica store.
        if (lane == 0) begin
          case_log2n[pass] = log2n_read;
          case_window[pass] = window_read;
        end else if (log2n_read != case_log2n[pass] || window_read != case_window[pass]) begin
          $fatal(1, "%s: N and W differ from lane 0 of pass %0d", directory, pass);
        end
        $readmemh({directory, "/replica.hex"}, load_replica, 0, (1 << case_log2n[pass]) - 1);
        if (lane == 0) case_replica[pass] = load_replica;
        else if (load_replica != case_replica[pass])
          $fatal(1, "%s: replica differs from lane 0 of pass %0d", directory, pass);

        $readmemh({directory, "/input.hex"}, load_input, 0, case_window[pass] - 1);
        $readmemh({directory, "/ifft_out.hex"}, load_expected, 0, (1 << case_log2n[pass]) - 1);
        $readmemh({directory, "/exponent.hex"}, load_exponent);
        case_input[pass][lane] = load_input;
        case_expected[pass][lane] = load_expected;
        case_exponent[pass][lane] = load_exponent[0];

        // faults
        key = $sformatf("empty%0d.%0d=%%d", pass, lane);
        if (!$value$plusargs(key, empty_at[pass][lane])) empty_at[pass][lane] = -1;
        key = $sformatf("parity%0d.%0d=%%d", pass, lane);
        if (!$value$plusargs(key, parity_at[pass][lane])) parity_at[pass][lane] = -1;
        key = $sformatf("memory_flip%0d.%0d=%%d", pass, lane);
        if (!$value$plusargs(key, memory_flip_at[pass][lane])) memory_flip_at[pass][lane] = -1;

        case_flags[pass][lane] = '0;
        data_checked[pass][lane] = 1'b1;
        if (empty_at[pass][lane] >= 0) case_flags[pass][lane][FLAG_COUNT] = 1'b1;
        if (parity_at[pass][lane] >= 0) case_flags[pass][lane][FLAG_PARITY] = 1'b1;
        if (replica_error_at[pass] >= 0) case_flags[pass][lane][FLAG_STORE_DOUBLE] = 1'b1;
        // A flipped delay memory bit or a double twiddle error spoils the line
        // itself, so only its flags are compared.
        if (memory_flip_at[pass][lane] >= 0) begin
          case_flags[pass][lane][FLAG_PARITY] = 1'b1;
          data_checked[pass][lane] = 1'b0;
        end
        if (twiddle_flips >= 2 && case_log2n[pass] == 13) begin
          case_flags[pass][lane][FLAG_STORE_DOUBLE] = 1'b1;
          data_checked[pass][lane] = 1'b0;
        end
        $display("pass %0d lane %0d: %s N=%0d W=%0d exponent=%0d", pass, lane, directory,
                 1 << case_log2n[pass], case_window[pass], case_exponent[pass][lane]);
      end
    end
  end

  // stimulus
  longint start_time [MAX_PASSES];
  longint cycle = 0;
  int input_pass = -1;
  int fifo_count [LANES] = '{default: 0};
  int fifo_index [LANES] = '{default: 0};

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (20) @(posedge clk);
    for (int pass = 0; pass < passes; pass++) begin
      pass_start <= 1'b1;
      log2n <= 4'(case_log2n[pass]);
      window <= 13'(case_window[pass]);
      @(posedge clk);
      start_time[pass] = cycle - 1;
      input_pass = pass;
      for (int lane = 0; lane < LANES; lane++) begin
        fifo_count[lane] = case_window[pass];
        fifo_index[lane] = 0;
      end
      pass_start <= 1'b0;
      repeat (spacing - 1) @(posedge clk);
    end
  end

  // one prefetch FIFO a lane, one cycle read latency
  // An injected empty cycle makes the lane pad one zero and leave the last
  // window sample unread, which the case's model input reproduces.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    logic empty_hold = 1'b0;
    logic empty_done = 1'b0;

    assign sample_empty[lane] = fifo_count[lane] == 0 || empty_hold;

    always @(posedge clk) begin
      empty_hold <= 1'b0;
      if (pass_start) empty_done <= 1'b0;
      if (input_pass >= 0 && !empty_done && empty_at[input_pass][lane] >= 0
          && fifo_index[lane] + int'(sample_read[lane]) == empty_at[input_pass][lane]) begin
        empty_hold <= 1'b1;
        empty_done <= 1'b1;
      end
      if (sample_read[lane]) begin
        logic [23:0] word;
        if (sample_empty[lane]) $fatal(1, "lane %0d read from an empty FIFO", lane);
        word = case_input[input_pass][lane][fifo_index[lane]];
        sample[lane] <= word;
        sample_parity[lane] <= {^word[23:12], ^word[11:0]};
        if (fifo_index[lane] == parity_at[input_pass][lane]) sample_parity[lane][0] <= !(^word[11:0]);
        fifo_index[lane]++;
        fifo_count[lane]--;
      end
    end
  end

  // replica store, data two cycles after the read
  int replica_pass = -1;
  logic replica_read_last = 1'b0;
  logic [31:0] replica_stage;

  int replica_count = 0;
  logic replica_error_stage = 1'b0;

  always @(posedge clk) begin
    replica_read_last <= replica_read;
    if (replica_read && !replica_read_last) begin
      replica_pass = replica_pass + 1;
      replica_count = 0;
      $display("pass %0d: first replica_read %0d cycles after pass_start", replica_pass,
               cycle - start_time[replica_pass]);
    end
    if (replica_read) replica_stage <= case_replica[replica_pass < 0 ? 0 : replica_pass][replica_address];
    else replica_stage <= 'x;
    replica_error_stage <= replica_read && replica_pass >= 0
                        && replica_count == replica_error_at[replica_pass];
    if (replica_read) replica_count++;
    replica_data <= replica_stage;
    replica_error <= replica_error_stage;
  end

  // upsets in the twiddle table and in the first FFT delay memory
  initial begin
    wait (passes > 0 && !reset);
    for (int flip = 0; flip < twiddle_flips; flip++)
      dut.g_twiddle[2].rom.g_block.table_memory[5][3 + 11 * flip] =
          !dut.g_twiddle[2].rom.g_block.table_memory[5][3 + 11 * flip];
  end

  // The lanes share the memory word, lane k's bits starting at k FFT_WORD.
  always @(posedge clk)
    for (int pass = 0; pass < passes; pass++)
      for (int lane = 0; lane < LANES; lane++)
        if (memory_flip_at[pass][lane] >= 0 && pass <= input_pass
            && cycle == start_time[pass] + memory_flip_at[pass][lane]) begin
          // the word that is read eight cycles later
          automatic logic [11:0] address =
              dut.g_fft[1].butterfly.g_memory.delay_memory.g_memory.read_address + 12'd8;
          automatic int flipped = lane * FFT_WORD;
          dut.g_fft[1].butterfly.g_memory.delay_memory.g_memory.g_block.memory[address][flipped] =
              !dut.g_fft[1].butterfly.g_memory.delay_memory.g_memory.g_block.memory[address][flipped];
          $display("pass %0d: flipped bit %0d of the first FFT delay memory", pass, flipped);
        end

  // output check
  int mismatches = 0;
  int lines_done [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    int line = -1;
    int bins_seen = 0;

    initial lines_done[lane] = 0;

    always @(posedge clk)
      if (!reset && out_valid[lane]) begin
        logic [OUT_BITS-1:0] expected;
        if (out_first[lane]) begin
          longint latency;
          line++;
          bins_seen = 0;
          latency = cycle - start_time[line];
          $display("lane %0d line %0d: out_first %0d cycles after pass_start", lane, line, latency);
          if (latency != longint'(dut.LANE_LATENCY)) begin
            $display("ERROR lane %0d line %0d: latency %0d, LANE_LATENCY %0d", lane, line, latency,
                     dut.LANE_LATENCY);
            mismatches++;
          end
        end
        if (line < 0 || line >= passes) $fatal(1, "lane %0d output outside any pass", lane);
        expected = case_expected[line][lane][bins_seen];
        if (out[lane].bin != BIN_BITS'(bins_seen) || (data_checked[line][lane]
            && ({out[lane].re, out[lane].im} != expected
                || out_exponent[lane] != EXPONENT_BITS'(case_exponent[line][lane])))) begin
          if (mismatches < 10)
            $display("ERROR lane %0d line %0d bin %0d: got bin %0d %h exponent %0d, expected %h exponent %0d",
                     lane, line, bins_seen, out[lane].bin, {out[lane].re, out[lane].im},
                     out_exponent[lane], expected, case_exponent[line][lane]);
          mismatches++;
        end
        if (out_last[lane]) begin
          if (bins_seen != (1 << case_log2n[line]) - 1) begin
            $display("ERROR lane %0d line %0d: out_last at bin %0d", lane, line, bins_seen);
            mismatches++;
          end
          if (out_flags[lane] != case_flags[line][lane]) begin
            $display("ERROR lane %0d line %0d: flags %h, expected %h", lane, line, out_flags[lane],
                     case_flags[line][lane]);
            mismatches++;
          end else begin
            $display("lane %0d line %0d: flags %h", lane, line, out_flags[lane]);
          end
          lines_done[lane]++;
        end
        bins_seen++;
      end
  end

  initial begin
    longint limit;
    int total;
    wait (passes > 0);
    limit = longint'(passes) * spacing + 40000;
    do begin
      @(posedge clk);
      total = 0;
      for (int lane = 0; lane < LANES; lane++) total += lines_done[lane];
    end while (total < LANES * passes && cycle < limit);
    repeat (10) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (lines_done[lane] != passes) begin
        $display("FAIL: lane %0d, %0d of %0d lines seen", lane, lines_done[lane], passes);
        $fatal(1);
      end
    if (mismatches != 0) begin
      $display("FAIL: %0d mismatches", mismatches);
      $fatal(1);
    end
    $display("PASS: %0d lines in each of %0d lanes, every bin and exponent equal to the model",
             passes, LANES);
    $finish;
  end

endmodule
