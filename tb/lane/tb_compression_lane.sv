// Compression lane testbench, every bin and exponent against the model
`timescale 1ns / 1ps

module tb_compression_lane;
  import dbf_pkg::*;

  localparam int MAX_PASSES = 4;
  localparam int OUT_BITS = 2 * IFFT_OUT_WIDTH;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic pass_start = 1'b0;
  logic [3:0] log2n = 4'd13;
  logic [12:0] window = '0;
  logic sample_read;
  iq12_t sample;
  logic [1:0] sample_parity;
  logic sample_empty;
  logic [12:0] replica_address;
  logic replica_read;
  logic [31:0] replica_data;
  logic replica_error = 1'b0;
  logic out_valid, out_first, out_last;
  lane_out_t out;
  logic [EXPONENT_BITS-1:0] out_exponent;
  logic [FLAG_BITS-1:0] out_flags;
  lane_pkg::twiddle_bus_t twiddle_out;
  lane_pkg::twiddle_bus_t twiddle_in = '0;

  always #5 clk = !clk;

  compression_lane dut (.*);

  // cases
  int passes;
  int spacing;
  int case_log2n [MAX_PASSES];
  int case_window [MAX_PASSES];
  logic [FLAG_BITS-1:0] case_flags [MAX_PASSES];
  logic [23:0] case_input [MAX_PASSES][N_MAX];
  logic [31:0] case_replica [MAX_PASSES][N_MAX];
  logic [OUT_BITS-1:0] case_expected [MAX_PASSES][N_MAX];
  logic [7:0] case_exponent [MAX_PASSES][1];
  logic [23:0] load_input [N_MAX];
  logic [31:0] load_replica [N_MAX];
  logic [OUT_BITS-1:0] load_expected [N_MAX];
  logic [7:0] load_exponent [1];
  int empty_at [MAX_PASSES];
  int parity_at [MAX_PASSES];
  int replica_error_at [MAX_PASSES];
  int memory_flip_at [MAX_PASSES];
  int twiddle_flips;
  bit data_checked [MAX_PASSES];

  initial begin
    string directory, key;
    int file, code;
    if (!$value$plusargs("passes=%d", passes)) passes = 1;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = PASS_SPACING;
    for (int pass = 0; pass < passes; pass++) begin
      key = $sformatf("case%0d=%%s", pass);
      if (!$value$plusargs(key, directory)) $fatal(1, "no +case%0d", pass);
      file = $fopen({directory, "/config.txt"}, "r");
      if (file == 0) $fatal(1, "cannot open %s/config.txt", directory);
      code = $fscanf(file, "%d %d", case_log2n[pass], case_window[pass]);
      if (code != 2) $fatal(1, "bad %s/config.txt", directory);
      $fclose(file);
      $readmemh({directory, "/input.hex"}, load_input, 0, case_window[pass] - 1);
      $readmemh({directory, "/replica.hex"}, load_replica, 0, (1 << case_log2n[pass]) - 1);
      $readmemh({directory, "/ifft_out.hex"}, load_expected, 0, (1 << case_log2n[pass]) - 1);
      $readmemh({directory, "/exponent.hex"}, load_exponent);
      case_input[pass] = load_input;
      case_replica[pass] = load_replica;
      case_expected[pass] = load_expected;
      case_exponent[pass] = load_exponent;
      key = $sformatf("empty%0d=%%d", pass);
      if (!$value$plusargs(key, empty_at[pass])) empty_at[pass] = -1;
      key = $sformatf("parity%0d=%%d", pass);
      if (!$value$plusargs(key, parity_at[pass])) parity_at[pass] = -1;
      key = $sformatf("replica_error%0d=%%d", pass);
      if (!$value$plusargs(key, replica_error_at[pass])) replica_error_at[pass] = -1;
      key = $sformatf("memory_flip%0d=%%d", pass);
      if (!$value$plusargs(key, memory_flip_at[pass])) memory_flip_at[pass] = -1;
      if (!$value$plusargs("twiddle_flips=%d", twiddle_flips)) twiddle_flips = 0;
      case_flags[pass] = '0;
      data_checked[pass] = 1'b1;
      if (empty_at[pass] >= 0) case_flags[pass][FLAG_COUNT] = 1'b1;
      if (parity_at[pass] >= 0) case_flags[pass][FLAG_PARITY] = 1'b1;
      if (replica_error_at[pass] >= 0) case_flags[pass][FLAG_STORE_DOUBLE] = 1'b1;
      // A flipped delay memory bit or a double twiddle error spoils the line
      // itself, so only its flags are compared.
      if (memory_flip_at[pass] >= 0) begin
        case_flags[pass][FLAG_PARITY] = 1'b1;
        data_checked[pass] = 1'b0;
      end
      if (twiddle_flips >= 2 && case_log2n[pass] == 13) begin
        case_flags[pass][FLAG_STORE_DOUBLE] = 1'b1;
        data_checked[pass] = 1'b0;
      end
      $display("pass %0d: %s N=%0d W=%0d exponent=%0d", pass, directory,
               1 << case_log2n[pass], case_window[pass], case_exponent[pass][0]);
    end
  end

  // stimulus
  longint start_time [MAX_PASSES];
  longint cycle = 0;
  int input_pass = -1;
  int fifo_count = 0;
  int fifo_index = 0;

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
      fifo_count = case_window[pass];
      fifo_index = 0;
      pass_start <= 1'b0;
      repeat (spacing - 1) @(posedge clk);
    end
  end

  // prefetch FIFO, one cycle read latency
  logic empty_hold = 1'b0;
  logic empty_done = 1'b0;

  assign sample_empty = fifo_count == 0 || empty_hold;

  // An injected empty cycle makes the lane pad one zero and leave the last
  // window sample unread, which the case's model input reproduces.
  always @(posedge clk) begin
    empty_hold <= 1'b0;
    if (pass_start) empty_done <= 1'b0;
    if (input_pass >= 0 && !empty_done && empty_at[input_pass] >= 0
        && fifo_index + int'(sample_read) == empty_at[input_pass]) begin
      empty_hold <= 1'b1;
      empty_done <= 1'b1;
    end
    if (sample_read) begin
      logic [23:0] word;
      if (sample_empty) $fatal(1, "read from an empty FIFO");
      word = case_input[input_pass][fifo_index];
      sample <= word;
      sample_parity <= {^word[23:12], ^word[11:0]};
      if (fifo_index == parity_at[input_pass]) sample_parity[0] <= !(^word[11:0]);
      fifo_index++;
      fifo_count--;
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
      dut.g_twiddle[2].g_own.rom.g_block.table_memory[5][3 + 11 * flip] =
          !dut.g_twiddle[2].g_own.rom.g_block.table_memory[5][3 + 11 * flip];
  end

  always @(posedge clk)
    for (int pass = 0; pass < passes; pass++)
      if (memory_flip_at[pass] >= 0 && pass <= input_pass
          && cycle == start_time[pass] + memory_flip_at[pass]) begin
        // the word that is read eight cycles later
        automatic logic [11:0] address =
            dut.g_fft[1].butterfly.g_memory.delay_memory.g_memory.read_address + 12'd8;
        dut.g_fft[1].butterfly.g_memory.delay_memory.g_memory.g_block.memory[address][0] =
            !dut.g_fft[1].butterfly.g_memory.delay_memory.g_memory.g_block.memory[address][0];
        $display("pass %0d: flipped a bit of the first FFT delay memory", pass);
      end

  // output check
  int line = -1;
  int bins_seen = 0;
  int mismatches = 0;
  int lines_done = 0;
  longint latency_seen = -1;

  always @(posedge clk)
    if (!reset && out_valid) begin
      logic [OUT_BITS-1:0] expected;
      if (out_first) begin
        longint latency;
        line++;
        bins_seen = 0;
        latency = cycle - start_time[line];
        $display("line %0d: out_first %0d cycles after pass_start", line, latency);
        if (latency != longint'(dut.LANE_LATENCY)) begin
          $display("ERROR line %0d: latency %0d, LANE_LATENCY %0d", line, latency, dut.LANE_LATENCY);
          mismatches++;
        end
      end
      if (line < 0 || line >= passes) $fatal(1, "output outside any pass");
      expected = case_expected[line][bins_seen];
      if (out.bin != BIN_BITS'(bins_seen) || (data_checked[line]
          && ({out.re, out.im} != expected || out_exponent != EXPONENT_BITS'(case_exponent[line][0])))) begin
        if (mismatches < 10)
          $display("ERROR line %0d bin %0d: got bin %0d %h exponent %0d, expected %h exponent %0d",
                   line, bins_seen, out.bin, {out.re, out.im}, out_exponent, expected,
                   case_exponent[line][0]);
        mismatches++;
      end
      if (out_last) begin
        if (bins_seen != (1 << case_log2n[line]) - 1) begin
          $display("ERROR line %0d: out_last at bin %0d", line, bins_seen);
          mismatches++;
        end
        if (out_flags != case_flags[line]) begin
          $display("ERROR line %0d: flags %h, expected %h", line, out_flags, case_flags[line]);
          mismatches++;
        end
        lines_done++;
      end
      bins_seen++;
    end

  initial begin
    longint limit;
    wait (passes > 0);
    limit = longint'(passes) * spacing + 40000;
    while (lines_done < passes && cycle < limit) @(posedge clk);
    repeat (10) @(posedge clk);
    if (lines_done != passes) begin
      $display("FAIL: %0d of %0d lines seen", lines_done, passes);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("FAIL: %0d mismatches", mismatches);
      $fatal(1);
    end
    $display("PASS: %0d lines, every bin and exponent equal to the model", passes);
    $finish;
  end

endmodule
