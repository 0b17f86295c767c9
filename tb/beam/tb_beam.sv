// Beam unit testbench: lanes, weights and schedule from a command file, line words out
`timescale 1ns / 1ps
module tb_beam
  import dbf_pkg::*;
#(
  parameter bit HALF_EVEN = 1'b0
);

`include "beam_signals.svh"
  logic word_ready = 1'b0;

  beam_unit #(.HALF_EVEN(HALF_EVEN)) dut (.*);

  // word sink at the framer's pace, one word in five cycles
  int words, sink_phase = 0, corrected_words = 0, line_singles = 0, line_doubles = 0;

  always @(posedge output_clock) begin
    if (word_valid && word_ready)
      $fwrite(words, "%0d %08h %0d\n", word_kind, word_data, word_uncorrectable);
    sink_phase <= sink_phase == 4 ? 0 : sink_phase + 1;
    word_ready <= sink_phase == 3;
  end

  always @(posedge clock) begin
    line_singles <= line_singles + int'(line_corrected);
    line_doubles <= line_doubles + int'(line_uncorrectable);
  end

  // Cycles from each departure to the staging of the first word after the header,
  // which sets the moment that the framer starts the line.
  int lead_cycles = 0, lead_words = 0;
  bit lead_counting = 1'b0;

  always @(posedge clock)
    if (depart) begin
      lead_counting = 1'b1;
      lead_cycles   = 0;
      lead_words    = 0;
    end else if (lead_counting) begin
      lead_cycles++;
      if (dut.staging_push && !dut.restart)
        lead_words++;
      if (lead_words == 5) begin
        $display("tb_beam: line lead %0d cycles", lead_cycles);
        lead_counting = 1'b0;
      end
    end

  // command player
  string commands_file, words_file, command;
  int    commands, count;
  logic [63:0] field [12];

  // upset one line buffer word of the departing line, in its bank of 2,048 and
  // in the array of the bits above the banks
  localparam int LINE_CODE_BITS = 2 * dbf_pkg::BEAM_WIDTH + beam_ecc_pkg::check_bits(2 * dbf_pkg::BEAM_WIDTH);
  localparam int LINE_BANK_BITS = LINE_CODE_BITS - LINE_CODE_BITS % 9;

  `define FLIP_BANK(line, bank) \
    dut.g_line[line].storage.g_bank[bank].ram.memory[bin % 2048] = \
      dut.g_line[line].storage.g_bank[bank].ram.memory[bin % 2048] ^ mask[LINE_BANK_BITS-1:0]

  `define FLIP_TOP(line) \
    dut.g_line[line].storage.g_top.top.memory[bin] = \
      dut.g_line[line].storage.g_top.top.memory[bin] ^ mask[$bits(dut.write_code)-1:LINE_BANK_BITS]

  // upset one weight store word, bank {lane, odd}
  logic [63:0] weight_word;

  function automatic logic [63:0] weight_memory(input int bank, input int address);
    case (bank)
      0:       return 64'(dut.weights.g_bank[0].ram.memory[address]);
      1:       return 64'(dut.weights.g_bank[1].ram.memory[address]);
      2:       return 64'(dut.weights.g_bank[2].ram.memory[address]);
      default: return 64'(dut.weights.g_bank[3].ram.memory[address]);
    endcase
  endfunction

  task automatic weight_upset(input int bank, input int address, input int position);
    logic [63:0] value;
    value = weight_memory(bank, address) ^ (64'h1 << position);
    case (bank)
      0:       dut.weights.g_bank[0].ram.memory[address] = value[$bits(dut.weights.write_code)-1:0];
      1:       dut.weights.g_bank[1].ram.memory[address] = value[$bits(dut.weights.write_code)-1:0];
      2:       dut.weights.g_bank[2].ram.memory[address] = value[$bits(dut.weights.write_code)-1:0];
      default: dut.weights.g_bank[3].ram.memory[address] = value[$bits(dut.weights.write_code)-1:0];
    endcase
  endtask

  task automatic flip(input int bin, input logic [63:0] mask);
    case ({dut.reader_buffer, 2'(bin / 2048)})
      3'd0: `FLIP_BANK(0, 0);
      3'd1: `FLIP_BANK(0, 1);
      3'd2: `FLIP_BANK(0, 2);
      3'd3: `FLIP_BANK(0, 3);
      3'd4: `FLIP_BANK(1, 0);
      3'd5: `FLIP_BANK(1, 1);
      3'd6: `FLIP_BANK(1, 2);
      default: `FLIP_BANK(1, 3);
    endcase
    if (dut.reader_buffer) `FLIP_TOP(1);
    else `FLIP_TOP(0);
  endtask

  initial begin
    if (!$value$plusargs("commands=%s", commands_file) || !$value$plusargs("words=%s", words_file))
      $fatal(1, "usage: +commands=FILE +words=FILE");
    commands = $fopen(commands_file, "r");
    words    = $fopen(words_file, "w");
    if (commands == 0 || words == 0)
      $fatal(1, "cannot open %s or %s", commands_file, words_file);
    start('0);

    while ($fscanf(commands, "%s", command) == 1) begin
      if (command != "D")
        lane_valid = '0;
      if (command != "W" && weight_write) begin
        @(negedge sram_clock);
        weight_write = 1'b0;
        repeat (4) @(negedge sram_clock);
      end
      case (command)
        "W": begin
          count = $fscanf(commands, "%h %h", field[0], field[1]);
          @(negedge sram_clock);
          weight_write   = 1'b1;
          weight_address = field[0][11:0];
          weight_data    = (2*WEIGHT_WIDTH)'(field[1]);
        end
        "S": begin
          count = $fscanf(commands, "%h %h %h %h %h %h %h %h %h", field[0], field[1], field[2],
                          field[3], field[4], field[5], field[6], field[7], field[8]);
          @(negedge clock);
          interval                     = '0;
          interval.pulse_count         = field[0];
          interval.window              = 13'(field[1]);
          interval.log2n               = 8'(field[2]);
          interval.replica             = 8'(field[3]);
          interval.weight_set          = 8'(field[4]);
          interval.channel_live        = 8'(field[5]);
          interval.flags               = FLAG_BITS'(field[6]);
          interval.norm_exponent       = 8'(field[7]);
          interval.weight_spacing_log2 = 4'(field[8]);
          line_start = 1'b1;
          @(negedge clock);
          line_start = 1'b0;
        end
        "D": begin
          count = $fscanf(commands, "%h %h %h %h %h %h %h %h %h %h", field[0], field[1], field[2],
                          field[3], field[4], field[5], field[6], field[7], field[8], field[9]);
          lane_valid = '1;
          pass       = 2'(field[0]);
          for (int lane = 0; lane < LANES; lane++) begin
            lane_data[lane].bin = BIN_BITS'(field[1]);
            lane_data[lane].re  = IFFT_OUT_WIDTH'(field[2 + 4*lane]);
            lane_data[lane].im  = IFFT_OUT_WIDTH'(field[3 + 4*lane]);
            out_exponent[lane]  = EXPONENT_BITS'(field[4 + 4*lane]);
            out_flags[lane]     = FLAG_BITS'(field[5 + 4*lane]);
          end
          @(negedge clock);
        end
        "G": begin
          count = $fscanf(commands, "%d", field[0]);
          repeat (field[0]) @(negedge clock);
        end
        "R": begin
          @(negedge clock);
          while (dut.read_state != 0 || dut.staging_count != 0)
            @(negedge clock);
        end
        "P": begin
          depart = 1'b1;
          @(negedge clock);
          depart = 1'b0;
        end
        "I": begin
          count = $fscanf(commands, "%d %h %d", field[0], field[1], field[2]);
          repeat (field[2]) @(negedge clock);
          // the double upset takes one bit of a bank and one of the top array
          if (field[0] == 1)
            flip(int'(field[1]), 64'h1 << 17);
          else
            flip(int'(field[1]), (64'h1 << 3) | (64'h1 << 55));
        end
        "E": begin
          count = $fscanf(commands, "%d %h %d", field[0], field[1], field[2]);
          weight_word = weight_memory(int'(field[0]), int'(field[1]));
          weight_upset(int'(field[0]), int'(field[1]), int'(field[2]));
        end
        "C": begin
          count = $fscanf(commands, "%d %h", field[0], field[1]);
          for (int cycle = 0; cycle < 30000 && weight_memory(int'(field[0]), int'(field[1])) != weight_word;
               cycle++)
            @(negedge sram_clock);
          if (weight_memory(int'(field[0]), int'(field[1])) != weight_word)
            $fatal(1, "tb_beam: scrubber left weight bank %0d word %0h upset", field[0], field[1]);
          $display("tb_beam: scrubber restored weight bank %0d word %0h", field[0], field[1]);
        end
        // A reset is released just after a rising edge, so the command that
        // follows acts in the first cycle out of reset.
        "X": begin
          count = $fscanf(commands, "%s %d", command, field[0]);
          case (command)
            "P": begin
              @(negedge clock);
              reset = 1'b1;
              repeat (field[0]) @(negedge clock);
              @(posedge clock);
              #0.5 reset = 1'b0;
            end
            "O": begin
              @(negedge output_clock);
              output_reset = 1'b1;
              repeat (field[0]) @(negedge output_clock);
              @(posedge output_clock);
              #0.5 output_reset = 1'b0;
            end
            default: begin
              @(negedge sram_clock);
              sram_reset = 1'b1;
              repeat (field[0]) @(negedge sram_clock);
              @(posedge sram_clock);
              #0.5 sram_reset = 1'b0;
            end
          endcase
        end
        default:
          $fatal(1, "unknown command %s", command);
      endcase
    end

    repeat (400) @(negedge output_clock);
    $fclose(words);
    $display("tb_beam: line buffer corrected %0d, uncorrectable %0d", line_singles, line_doubles);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tb_beam: time-out");
  end

endmodule
