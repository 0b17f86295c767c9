// Dual-clock FIFO and handshake testbench, random traffic with resets, clears and upsets
`timescale 1ns/1ps
module tb_async_fifo #(parameter bit OUTPUT_REGISTER = 1'b0);

  localparam int WIDTH = 26;
  localparam int DEPTH = 16;

  logic write_clock = 0, read_clock = 0;
  logic write_reset = 1, read_reset = 1;
  logic write_clear = 0;
  logic write_valid = 0, read_ready = 0;
  logic [WIDTH-1:0] write_data = '0, read_data;
  logic write_ready, read_valid;
  logic [1:0] read_error;
  logic [$clog2(DEPTH):0] write_count, read_count;

  always #4.17 write_clock = !write_clock;
  always #3.33 read_clock  = !read_clock;

  async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .FIELDS(2), .OUTPUT_REGISTER(OUTPUT_REGISTER)) dut (.*);

  // handshake under the same clocks
  logic hs_source_valid = 0, hs_source_ready, hs_destination_valid, hs_destination_ready = 0;
  logic [31:0] hs_source_data = '0, hs_destination_data;

  handshake #(.WIDTH(32)) hs (
    .source_clock(write_clock), .source_reset(write_reset),
    .source_valid(hs_source_valid), .source_data(hs_source_data), .source_ready(hs_source_ready),
    .destination_clock(read_clock), .destination_reset(read_reset),
    .destination_valid(hs_destination_valid), .destination_data(hs_destination_data),
    .destination_ready(hs_destination_ready));

  logic [WIDTH-1:0] expected [$];
  logic [31:0] hs_expected [$];
  int errors = 0, words = 0, hs_words = 0, parity_seen = 0;
  logic [WIDTH-1:0] next_word = '0;
  logic [31:0] next_message = 32'h1000;
  bit inject = 0, injected = 0;
  bit checking = 1;
  int clears = 0;

  // writer, a clear keeps only the word offered with it
  always @(posedge write_clock) begin
    if (write_clear && !write_reset) begin
      expected.delete();
      clears++;
    end
    if (write_valid && write_ready) begin
      expected.push_back(write_data);
      next_word = next_word + 26'h0123457;
    end
    write_valid <= ($urandom % 4) != 0;
    write_data  <= next_word;
    if (write_valid && write_ready) write_data <= next_word;

    if (hs_source_valid && hs_source_ready) begin
      hs_expected.push_back(hs_source_data);
      next_message = next_message + 1;
    end
    hs_source_valid <= ($urandom % 3) == 0;
    hs_source_data  <= next_message;
  end

  // reader
  always @(posedge read_clock) begin
    if (read_valid && read_ready) begin
      if (read_error != 0) begin
        parity_seen++;
        void'(expected.pop_front());
      end else if (expected.size() == 0) begin
        if (checking) begin
          $display("ERROR fifo word %h with nothing expected", read_data);
          errors++;
        end
      end else begin
        logic [WIDTH-1:0] want;
        want = expected.pop_front();
        if (read_data !== want && checking) begin
          $display("ERROR fifo word %h expected %h", read_data, want);
          errors++;
        end
        words++;
      end
    end
    // a slow reader in every other 5 us keeps the FIFO full for a while
    read_ready <= ($urandom % 100) < ((($time / 5000) % 2) ? 15 : 70);

    if (hs_destination_valid && hs_destination_ready) begin
      if (hs_expected.size() == 0 || hs_destination_data !== hs_expected[0]) begin
        $display("ERROR handshake word %h", hs_destination_data);
        errors++;
      end else begin
        void'(hs_expected.pop_front());
        hs_words++;
      end
    end
    hs_destination_ready <= ($urandom % 2) == 0;
  end

  int full_cycles = 0;
  always @(posedge write_clock) if (!write_reset && !write_ready && write_count == DEPTH) full_cycles++;

  // no transfer in reset
  always @(posedge write_clock)
    if (write_reset && (write_ready || hs_source_ready)) begin
      $display("ERROR write side ready in reset");
      errors++;
    end
  always @(posedge read_clock)
    if (read_reset && (read_valid || hs_destination_valid)) begin
      $display("ERROR read side valid in reset");
      errors++;
    end

  task automatic flush_expected();
    expected.delete();
    hs_expected.delete();
  endtask

  initial begin
    #50 write_reset = 0;
    #10 read_reset = 0;
    #20000;

    // write side reset in mid-traffic
    @(negedge write_clock) write_reset = 1;
    flush_expected();
    #40 @(negedge write_clock) write_reset = 0;
    #20000;

    // read side reset in mid-traffic
    @(negedge read_clock) read_reset = 1;
    flush_expected();
    #40 @(negedge read_clock) read_reset = 0;
    #20000;

    // upset in a stored word
    wait (dut.read_count > 2);
    @(negedge write_clock);
    dut.memory[dut.read_binary[3:0] + 4'd1][3] = !dut.memory[dut.read_binary[3:0] + 4'd1][3];
    #20000;

    // clear with the FIFO full, which must still take the word offered with it
    wait (write_count == DEPTH);
    @(negedge write_clock) write_clear = 1;
    @(negedge write_clock) write_clear = 0;
    #20000;

    // Upset in the read pointer: words are lost or repeated until the next clear,
    // after which every word must arrive again.
    @(negedge read_clock);
    checking = 0;
    dut.read_binary[2] = !dut.read_binary[2];
    #5000;
    @(negedge write_clock) write_clear = 1;
    @(negedge write_clock) write_clear = 0;
    #200;
    checking = 1;
    #20000;

    if (clears != 2) begin
      $display("ERROR %0d clears seen, expected 2", clears);
      errors++;
    end
    if (parity_seen != 1) begin
      $display("ERROR parity errors seen %0d, expected 1", parity_seen);
      errors++;
    end
    if (full_cycles < 100) begin
      $display("ERROR the FIFO was full for only %0d cycles", full_cycles);
      errors++;
    end
    if (words < 1000 || hs_words < 100) begin
      $display("ERROR too little traffic: %0d words, %0d messages", words, hs_words);
      errors++;
    end
    $display("fifo words %0d, handshake messages %0d, parity errors %0d", words, hs_words, parity_seen);
    if (errors == 0) $display("PASS tb_async_fifo");
    else             $display("FAIL tb_async_fifo: %0d errors", errors);
    $finish;
  end

endmodule
