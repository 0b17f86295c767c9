// Control unit: SPI port, clock supervision, upset counters, the triplicated control,
// the schedule and every clock crossing between them and the other domains
module control_unit
  import dbf_pkg::*;
  import control_pkg::*;
(
  // control domain, 55 MHz
  input  logic                          control_clock,
  input  logic                          control_reset,
  input  logic [2:0]                    control_copy_reset,

  input  logic                          spi_sck,
  input  logic                          spi_cs_n,
  input  logic                          spi_mosi,
  output logic                          spi_miso,

  output logic [1:0]                    side_lost,
  output logic [1:0]                    side_reset_request,
  output logic                          soft_reset,
  input  logic                          golden_image,

  output logic                          interval_valid,
  output interval_t                     interval,
  input  logic                          interval_ready,

  output logic                          host_valid,
  output logic                          host_write,
  output logic [SRAM_ADDR_BITS-1:0]     host_address,
  output logic [SRAM_DATA_BITS-1:0]     host_data,
  input  logic                          host_ready,
  input  logic                          host_response_valid,
  input  logic [SRAM_DATA_BITS-1:0]     host_response_data,
  input  logic                          host_response_corrected,
  input  logic                          host_response_double,
  input  logic [SRAM_CHECK_BITS-1:0]    host_response_syndrome,
  output logic                          host_response_ready,

  // capture sides, lanes 0-3 on the left word clock and 4-7 on the right
  input  logic                          capture_clock [2],
  input  logic [1:0]                    capture_reset,
  input  logic [1:0]                    activity_toggle,
  input  header_t [7:0]                 header,
  input  logic [7:0]                    header_valid,
  input  logic [7:0]                    header_crc_ok,
  input  logic [7:0]                    soh_toggle,
  input  logic [7:0]                    trained,

  // SRAM domain events: corrected, uncorrectable, and the scrubber's progress
  input  logic                          sram_clock,
  input  logic                          sram_reset,
  input  logic                          sram_down,
  input  logic                          host_writes_issued,
  input  logic [1:0]                    sram_events,
  input  logic [19:0]                   scrub_address,
  input  logic [31:0]                   scrub_passes,

  // processing domain, 100 MHz, events: corrected, uncorrectable
  input  logic                          processing_clock,
  input  logic                          processing_reset,
  input  logic [1:0]                    processing_events,
  output logic [STAMP_BITS-1:0]         timebase,
  output logic                          pass_start,
  output logic [1:0]                    pass_index,
  output interval_t                     pass_interval,
  output logic                          depart,
  output interval_t                     depart_interval,

  // output word domain events: output FIFO doubles, flagged lines, output FIFO singles
  input  logic                          output_clock,
  input  logic                          output_reset,
  input  logic [2:0]                    output_events
);

  // SPI port, reads decode the voted state without a strobe
  logic        write_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        read_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] write_address, read_address;
  logic [31:0] write_data, read_data;

  spi_port spi (
    .clock (control_clock), .reset (control_reset),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .write_valid, .write_address, .write_data, .read_valid, .read_address, .read_data
  );

  // Side supervision and lane status. The copies synchronize the lanes' trained
  // bits and decide which lanes count.
  logic [7:0]      trained_control, header_seen;
  logic [7:0][1:0] training;

  clock_supervisor supervisor (
    .clock (control_clock), .reset (control_reset),
    .activity_toggle, .side_lost, .side_reset (side_reset_request)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : lane_status
    localparam int SIDE = lane / 4;

    always_comb
      if (side_reset_request[SIDE]) training[lane] = 2'd0;
      else if (!trained_control[lane]) training[lane] = 2'd1;
      else if (!header_seen[lane])     training[lane] = 2'd2;
      else                             training[lane] = 2'd3;
  end

  // Headers from the capture domains, lowest lane first, one byte a cycle in step
  // with the copies' header slots. The copies register the byte, the lane and its
  // flags. A lane is acknowledged once its last byte is on its way, and the crossing
  // holds the header until then.
  logic [7:0]           header_pending, header_ok_control, header_taken;
  header_t [7:0]        header_control;
  logic [2:0]           header_next;
  logic [3:0]           header_rotation;

  always_comb begin
    header_next = '0;
    for (int lane = 7; lane >= 0; lane--)
      if (header_pending[lane]) header_next = 3'(lane);
  end

  logic                 header_busy;
  logic [7:0]           header_lanes;

  // The byte fed is byte 0 of the lowest waiting lane at the turn, else the next byte
  // of the lane being sent, lane 0 standing for no lane in both cases. Lanes and
  // bytes are chosen by one-hot AND-OR terms rather than a multiplexer on an encoded
  // lane and index, because the voted rotation and lanes arrive late in the cycle.
  logic [7:0]                 lane_first, lane_sent;
  logic [SLOT_BYTES-1:0]      byte_chosen;
  logic [SLOT_BYTES-1:0][7:0] offered;
  logic [7:0]                 feed_byte;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_first[lane] = header_pending[lane] && (header_pending & 8'((1 << lane) - 1)) == '0;
      lane_sent[lane]  = header_lanes[lane];
    end
    lane_first[0] = header_pending[0] || header_pending[7:1] == '0;
    lane_sent[0]  = header_lanes[7:1] == '0;

    byte_chosen[0] = header_rotation == 4'(SLOT_BYTES - 1);
    for (int index = 1; index < SLOT_BYTES; index++)
      byte_chosen[index] = header_rotation == 4'(index - 1);

    offered = '0;
    for (int lane = 0; lane < 8; lane++)
      offered = offered | (header_control[lane] & {$bits(header_t){lane_sent[lane]}});
    offered[0] = '0;
    for (int lane = 0; lane < 8; lane++)
      offered[0] = offered[0] | (8'(header_control[lane]) & {8{lane_first[lane]}});

    feed_byte = '0;
    for (int index = 0; index < SLOT_BYTES; index++)
      feed_byte = feed_byte | (offered[index] & {8{byte_chosen[index]}});
  end

  assign header_taken = (header_busy && header_rotation == 4'(SLOT_BYTES - 2)) ? header_lanes : '0;

  for (genvar lane = 0; lane < 8; lane++) begin : header_crossings
    localparam int SIDE = lane / 4;
    logic unused_ready;

    handshake #(.WIDTH($bits(header_t) + 1)) crossing (
      .source_clock      (capture_clock[SIDE]),
      .source_reset      (capture_reset[SIDE]),
      .source_valid      (header_valid[lane]),
      .source_data       ({header[lane], header_crc_ok[lane]}),
      .source_ready      (unused_ready),
      .destination_clock (control_clock),
      .destination_reset (control_reset),
      .destination_valid (header_pending[lane]),
      .destination_data  ({header_control[lane], header_ok_control[lane]}),
      .destination_ready (header_taken[lane])
    );
  end

  // Stamps from the processing domain, the low bits per lane and the upper bits once.
  // A lane's stamp is taken while the copies' stamp turn is at that lane, so it waits
  // at most eight cycles in its crossing.
  logic [7:0]                        stamp_valid, stamp_ready, stamp_pending, stamp_taken;
  logic [7:0][SHORT_STAMP_BITS-1:0]  stamp, stamp_control;
  logic [2:0]                        stamp_turn;
  logic                              stamp_event;

  // The stamp of the copies' next turn is chosen a cycle ahead and registered in the
  // copies, so the voted turn does not reach the eight-way choice in the cycle that
  // the copies take it.
  wire [2:0] turn_next = stamp_turn + 3'd1;

  assign stamp_taken = 8'(stamp_event) << stamp_turn;

  for (genvar lane = 0; lane < 8; lane++) begin : stamp_crossings
    handshake #(.WIDTH(SHORT_STAMP_BITS)) crossing (
      .source_clock      (processing_clock),
      .source_reset      (processing_reset),
      .source_valid      (stamp_valid[lane]),
      .source_data       (stamp[lane]),
      .source_ready      (stamp_ready[lane]),
      .destination_clock (control_clock),
      .destination_reset (control_reset),
      .destination_valid (stamp_pending[lane]),
      .destination_data  (stamp_control[lane]),
      .destination_ready (stamp_taken[lane])
    );
  end

  logic                   epoch_valid, epoch_ready, epoch_event;
  logic [EPOCH_BITS-1:0]  epoch, epoch_control;

  handshake #(.WIDTH(EPOCH_BITS)) epoch_crossing (
    .source_clock      (processing_clock),
    .source_reset      (processing_reset),
    .source_valid      (epoch_valid),
    .source_data       (epoch),
    .source_ready      (epoch_ready),
    .destination_clock (control_clock),
    .destination_reset (control_reset),
    .destination_valid (epoch_event),
    .destination_data  (epoch_control),
    .destination_ready (1'b1)
  );

  logic timebase_restarting;

  // event counts, one bit wider than a crossing's so that two crossings can add
  logic [1:0][EVENT_BITS-1:0]        sram_counts, processing_counts;
  logic [2:0][EVENT_BITS-1:0]        output_counts;
  logic [COUNTERS-1:0][EVENT_BITS:0] events;

  event_crossing #(.CLASSES(2)) sram_event_crossing (
    .source_clock (sram_clock), .source_reset (sram_reset), .events (sram_events),
    .destination_clock (control_clock), .destination_reset (control_reset), .counts (sram_counts));

  event_crossing #(.CLASSES(2)) processing_event_crossing (
    .source_clock (processing_clock), .source_reset (processing_reset), .events (processing_events),
    .destination_clock (control_clock), .destination_reset (control_reset), .counts (processing_counts));

  event_crossing #(.CLASSES(3)) output_event_crossing (
    .source_clock (output_clock), .source_reset (output_reset), .events (output_events),
    .destination_clock (control_clock), .destination_reset (control_reset), .counts (output_counts));

  assign events[COUNT_SRAM_CORRECTED]     = (EVENT_BITS+1)'(sram_counts[0]);
  assign events[COUNT_SRAM_UNCORRECTABLE] = (EVENT_BITS+1)'(sram_counts[1]);
  assign events[COUNT_RAM_CORRECTED]      = (EVENT_BITS+1)'(processing_counts[0])
                                          + (EVENT_BITS+1)'(output_counts[2]);
  assign events[COUNT_RAM_UNCORRECTABLE]  = (EVENT_BITS+1)'(processing_counts[1])
                                          + (EVENT_BITS+1)'(output_counts[0]);
  assign events[COUNT_FLAGGED_LINES]      = (EVENT_BITS+1)'(output_counts[1]);

  // The scrubber's progress crosses whole, sent again whenever the crossing is free,
  // and the copies load each transfer. A flush on either side therefore only delays
  // the next value.
  logic        scrub_arrived, unused_scrub_ready;
  logic [19:0] scrub_address_control;
  logic [31:0] scrub_passes_control;

  handshake #(.WIDTH(52)) scrub_crossing (
    .source_clock      (sram_clock),
    .source_reset      (sram_reset),
    .source_valid      (1'b1),
    .source_data       ({scrub_passes, scrub_address}),
    .source_ready      (unused_scrub_ready),
    .destination_clock (control_clock),
    .destination_reset (control_reset),
    .destination_valid (scrub_arrived),
    .destination_data  ({scrub_passes_control, scrub_address_control}),
    .destination_ready (1'b1)
  );

  // One repair a disagreement. A copy reset by an upset differs for two cycles, first
  // through its reset and then through its state, and counts once.
  logic copies_differ, differ_seen, differ_last;

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) begin
      differ_seen <= 1'b0;
      differ_last <= 1'b0;
    end else begin
      differ_seen <= copies_differ;
      differ_last <= differ_seen;
    end

  assign events[COUNT_VOTER_REPAIRS] = (EVENT_BITS+1)'(differ_seen && !differ_last);

  // Upset counters and the library read-back word, held once. They only report to
  // the host, so an upset changes the value read and nothing else. The LIBRARY_STATUS
  // bits are in the copies.
  host_status_t host_status;
  logic         host_read_pending;

  // Icarus cannot index a struct field with a variable, so it counts in an array
  // of its own and writes the counters back whole.
`ifdef __ICARUS__
  logic [COUNTERS-1:0][31:0] counts;
  assign counts = host_status.counters;
`endif

  always_ff @(posedge control_clock or posedge control_reset)
    if (control_reset) host_status <= '0;
    else begin
      // Counters, cleared by any write with the same cycle's events counted. The clear
      // bypasses the adder rather than zeroing its input, which saves a LUT per bit,
      // because events alone never saturate.
`ifdef __ICARUS__
      logic [COUNTERS-1:0][31:0] counted_next;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        logic [32:0] sum;
        sum = {1'b0, counts[counter]} + 33'(events[counter]);
        if (write_valid && write_address == REG_SRAM_CORRECTED + 16'(counter))
          counted_next[counter] = 32'(events[counter]);
        else
          counted_next[counter] = sum[32] ? '1 : sum[31:0];
      end
      host_status.counters <= counted_next;
`else
      for (int counter = 0; counter < COUNTERS; counter++) begin
        logic [32:0] sum;
        sum = {1'b0, host_status.counters[counter]} + 33'(events[counter]);
        if (write_valid && write_address == REG_SRAM_CORRECTED + 16'(counter))
          host_status.counters[counter] <= 32'(events[counter]);
        else
          host_status.counters[counter] <= sum[32] ? '1 : sum[31:0];
      end
`endif

      if (host_response_valid && host_read_pending)
        host_status.read_word <= host_response_data;
    end

  assign host_response_ready = 1'b1;

  // Schedule slots that hold an interval, so that the first interval after a control
  // reset does not take the SRAM half of one still in flight. The copies synchronize
  // them, the trained bits, the timebase restart and the SRAM reset.
  logic [1:0] slot_busy;

  // triplicated control, one reset synchronizer per copy
  logic          processing_valid, processing_ready;
  interval_t     descriptor;

  control_tmr control (
    .clock (control_clock), .reset (control_copy_reset),
    .trained, .slot_busy, .timebase_restarting, .sram_down, .host_writes_issued, .trained_voted (trained_control),
    .write_valid, .write_address, .write_data, .read_address, .read_data,
    .host_status, .side_lost, .training, .golden_image, .soft_reset,
    .scrub_valid (scrub_arrived), .scrub_address (scrub_address_control), .scrub_passes (scrub_passes_control),
    .host_valid, .host_read_pending, .host_write, .host_address, .host_data, .host_ready,
    .host_response_valid, .host_response_corrected, .host_response_double, .host_response_syndrome,
    .side_reset (side_reset_request), .header_rotation, .stamp_turn,
    .feed_pending (header_pending != '0), .feed_lane (header_next), .feed_ok (header_ok_control[header_next]),
    .feed_byte, .header_busy, .header_lanes,
    .offer_valid (stamp_pending[turn_next]), .offer_stamp (stamp_control[turn_next]), .stamp_event,
    .epoch_event, .epoch (epoch_control),
    .header_seen,
    .descriptor, .processing_valid, .processing_ready,
    .sram_valid (interval_valid), .sram_ready (interval_ready),
    .copies_differ
  );

  assign interval = descriptor;

  // descriptor to the processing domain
  logic      schedule_valid, schedule_ready;
  interval_t schedule_interval;

  handshake #(.WIDTH($bits(interval_t))) descriptor_crossing (
    .source_clock      (control_clock),
    .source_reset      (control_reset),
    .source_valid      (processing_valid),
    .source_data       (descriptor),
    .source_ready      (processing_ready),
    .destination_clock (processing_clock),
    .destination_reset (processing_reset),
    .destination_valid (schedule_valid),
    .destination_data  (schedule_interval),
    .destination_ready (schedule_ready)
  );

  schedule timing (
    .clock (processing_clock), .reset (processing_reset),
    .timebase, .restarting (timebase_restarting), .soh_toggle, .stamp_valid, .stamp, .stamp_ready,
    .epoch_valid, .epoch, .epoch_ready,
    .interval_valid (schedule_valid), .interval (schedule_interval), .interval_ready (schedule_ready),
    .pass_start, .pass_index, .pass_interval, .depart, .depart_interval, .slot_busy
  );

endmodule
