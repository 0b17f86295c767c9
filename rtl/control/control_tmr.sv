// Three control copies with majority voters on their state
//
// Every copy computes its next state from the voted state, so an upset in one copy
// is outvoted at once and overwritten by the majority at the next clock edge. The
// copies and the voters stay separate hierarchy through synthesis, and each copy
// has its own reset synchronizer, its own synchronizers of the level inputs and its
// own feed register for the header byte and lane stamp. Every output but
// copies_differ is a voted bit, or a decode of voted bits, and goes straight to the
// crossings and ports, because a register behind the voters would be a single
// unprotected copy.
module control_tmr
  import dbf_pkg::*;
  import control_pkg::*;
(
  input  logic                                 clock,
  input  logic [2:0]                           reset,

  // SPI port
  input  logic                                 write_valid,
  input  logic [15:0]                          write_address,
  input  logic [31:0]                          write_data,
  input  logic [15:0]                          read_address,
  output logic [31:0]                          read_data,

  // levels from other clock domains
  input  logic [7:0]                           trained,
  input  logic [1:0]                           slot_busy,
  input  logic                                 timebase_restarting,
  input  logic                                 sram_down,
  input  logic                                 host_writes_issued,
  output logic [7:0]                           trained_voted,

  // status
  input  host_status_t                         host_status,
  input  logic [1:0]                           side_lost,
  input  logic [7:0][1:0]                      training,
  input  logic                                 golden_image,
  input  logic                                 scrub_valid,
  input  logic [19:0]                          scrub_address,
  input  logic [31:0]                          scrub_passes,
  output logic                                 soft_reset,

  // library window
  output logic                                 host_valid,
  output logic                                 host_read_pending,
  output logic                                 host_write,
  output logic [19:0]                          host_address,
  output logic [63:0]                          host_data,
  input  logic                                 host_ready,
  input  logic                                 host_response_valid,
  input  logic                                 host_response_corrected,
  input  logic                                 host_response_double,
  input  logic [7:0]                           host_response_syndrome,

  // lane events
  input  logic [1:0]                           side_reset,
  output logic [3:0]                           header_rotation,
  output logic [2:0]                           stamp_turn,
  input  logic                                 feed_pending,
  input  logic [2:0]                           feed_lane,
  input  logic                                 feed_ok,
  input  logic [7:0]                           feed_byte,
  output logic                                 header_busy,
  output logic [7:0]                           header_lanes,
  input  logic                                 offer_valid,
  input  logic [SHORT_STAMP_BITS-1:0]          offer_stamp,
  output logic                                 stamp_event,
  input  logic                                 epoch_event,
  input  logic [EPOCH_BITS-1:0]                epoch,
  output logic [7:0]                           header_seen,

  // descriptor
  output interval_t                            descriptor,
  output logic                                 processing_valid,
  input  logic                                 processing_ready,
  output logic                                 sram_valid,
  input  logic                                 sram_ready,

  // a copy that differs from the others, for the repair count
  output logic                                 copies_differ
);

  bank_state_t   bank_voted;
  accept_state_t accept_voted;
  synced_t       synced_voted;
  feed_t         feed_voted;
  logic          feed_differ;

  (* keep *) bank_state_t   [2:0] bank_state;
  (* keep *) accept_state_t [2:0] accept_state;
  (* keep *) synced_t       [2:0] synced;
  (* keep *) feed_t         [2:0] feed_state;
  (* keep *) logic          [2:0] parity;

  // Header byte and lane stamp, one register per copy, reset with that copy. They sit
  // beside the feeder's multiplexers and not in the copies, because the multiplexers
  // and a route to the three copy regions do not fit in one control cycle.
  for (genvar index = 0; index < 3; index++) begin : feeds
    feed_t state;

    always_ff @(posedge clock or posedge reset[index])
      if (reset[index]) state <= '0;
      else              state <= {feed_byte, offer_valid, offer_stamp};

    assign feed_state[index] = state;
  end

  // copies
  for (genvar index = 0; index < 3; index++) begin : copies
    (* keep, keep_hierarchy *)
    control_copy copy (
      .clock, .reset (reset[index]),
      .bank_voted, .bank_state (bank_state[index]),
      .accept_voted, .accept_state (accept_state[index]), .parity (parity[index]),
      .trained, .slot_busy, .timebase_restarting, .sram_down, .host_writes_issued,
      .synced (synced[index]), .synced_voted,
      .write_valid, .write_address, .write_data, .host_ready,
      .host_response_valid, .host_response_corrected, .host_response_double, .host_response_syndrome,
      .scrub_valid, .scrub_address, .scrub_passes,
      .side_reset, .feed_pending, .feed_lane, .feed_ok,
      .header_byte (feed_voted.header_byte), .stamp_event, .stamp (feed_voted.offered_stamp),
      .epoch_event, .epoch,
      .processing_ready, .sram_ready
    );
  end

  // state feedback and feeds
  /* verilator lint_off PINCONNECTEMPTY */
  (* keep_hierarchy *)
  voter #(.WIDTH($bits(bank_state_t))) bank_voter (.copies (bank_state), .differ (), .voted (bank_voted));

  (* keep_hierarchy *)
  voter #(.WIDTH($bits(accept_state_t))) accept_voter (.copies (accept_state), .differ (), .voted (accept_voted));

  (* keep_hierarchy *)
  voter #(.WIDTH($bits(feed_t)), .COMPARE(1'b1)) feed_voter (
    .copies (feed_state), .voted (feed_voted), .differ (feed_differ));

  (* keep_hierarchy *)
  voter #(.WIDTH($bits(synced_t))) sync_voter (
    .copies (synced), .differ (), .voted (synced_voted));

  // Repair flag from the copies' state parities. A copy reset by an upset in its own
  // synchronizer differs through its reset first.
  logic parity_differ;

  (* keep_hierarchy *)
  voter #(.WIDTH(1), .COMPARE(1'b1)) parity_voter (.copies (parity), .voted (), .differ (parity_differ));
  /* verilator lint_on PINCONNECTEMPTY */

  assign copies_differ = parity_differ || feed_differ || reset[0] != reset[1] || reset[1] != reset[2];

  // outputs
  assign soft_reset          = bank_voted.soft_reset;
  assign host_valid          = bank_voted.request;
  assign host_write          = bank_voted.request_write;
  assign host_address        = bank_voted.library_address;
  assign host_data           = {bank_voted.library_high, bank_voted.library_low};
  assign host_read_pending   = bank_voted.read_pending;
  assign trained_voted       = synced_voted.trained;
  assign header_seen         = accept_voted.seen;
  assign header_rotation     = accept_voted.rotation;
  assign header_busy         = accept_voted.header_busy;
  assign header_lanes        = accept_voted.header_lanes;
  assign stamp_turn          = accept_voted.stamp_turn;
  assign stamp_event         = feed_voted.offered_valid;
  assign processing_valid    = accept_voted.pending[0];
  assign sram_valid          = accept_voted.pending[1];

  // Register reads decode the voted state. The decoder holds no state, so one
  // instance serves all three copies.
  assign read_data = read_register(bank_voted, host_status, read_address, side_lost, training, golden_image);

  // The replica and weight fields stay zero until the staging unit fills them.
  always_comb begin
    descriptor                            = '0;
    descriptor.pulse_count                = accept_voted.accepted.pulse_count;
    descriptor.window                     = accept_voted.accepted.window;
    descriptor.log2n                      = {accept_voted.log2n_upper, accept_voted.accepted.log2n};
    descriptor.replica                    = accept_voted.accepted.replica;
    descriptor.weight_set                 = accept_voted.accepted.weight_set;
    descriptor.channel_live               = accept_voted.accepted.channel_live;
    descriptor.flags[FLAG_LEFT_LOST]      = accept_voted.accepted.left_lost;
    descriptor.flags[FLAG_RIGHT_LOST]     = accept_voted.accepted.right_lost;
    descriptor.flags[FLAG_LANE_DISAGREE]  = accept_voted.accepted.lane_disagree;
    descriptor.flags[FLAG_HEADER_INVALID] = accept_voted.accepted.header_invalid;
    descriptor.half                       = accept_voted.accepted.half;
    descriptor.start_stamp                = accept_voted.accepted.start_stamp;
  end

endmodule
