// SRAM port across resets: issued writes must land whole, and the pins drive the bus only for them
`timescale 1ns/1ps
module tb_sram_reset;
  import dbf_pkg::*;
  import secded_pkg::*;
  import capture_pkg::*;

  // clocks and resets as the top level makes them
  logic clk_ref = 0, reset_n = 0, soft_reset = 0;
  always #10 clk_ref = !clk_ref;

  logic out_edge_clock, processing_clock, sram_clock, control_clock;
  logic out_reset, processing_reset, sram_reset, sram_down, control_reset, pll_locked;
  logic [2:0] control_copy_reset;

  clock_reset clocks (
    .clk_ref, .clk_ref_control(clk_ref), .reset_n, .soft_reset,
    .out_edge_clk(out_edge_clock), .proc_clk(processing_clock), .sram_clk(sram_clock),
    .control_clk(control_clock),
    .out_reset, .proc_reset(processing_reset), .sram_reset, .sram_down, .control_reset,
    .control_copy_reset, .pll_locked);

  // corner turn with no capture and no staging, and a scrub walk of four words
  localparam logic [19:0] SCRUB_FIRST = 20'h10000;
  localparam logic [19:0] SCRUB_LAST  = 20'h10003;
  localparam logic [19:0] SCRUB_WORD  = 20'h10002;
  localparam logic [19:0] HOST_FIRST  = 20'h10100;

  logic [1:0] side_valid = '0, side_ready, side_held = '0;
  link_word_t side_word [2];
  `include "corner_turn_ports.svh"

  initial begin
    side_word[0] = '0;
    side_word[1] = '0;
  end

  corner_turn #(.SCRUB_FIRST(SCRUB_FIRST), .SCRUB_LAST(SCRUB_LAST)) dut (.*);

  // A released pin shows a pattern instead of the written data, so a write taken
  // from an undriven bus stores a wrong word even in a two-state simulator.
  localparam logic [71:0] UNDRIVEN = 72'hE7_1818_E7E7_1818_E7E7;
  logic [71:0] bus;

  for (genvar pin = 0; pin < 72; pin++) begin : pins
    assign bus[pin] = sram_dq_tristate[pin] ? UNDRIVEN[pin] : sram_dq_out[pin];
  end

  zbt_sram sram (
    .clock(sram_clock), .address(sram_address), .chip_enable_n(sram_chip_enable_n),
    .write_enable_n(sram_write_enable_n), .advance_load_n(sram_advance_load_n),
    .dq_in(bus), .dq_out(model_dq_out), .dq_drive(model_dq_drive));

  `include "part_response.svh"

  // Bus rule, checked between edges from the first one: the pins drive every data
  // pin exactly while the parts are due to take write data at the next edge, and
  // from power-up to the end of the first reset they select no part.
  bit released_once = 0;

  always @(posedge sram_clock)
    if (!sram_reset) released_once = 1;

  always @(negedge sram_clock) begin
    automatic bit taking = sram.stage_active[1] && sram.stage_write[1];
    if (sram_dq_tristate != {72{!taking}})
      fail($sformatf("bus driven on %h while the parts %s", ~sram_dq_tristate,
                     taking ? "take write data" : "take none"));
    if (!released_once && !sram_chip_enable_n) fail("a part selected before the first reset ended");
    if (sram_advance_load_n) fail("ADV/LD# high");
  end

  // the issue register, seen just after the edge that loads it
  function automatic bit issued(input logic write, input logic [19:0] address);
    return dut.command_valid && dut.command_write == write && dut.command_address == address;
  endfunction

  task automatic wait_issue(input logic write, input logic [19:0] address, input string name, output bit seen);
    seen = 0;
    for (int cycle = 0; cycle < 20_000 && !seen; cycle++) begin
      @(posedge sram_clock);
      #(0.1);
      seen = issued(write, address);
    end
    if (!seen) fail($sformatf("%s: never issued", name));
  endtask

  task automatic host_request(input logic write, input logic [19:0] address, input logic [63:0] data);
    @(negedge control_clock);
    host_write = write;
    host_address = address;
    host_data = data;
    host_valid = 1'b1;
    while (!host_ready) @(negedge control_clock);
    @(negedge control_clock);
    host_valid = 1'b0;
    host_write = 1'b1;
  endtask

  // One reset, starting 1.3 ns after an SRAM edge. The domain reset alone is forced
  // on the domain's reset net, so it reaches the domain in that very cycle. The soft
  // reset enters the reset synchronizer where CONTROL bit 0 does, held for 16 control
  // cycles.
  task automatic pulse_reset(input bit use_soft);
    #(1.3);
    if (use_soft) begin
      soft_reset = 1'b1;
      repeat (16) @(posedge control_clock);
      soft_reset = 1'b0;
    end else begin
      force sram_reset = 1'b1;
      repeat (12) @(posedge sram_clock);
      #(0.1);
      release sram_reset;
    end
    wait (!sram_reset);
  endtask

  // The word is checked as the reset ends, before the scrubber could write it again.
  task automatic settle();
    wait (!processing_reset);
    repeat (40) @(posedge sram_clock);
  endtask

  function automatic string reset_name(input bit use_soft);
    return use_soft ? "soft reset" : "SRAM reset";
  endfunction

  // A host request, and the reset in cycle t + offset, where t is the cycle in
  // which the request sits in the issue register
  task automatic request_then_reset(input logic write, input logic [19:0] address, input logic [63:0] data,
                                    input bit use_soft, input int offset, input string name);
    bit seen;
    fork
      host_request(write, address, data);
      begin
        wait_issue(write, address, name, seen);
        if (seen) begin
          repeat (offset) @(posedge sram_clock);
          pulse_reset(use_soft);
        end
      end
    join
  endtask

  // host write, then the reset in cycle t + offset of the issue register
  logic [19:0] host_words [$];
  logic [71:0] host_stored [$];

  task automatic host_write_case(input bit use_soft, input int offset, input int index);
    automatic logic [19:0] address = HOST_FIRST + 20'(index);
    automatic logic [63:0] data = {$urandom, $urandom};
    automatic string name = $sformatf("%s %0d cycles after a host write", reset_name(use_soft), offset);
    sram.poke(address, secded_72_64_encode(~data));
    request_then_reset(1'b1, address, data, use_soft, offset, name);
    if (sram.peek(address) !== secded_72_64_encode(data))
      fail($sformatf("%s: word %h holds %h, written %h", name, address, sram.peek(address),
                     secded_72_64_encode(data)));
    settle();
    host_words.push_back(address);
    host_stored.push_back(secded_72_64_encode(data));
  endtask

  // scrub write-back of a single error, then the reset in cycle t + offset
  logic [71:0] scrub_clean [4];

  task automatic scrub_case(input bit use_soft, input int offset, input int index);
    automatic logic [63:0] data = {$urandom, $urandom};
    automatic logic [71:0] word = secded_72_64_encode(data);
    automatic string name = $sformatf("%s %0d cycles after a scrub write-back", reset_name(use_soft), offset);
    bit seen;
    scrub_clean[SCRUB_WORD - SCRUB_FIRST] = word;
    sram.poke(SCRUB_WORD, word ^ (72'h1 << (index * 7 % 72)));
    wait_issue(1'b1, SCRUB_WORD, name, seen);
    if (!seen) return;
    if (dut.command_data !== word) fail($sformatf("%s: write-back of %h, expected %h", name, dut.command_data, word));
    repeat (offset) @(posedge sram_clock);
    pulse_reset(use_soft);
    if (sram.peek(SCRUB_WORD) !== word)
      fail($sformatf("%s: word %h holds %h, written back %h", name, SCRUB_WORD, sram.peek(SCRUB_WORD), word));
    settle();
  endtask

  // host read cut by the reset, then a read of the same word that must come back
  logic [63:0] response_word;
  int responses = 0;

  always @(posedge control_clock)
    if (host_response_valid && host_response_ready) begin
      responses++;
      response_word = host_response_data;
    end

  task automatic host_read_case(input bit use_soft, input int offset, input int index);
    automatic logic [19:0] address = HOST_FIRST + 20'h80 + 20'(index);
    automatic logic [63:0] data = {$urandom, $urandom};
    automatic string name = $sformatf("%s %0d cycles after a host read", reset_name(use_soft), offset);
    int responses_before;
    sram.poke(address, secded_72_64_encode(data));
    request_then_reset(1'b0, address, '0, use_soft, offset, name);
    settle();
    #(500);
    responses_before = responses;
    host_request(1'b0, address, '0);
    for (int waited = 0; responses == responses_before && waited < 200; waited++) #(10);
    if (responses == responses_before) fail($sformatf("%s: no answer to the read after the reset", name));
    else if (response_word !== data)
      fail($sformatf("%s: the read after the reset returned %h, expected %h", name, response_word, data));
  endtask

  initial begin
    for (int word = 0; word < 4; word++) begin
      scrub_clean[word] = secded_72_64_encode(64'h0F0F_0000_0000_0000 | 64'(word));
      sram.poke(SCRUB_FIRST + 20'(word), scrub_clean[word]);
    end
    #(1_000);
    reset_n = 1'b1;
    wait (pll_locked);
    wait (!sram_reset && !control_reset && !processing_reset);
    repeat (100) @(posedge sram_clock);

    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        host_write_case(kind[0], offset, kind * 8 + offset);
        scrub_case(kind[0], offset, kind * 8 + offset);
        if (offset < 6) host_read_case(kind[0], offset, kind * 8 + offset);
      end

    // no write went astray
    for (int word = 0; word < 4; word++)
      if (sram.peek(SCRUB_FIRST + 20'(word)) !== scrub_clean[word])
        fail($sformatf("scrub word %h holds %h, expected %h", SCRUB_FIRST + 20'(word),
                       sram.peek(SCRUB_FIRST + 20'(word)), scrub_clean[word]));
    foreach (host_words[index])
      if (sram.peek(host_words[index]) !== host_stored[index])
        fail($sformatf("host word %h changed to %h", host_words[index], sram.peek(host_words[index])));

    // every write that the parts took was one of these
    if (sram.writes != host_words.size() + 16)
      fail($sformatf("%0d SRAM writes, expected %0d", sram.writes, host_words.size() + 16));

    $display("resets: %0d host writes, 16 scrub write-backs and 12 host reads cut, %0d SRAM writes",
             host_words.size(), sram.writes);
    if (errors == 0) $display("PASS tb_sram_reset");
    else             $display("FAIL tb_sram_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("FAIL tb_sram_reset: time-out");
    $finish;
  end

endmodule
