// One copy of the control state: register bank and start acceptance
//
// Every flip-flop of a copy is inside this module, and its next state comes from
// the voted state, so triplication needs three instances and a majority voter on
// each state vector. The copy has no other output, because every output of the
// control is a bit of the voted state. A single copy feeds its state straight back.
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
    .stamp_event, .stamp, .epoch_event, .epoch, .timebase_restart,
    .processing_ready, .sram_ready
  );

endmodule
