// ZBT SRAM pin pipeline with every register in the I/O logic of its pin
//
// A command presented in cycle t leaves the address and control registers at edge
// t+1, so the SRAM registers it at edge t+2. Write data leave their own register at
// edge t+3 for the SRAM to sample at t+4. Read data appear after edge t+3 and are
// caught at edge t+4, four cycles after the command, by the input register of each
// data pin on the SRAM clock, inside the read window that the interface budget gives.
// A reset drops the reads in flight at once, but the pins finish every write that
// was presented before it. The arbiter presents no command while it is in reset.
module sram_phy (
  input  logic        clock,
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
  output logic [71:0] sram_dq_tristate,
  output logic        sram_dq_enable,
  input  logic [71:0] sram_dq_in
);

  // Address and control registers. syn_useioff asks the packer to place each
  // one in the I/O logic of its pin. Every pin register powers up at its reset
  // value, as the device configures it, because the pin reset comes only once the
  // SRAM clock runs.
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic [19:0] address_register = '0;
  (* syn_useioff *) logic        chip_enable_register = 1'b1, write_enable_register = 1'b1;
  (* syn_useioff *) logic        advance_load_register = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign sram_address        = address_register;
  assign sram_chip_enable_n  = chip_enable_register;
  assign sram_write_enable_n = write_enable_register;
  assign sram_advance_load_n = advance_load_register;

  // The pin registers take the reset four cycles late, at the edge at which the
  // last write presented before it releases the bus anyway. A reset that cut the
  // write earlier would leave the parts with no command or with an undriven bus.
  // The delay is cleared as soon as the reset ends, so a command presented in the
  // first cycle after it still reaches the pins.
  logic [3:0] reset_delay;
  logic       pin_reset;

  always_ff @(posedge clock or negedge reset)
    if (!reset) reset_delay <= '0;
    else        reset_delay <= {reset_delay[2:0], 1'b1};

  assign pin_reset = reset_delay[3];

  always_ff @(posedge clock or posedge pin_reset)
    if (pin_reset) begin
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
  /* verilator lint_off PROCASSINIT */
  logic [1:0]  write_pending = '0;
  /* verilator lint_on PROCASSINIT */
  logic [71:0] write_word [2];

  always_ff @(posedge clock or posedge pin_reset)
    if (pin_reset) write_pending <= '0;
    else       write_pending <= {write_pending[0], command_valid && command_write};

  always_ff @(posedge clock) begin
    write_word[0] <= command_data;
    write_word[1] <= write_word[0];
  end

  // Data pin registers. The I/O logic of a pin has one clock and one set/reset for
  // its input, output and tristate registers, so all three run on the SRAM clock
  // and share the late pin reset. The output and input registers take the reset only
  // for that reason. Each pin has a tristate register of its own in a module kept
  // apart in synthesis, since identical registers would otherwise be merged and
  // could then not sit in the pins' I/O logic.
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic [71:0] data_out = '0;
  (* syn_useioff *) logic [71:0] data_in = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock or posedge pin_reset)
    if (pin_reset) begin
      data_out <= '0;
      data_in  <= '0;
    end else begin
      data_out <= write_word[1];
      data_in  <= sram_dq_in;
    end

  for (genvar pin = 0; pin < 72; pin++) begin : tristates
    (* keep_hierarchy *)
    sram_pin_tristate register (
      .clock, .reset (pin_reset), .drive (write_pending[1]), .tristate (sram_dq_tristate[pin]));
  end

  assign sram_dq_out    = data_out;
  assign sram_dq_enable = !sram_dq_tristate[0];
  assign read_data      = data_in;

  logic [2:0] read_pending;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      read_pending <= '0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], command_valid && !command_write};
      read_valid   <= read_pending[2];
    end

endmodule

// Tristate register of one SRAM data pin, high while the pin is released
/* verilator lint_off DECLFILENAME */
module sram_pin_tristate (
  input  logic clock,
  input  logic reset,
  input  logic drive,
  output logic tristate
);

  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic released = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock or posedge reset)
    if (reset) released <= 1'b1;
    else       released <= !drive;

  assign tristate = released;

endmodule
/* verilator lint_on DECLFILENAME */
