// One copy of the control state: register bank, start acceptance and synchronizers
//
// Every flip-flop of a copy is inside this module, and its next state comes from
// the voted state, so triplication needs three instances and a majority voter on
// each state vector. The copy also synchronizes the level inputs from other clock
// domains on its own, and those are voted as well. The copy's one other output is
// the parity of its state, which a one-bit voter compares for the repair count. A
// single copy feeds its state and its synchronized inputs straight back.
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

  // levels from other clock domains, synchronized here and voted
  input  logic [7:0]                           trained,
  input  logic [1:0]                           slot_busy,
  input  logic                                 timebase_restarting,
  input  logic                                 sram_down,
  input  logic                                 host_writes_issued,
  output synced_t                              synced,
  input  synced_t                              synced_voted,

  // SPI port writes
  input  logic                                 write_valid,
  input  logic [15:0]                          write_address,
  input  logic [31:0]                          write_data,

  // library window
  input  logic                                 host_ready,
  input  logic                                 host_response_valid,
  input  logic                                 host_response_corrected,
  input  logic                                 host_response_double,
  input  logic [7:0]                           host_response_syndrome,

  // scrubber's progress from the SRAM domain
  input  logic                                 scrub_valid,
  input  logic [19:0]                          scrub_address,
  input  logic [31:0]                          scrub_passes,

  // lane events
  input  logic [1:0]                           side_reset,
  input  logic                                 feed_pending,
  input  logic [2:0]                           feed_lane,
  input  logic                                 feed_ok,
  input  logic [7:0]                           header_byte,
  input  logic                                 stamp_event,
  input  logic [SHORT_STAMP_BITS-1:0]          stamp,
  input  logic                                 epoch_event,
  input  logic [EPOCH_BITS-1:0]                epoch,

  // accepted interval taken
  input  logic                                 processing_ready,
  input  logic                                 sram_ready
);

  // synchronizers
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    sync_bit trained_sync (.clock, .reset, .in (trained[lane]), .out (synced.trained[lane]));
  end

  for (genvar slot = 0; slot < 2; slot++) begin : slots
    sync_bit busy_sync (.clock, .reset, .in (slot_busy[slot]), .out (synced.slot_busy[slot]));
  end

  sync_bit #(.RESET_VALUE(1'b1)) restart_sync (
    .clock, .reset, .in (timebase_restarting), .out (synced.timebase_restart));

  // The SRAM domain is seen as in reset from the moment a cause of its reset rises
  // until that reset ends, as the library crossings see it.
  sync_bit #(.RESET_VALUE(1'b1)) sram_reset_sync (
    .clock, .reset (sram_down), .in (1'b0), .out (synced.sram_resetting));

  sync_bit issued_sync (
    .clock, .reset, .in (host_writes_issued), .out (synced.host_writes_issued));

  register_bank bank (
    .clock, .reset,
    .voted (bank_voted), .state (bank_state),
    .write_valid, .write_address, .write_data, .host_ready,
    .host_response_valid, .host_response_corrected, .host_response_double, .host_response_syndrome,
    .sram_resetting (synced_voted.sram_resetting), .writes_issued (synced_voted.host_writes_issued),
    .scrub_valid, .scrub_address, .scrub_passes
  );

  start_accept accept (
    .clock, .reset,
    .voted (accept_voted), .state (accept_state),
    .trained (synced_voted.trained), .side_reset,
    .feed_pending, .feed_lane, .feed_ok, .header_byte, .stamp_event, .stamp, .epoch_event, .epoch,
    .timebase_restart (synced_voted.timebase_restart), .slot_busy (synced_voted.slot_busy),
    .processing_ready, .sram_ready
  );

  // A single upset flips the parity of its own copy alone. The tree sits in the copy's
  // region beside the flip-flops it reads, and only its one bit travels to a voter.
  assign parity = ^{bank_state, accept_state};

endmodule
