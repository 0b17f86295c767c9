// SRAM pin pipeline against the ZBT model, random reads and writes back to back
`timescale 1ns/1ps
module tb_sram_phy;

  logic clock = 0, reset = 1;
  always #3.333 clock = !clock;

  logic        command_valid = 0, command_write = 0;
  logic [19:0] command_address = '0;
  logic [71:0] command_data = '0;
  logic        read_valid;
  logic [71:0] read_data;
  logic [19:0] sram_address;
  logic        sram_chip_enable_n, sram_write_enable_n, sram_advance_load_n, sram_dq_enable;
  logic [71:0] sram_dq_tristate;
  logic [71:0] sram_dq_out, sram_dq_in, model_dq_out;
  logic        model_dq_drive;

  sram_phy dut (.*);

  zbt_sram sram (
    .clock, .address(sram_address), .chip_enable_n(sram_chip_enable_n),
    .write_enable_n(sram_write_enable_n), .advance_load_n(sram_advance_load_n),
    .dq_in(sram_dq_out), .dq_out(model_dq_out), .dq_drive(model_dq_drive));

  assign sram_dq_in = model_dq_drive ? model_dq_out : 72'h3C_C3C3_3C3C_C3C3_3C3C;

  logic [71:0] shadow [16];

  // the image sits in tests/cases/sram, found from this file's own path
  localparam logic [19:0] image_address [3] = '{20'h10400, 20'hFFFFF, 20'h00020};
  localparam logic [71:0] image_word [3] =
    '{72'h01_2345_6789_ABCD_EF01, 72'hFF_00FF_00FF_00FF_00FF, 72'hA5_A5A5_A5A5_A5A5_A5A5};

  function automatic string image_path();
    string source = `__FILE__;
    return {source.substr(0, source.len() - 23), "tests/cases/sram/zbt_image.txt"};
  endfunction
  logic [71:0] expected [$];
  int errors = 0, reads = 0;

  always @(posedge clock)
    if (read_valid) begin
      reads++;
      if (expected.size() == 0) begin
        $display("ERROR read data with no read in flight");
        errors++;
      end else begin
        automatic logic [71:0] want = expected.pop_front();
        if (read_data !== want) begin
          $display("ERROR %0t read %h expected %h", $time, read_data, want);
          errors++;
        end
      end
    end

  initial begin
    for (int word = 0; word < 16; word++) begin
      shadow[word] = {8'(word), 64'(word) * 64'h9E37_79B9_7F4A_7C15};
      sram.poke(20'(word), shadow[word]);
    end
    // library image loaded through the backdoor, then read through the pins
    sram.load_image(image_path());
    foreach (image_address[index])
      if (sram.peek(image_address[index]) !== image_word[index]) begin
        $display("ERROR image word %h is %h", image_address[index], sram.peek(image_address[index]));
        errors++;
      end
    #20 reset = 0;
    foreach (image_address[index]) begin
      @(posedge clock);
      command_valid   <= 1'b1;
      command_write   <= 1'b0;
      command_address <= image_address[index];
      expected.push_back(image_word[index]);
    end
    repeat (4000) begin
      @(posedge clock);
      command_valid   <= ($urandom % 5) != 0;
      command_write   <= ($urandom % 2) == 0;
      command_address <= 20'($urandom % 16);
      command_data    <= {$urandom, $urandom, $urandom};
      #1;
      if (command_valid) begin
        if (command_write) shadow[command_address[3:0]] = command_data;
        else               expected.push_back(shadow[command_address[3:0]]);
      end
    end
    @(posedge clock) command_valid <= 1'b0;
    repeat (10) @(posedge clock);
    if (expected.size() != 0) begin
      $display("ERROR %0d reads never returned", expected.size());
      errors++;
    end
    if (reads < 1000) begin
      $display("ERROR only %0d reads", reads);
      errors++;
    end
    $display("phy reads checked %0d", reads);
    if (errors == 0) $display("PASS tb_sram_phy");
    else             $display("FAIL tb_sram_phy: %0d errors", errors);
    $finish;
  end

endmodule
