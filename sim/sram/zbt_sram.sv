// Two 1M x 36 pipelined ZBT (NoBL) SRAM parts on one address and control bus
//
// Read data leave TCO after the edge that follows the address and hold until TOH
// after the next one, and write data are sampled two edges after the address.
// ADV/LD# high continues the last access as a linear burst of four. Outside the
// read window the model drives a garbage pattern, so a capture clock set too early
// or too late reads wrong words.
`timescale 1ns/1ps
module zbt_sram #(
  parameter real          TCO     = 3.4,
  parameter real          TOH     = 1.5,
  parameter logic [71:0]  BLANK   = '0,
  parameter logic [71:0]  GARBAGE = 72'hA5_5A5A_A5A5_5A5A_A5A5
) (
  input  logic        clock,
  input  logic [19:0] address,
  input  logic        chip_enable_n,
  input  logic        write_enable_n,
  input  logic        advance_load_n,
  input  logic [71:0] dq_in,
  output logic [71:0] dq_out,
  output logic        dq_drive
);

  // The whole address space is held, with a flag for each word written, because
  // Icarus cannot read an associative array.
  logic [71:0] storage [1 << 20];
  bit          written [1 << 20];

  // access pipeline, index 0 is the access registered on the last edge
  logic        stage_active [2];
  logic        stage_write  [2];
  logic [19:0] stage_address [2];

  logic        burst_active = 1'b0, burst_write = 1'b0;
  logic [19:0] burst_address = '0;

  longint reads = 0, writes = 0;

  initial begin
    stage_active[0] = 1'b0;
    stage_active[1] = 1'b0;
    dq_out   = GARBAGE;
    dq_drive = 1'b0;
  end

  // backdoor access
  function automatic logic [71:0] peek(input logic [19:0] word_address);
    return written[word_address] ? storage[word_address] : BLANK;
  endfunction

  task automatic poke(input logic [19:0] word_address, input logic [71:0] word);
    storage[word_address] = word;
    written[word_address] = 1'b1;
  endtask

  task automatic flip(input logic [19:0] word_address, input logic [71:0] mask);
    storage[word_address] = peek(word_address) ^ mask;
  endtask

  // image lines are "address word" in hex, '#' starts a comment line
  task automatic load_image(input string path);
    int file, count;
    string line;
    logic [19:0] word_address;
    logic [71:0] word;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "zbt_sram: cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      count = $sscanf(line, "%h %h", word_address, word);
      if (count != 2) $fatal(1, "zbt_sram: bad image line '%s'", line);
      poke(word_address, word);
    end
    $fclose(file);
  endtask

  always @(posedge clock) begin
    logic        active, write;
    logic [19:0] word_address;

    // write data of the access two edges back
    if (stage_active[1] && stage_write[1]) begin
      poke(stage_address[1], dq_in);
      writes++;
    end

    // read data of the access one edge back, garbage between TOH and TCO
    dq_out   <= #(TOH) GARBAGE;
    dq_drive <= #(TOH) 1'b0;
    if (stage_active[0] && !stage_write[0]) begin
      dq_out   <= #(TCO) peek(stage_address[0]);
      dq_drive <= #(TCO) 1'b1;
      reads++;
    end

    // new access
    if (!advance_load_n) begin
      active       = !chip_enable_n;
      write        = !write_enable_n;
      word_address = address;
    end else begin
      active       = burst_active;
      write        = burst_write;
      word_address = {burst_address[19:2], burst_address[1:0] + 2'd1};
    end
    burst_active  = active;
    burst_write   = write;
    burst_address = word_address;

    stage_active[1]  = stage_active[0];
    stage_write[1]   = stage_write[0];
    stage_address[1] = stage_address[0];
    stage_active[0]  = active;
    stage_write[0]   = write;
    stage_address[0] = word_address;
  end

endmodule
