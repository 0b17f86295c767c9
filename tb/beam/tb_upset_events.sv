// Upset events of the weight store and the output FIFO, from the beam unit through
// the output word side, as dbf_top takes them to the upset counters
`timescale 1ns / 1ps
module tb_upset_events;
  import dbf_pkg::*;

  localparam int WINDOW  = 40;
  localparam int SPACING = 3;
  localparam int WEIGHT_CODE_BITS = 2 * WEIGHT_WIDTH + beam_ecc_pkg::check_bits(2 * WEIGHT_WIDTH);

`include "beam_signals.svh"
  logic word_ready;

  beam_unit dut (.*);

  // output word side, with a serializer take every fifth word clock
  logic       symbol_take = 1'b0;
  logic [9:0] symbol [2];
  logic       word_single, word_double, line_flagged;
  int         take_phase = 0;

  output_word_side word_side (
    .clock (output_clock), .reset (output_reset),
    .word_valid, .word_kind, .word_data, .word_corrected, .word_uncorrectable, .word_ready,
    .symbol_take, .symbol, .word_single, .word_double, .line_flagged
  );

  always @(posedge output_clock) begin
    take_phase  <= take_phase == 4 ? 0 : take_phase + 1;
    symbol_take <= take_phase == 4;
  end

  // event pulses as the crossings into the control domain see them
  int store_singles = 0, store_doubles = 0, fifo_singles = 0, fifo_doubles = 0, flagged = 0;
  int popped_singles = 0, popped_doubles = 0;
  logic [15:0] trailer_flags = '0;

  always @(posedge clock) begin
    store_singles <= store_singles + int'(store_corrected);
    store_doubles <= store_doubles + int'(store_uncorrectable);
  end

  always @(posedge output_clock) begin
    fifo_singles   <= fifo_singles + int'(word_single);
    fifo_doubles   <= fifo_doubles + int'(word_double);
    flagged        <= flagged + int'(line_flagged);
    popped_singles <= popped_singles + int'(word_valid && word_ready && word_corrected);
    popped_doubles <= popped_doubles + int'(word_valid && word_ready && word_uncorrectable);
    if (word_valid && word_ready && word_kind == 2'd2)
      trailer_flags <= trailer_flags | word_data[15:0];
  end

  int errors = 0;

  task automatic check(input string name, input int value, input int wanted);
    if (value != wanted) begin
      $display("ERROR %s: %0d, expected %0d", name, value, wanted);
      errors++;
    end else
      $display("%s: %0d", name, value);
  endtask

  task automatic flip_weight(input int bank, input int word, input logic [WEIGHT_CODE_BITS-1:0] mask);
    case (bank)
      0:       dut.weights.g_bank[0].ram.memory[word] = dut.weights.g_bank[0].ram.memory[word] ^ mask;
      1:       dut.weights.g_bank[1].ram.memory[word] = dut.weights.g_bank[1].ram.memory[word] ^ mask;
      2:       dut.weights.g_bank[2].ram.memory[word] = dut.weights.g_bank[2].ram.memory[word] ^ mask;
      default: dut.weights.g_bank[3].ram.memory[word] = dut.weights.g_bank[3].ram.memory[word] ^ mask;
    endcase
  endtask

  // a FIFO word well behind the head, so that it is still to be read
  task automatic flip_fifo(input int distance, input logic [43:0] mask);
    int slot;
    slot = (int'(dut.output_fifo.read_binary) + distance) % 32;
    dut.output_fifo.memory[slot] = dut.output_fifo.memory[slot] ^ mask;
  endtask

  initial begin
    start(8'd30);

    // breakpoints 0 to 6 of every channel, 1.0 and a small imaginary part
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 0; index < 7; index++) begin
        @(negedge sram_clock);
        weight_write   = 1'b1;
        weight_address = 12'(channel * 512 + index);
        weight_data    = {18'(1 << WEIGHT_FRAC), 18'(index * 64 + channel)};
      end
    @(negedge sram_clock) weight_write = 1'b0;
    repeat (10) @(negedge sram_clock);

    // A single in breakpoint 2 of channel A (bank 0, word 1), read for 16 bins, and
    // a double in two check bits of breakpoint 3 of channel F (bank 3, word 257).
    flip_weight(0, 1, WEIGHT_CODE_BITS'(1) << 4);
    flip_weight(3, 257, WEIGHT_CODE_BITS'(3) << (2 * WEIGHT_WIDTH));

    @(negedge clock);
    interval.pulse_count         = 32'd77;
    interval.window              = 13'(WINDOW);
    interval.log2n               = 8'd11;
    interval.channel_live        = 8'hFF;
    interval.norm_exponent       = 8'sd30;
    interval.weight_spacing_log2 = 4'(SPACING);
    line_start = 1'b1;
    @(negedge clock);
    line_start = 1'b0;
    for (int pass_number = 0; pass_number < 4; pass_number++) begin
      for (int bin = 0; bin < WINDOW + 4; bin++) begin
        lane_valid = '1;
        pass       = 2'(pass_number);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_data[lane].bin = BIN_BITS'(bin);
          lane_data[lane].re  = IFFT_OUT_WIDTH'(bin * 1000 + lane * 77 - 9000);
          lane_data[lane].im  = IFFT_OUT_WIDTH'(3000 - bin * 500 + pass_number * 11);
        end
        @(negedge clock);
      end
      lane_valid = '0;
      repeat (24) @(negedge clock);
    end

    // depart, then a single and a double in output FIFO words while the line waits
    depart = 1'b1;
    @(negedge clock);
    depart = 1'b0;
    wait (dut.output_count >= 20);
    @(negedge output_clock);
    flip_fifo(8, 44'h1 << 9);
    flip_fifo(16, (44'h1 << 38) | (44'h1 << 41));

    repeat (600) @(negedge output_clock);
    check("weight store singles counted", store_singles, 1);
    check("weight store doubles counted", store_doubles, 1);
    check("output FIFO singles at the beam unit's port", popped_singles, 1);
    check("output FIFO doubles at the beam unit's port", popped_doubles, 1);
    check("output FIFO singles counted", fifo_singles, 1);
    check("output FIFO doubles counted", fifo_doubles, 1);
    check("flagged lines", flagged, 1);
    check("store double flag in the trailer", int'(trailer_flags[FLAG_STORE_DOUBLE]), 1);
    if (errors == 0) $display("PASS tb_upset_events");
    else             $display("FAIL tb_upset_events: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_upset_events: time-out");
  end

endmodule
