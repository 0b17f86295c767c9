// One copy of the control state: register bank and start acceptance
//
// Every flip-flop of a copy is inside this module, and its next state comes from
// the voted state, so triplication needs three instances and a majority voter on
// each state vector. Every output of the control is a bit of the voted state, so
// the copy's one other output is the parity of its state, which a one-bit voter
// compares for the repair count. A single copy feeds its state straight back.
module control_copy
  import dbf_pkg::*;
  import control_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset,

  input  bank_state_t                          bank_voted,
  output bank_state_t                          bank_state,
  input  accept_state_t                        accept_voted,
  output accept_state_t                        accept_state,
  output logic                                 parity,

  // SPI port writes
  input  logic                                 write_valid,
  input  logic [15:0]                          write_address,
  input  logic [31:0]                          write_data,

  // library window
  input  logic                                 host_ready,

  // lane events
  input  logic [7:0]                           counted,
  input  logic                                 header_active,
  input  logic [2:0]                           header_lane,
  input  logic [7:0]                           header_byte,
  input  logic                                 header_crc_ok,
  input  logic                                 stamp_event,
  input  logic [SHORT_STAMP_BITS-1:0]          stamp,
  input  logic                                 epoch_event,
  input  logic [EPOCH_BITS-1:0]                epoch,
  input  logic                                 timebase_restart,
  input  logic [1:0]                           slot_busy,

  // accepted interval taken
  input  logic                                 processing_ready,
  input  logic                                 sram_ready
);

  register_bank bank (
    .clock, .reset,
    .voted (bank_voted), .state (bank_state),
    .write_valid, .write_address, .write_data, .host_ready
  );

  start_accept accept (
    .clock, .reset,
    .voted (accept_voted), .state (accept_state),
    .counted, .header_active, .header_lane, .header_byte, .header_crc_ok,
    .stamp_event, .stamp, .epoch_event, .epoch, .timebase_restart, .slot_busy,
    .processing_ready, .sram_ready
  );

  // A single upset flips the parity of its own copy alone. The tree sits in the copy's
  // region beside the flip-flops it reads, and only its one bit travels to a voter.
  assign parity = ^{bank_state, accept_state};

endmodule
