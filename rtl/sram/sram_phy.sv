// ZBT SRAM pin pipeline with I/O registers and phase-shifted read capture
//
// A command presented in cycle t leaves the address and control registers at edge
// t+1, so the SRAM registers it at edge t+2. Write data leave their own register at
// edge t+3 for the SRAM to sample at t+4. Read data appear after edge t+3 and are
// sampled by capture_clock, whose phase the PLL sets inside the data valid window,
// then retimed on clock at edge t+4, four cycles after the command.
module sram_phy (
  input  logic        clock,
  input  logic        capture_clock,
  input  logic        reset,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [19:0] command_address,
  input  logic [71:0] command_data,

  output logic        read_valid,
  output logic [71:0] read_data,

  output logic [19:0] sram_address,
  output logic        sram_chip_enable_n,
  output logic        sram_write_enable_n,
  output logic        sram_advance_load_n,
  output logic [71:0] sram_dq_out,
  output logic        sram_dq_enable,
  output logic [8:0]  sram_dq_enable_lanes,
  input  logic [71:0] sram_dq_in
);

  // Address and control registers. syn_useioff asks the packer to place each
  // one in the I/O logic of its pin.
  (* syn_useioff *) logic [19:0] address_register;
  (* syn_useioff *) logic        chip_enable_register, write_enable_register, advance_load_register;

  assign sram_address        = address_register;
  assign sram_chip_enable_n  = chip_enable_register;
  assign sram_write_enable_n = write_enable_register;
  assign sram_advance_load_n = advance_load_register;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      chip_enable_register  <= 1'b1;
      write_enable_register <= 1'b1;
      advance_load_register <= 1'b0;
      address_register      <= '0;
    end else begin
      chip_enable_register  <= !command_valid;
      write_enable_register <= !(command_valid && command_write);
      advance_load_register <= 1'b0;
      address_register      <= command_address;
    end

  // write data, two cycles behind the address
  logic [1:0]  write_pending;
  logic [71:0] write_word [2];

  always_ff @(posedge clock or posedge reset)
    if (reset) write_pending <= '0;
    else       write_pending <= {write_pending[0], command_valid && command_write};

  // The drive enable leaves from a register of its own for each byte lane of pins.
  // One register reaching all 72 pads, which span the die's edge, missed the
  // turn-on budget by 5 ns. The copies sit in modules kept apart in synthesis,
  // since identical registers would otherwise be merged again.
  for (genvar lane = 0; lane < 9; lane++) begin : drive_enables
    (* keep_hierarchy *)
    sram_drive_enable copy (
      .clock, .reset, .enable (write_pending[1]), .drive (sram_dq_enable_lanes[lane]));
  end

  assign sram_dq_enable = sram_dq_enable_lanes[0];

  always_ff @(posedge clock) begin
    write_word[0] <= command_data;
    write_word[1] <= write_word[0];
    sram_dq_out   <= write_word[1];
  end

  // Read capture and retiming. The capture registers sit in the I/O logic of the
  // data pins. That cell has one clock for its input, output and tristate
  // registers, so the write data and the drive enable, on the SRAM clock, stay
  // in fabric registers.
  (* syn_useioff *) logic [71:0] captured;
  logic [2:0]  read_pending;

  always_ff @(posedge capture_clock)
    captured <= sram_dq_in;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      read_pending <= '0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], command_valid && !command_write};
      read_valid   <= read_pending[2];
    end

  always_ff @(posedge clock)
    read_data <= captured;

endmodule

// Drive enable register of one byte lane of SRAM data pins
/* verilator lint_off DECLFILENAME */
module sram_drive_enable (
  input  logic clock,
  input  logic reset,
  input  logic enable,
  output logic drive
);

  always_ff @(posedge clock or posedge reset)
    if (reset) drive <= 1'b0;
    else       drive <= enable;

endmodule
/* verilator lint_on DECLFILENAME */
