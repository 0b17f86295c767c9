// SRAM corner turn: capture writes, lane prefetch, staging and the SRAM port
//
// The group words of the interval being captured arrive from the two capture sides
// and are written to its SRAM half while the previous interval is read back channel
// by channel into the two lanes' prefetch FIFOs. The interval descriptor from the control domain names the half
// for capture, and the stage request from the processing domain, sent once the
// replica store is free, starts staging and the read-back of that interval.

// Icarus cannot declare an automatic variable in a procedural block, so it gets
// static ones, which act the same here because each is written before it is read.
`ifndef AUTOMATIC
`ifdef __ICARUS__
`define AUTOMATIC
`else
`define AUTOMATIC automatic
`endif
`endif

module corner_turn
  import dbf_pkg::*;
  import capture_pkg::*;
#(
  parameter int STAGE_DEADLINE = 22_200,
  parameter int REPLICA_LATENCY = 2,
  parameter logic [19:0] SCRUB_FIRST = 20'h10000,
  parameter logic [19:0] SCRUB_LAST  = 20'hFFFFF
) (
  // capture sides' links, SRAM clock
  input  logic [1:0]                 side_valid,
  input  link_word_t                 side_word [2],
  output logic [1:0]                 side_ready,
  input  logic [1:0]                 side_held,

  // SRAM clock domain and pins
  input  logic                       sram_clock,
  input  logic                       sram_reset,
  input  logic                       sram_down,
  output logic [19:0]                sram_address,
  output logic                       sram_chip_enable_n,
  output logic                       sram_write_enable_n,
  output logic                       sram_advance_load_n,
  output logic [71:0]                sram_dq_out,
  output logic [71:0]                sram_dq_tristate,
  output logic                       sram_dq_enable,
  input  logic [71:0]                sram_dq_in,

  // control domain
  input  logic                       control_clock,
  input  logic                       control_reset,
  input  logic                       interval_valid,
  input  interval_t                  interval,
  output logic                       interval_ready,
  input  logic                       host_valid,
  input  logic                       host_write,
  input  logic [SRAM_ADDR_BITS-1:0]  host_address,
  input  logic [SRAM_DATA_BITS-1:0]  host_data,
  output logic                       host_ready,
  output logic                       host_busy,
  output logic                       host_response_valid,
  output logic [SRAM_DATA_BITS-1:0]  host_response_data,
  output logic                       host_response_corrected,
  output logic                       host_response_double,
  output logic [SRAM_CHECK_BITS-1:0] host_response_syndrome,
  input  logic                       host_response_ready,

  // processing domain
  input  logic                       processing_clock,
  input  logic                       processing_reset,
  input  logic                       stage_valid,
  input  interval_t                  stage_interval,
  output logic                       stage_ready,
  input  logic                       weight_hold,
  output logic                       staged_valid,
  output interval_t                  staged_interval,
  input  logic                       staged_ready,
  output logic                       read_report_valid,
  output logic [STAMP_BITS+FLAG_BITS-1:0] read_report,
  input  logic                       read_report_ready,
  output logic [LANES-1:0]           prefetch_valid,
  output capture_word_t              prefetch_word [LANES],
  output logic [1:0]                 prefetch_error [LANES],
  input  logic [LANES-1:0]           prefetch_ready,
  input  logic                       replica_reading,
  input  logic                       replica_read,
  input  logic [12:0]                replica_address,
  output logic [31:0]                replica_data,
  output logic                       replica_error,
  output logic                       replica_corrected,

  // weight store write port and upset events, SRAM clock
  output logic                       weight_write,
  output logic [11:0]                weight_address,
  output logic [35:0]                weight_data,
  output logic                       sram_corrected,
  output logic                       sram_uncorrectable,
  output logic                       host_refused,
  output logic                       host_writes_issued,
  output logic                       store_corrected,
  output logic                       store_uncorrectable,

  // scrubber's next read and completed passes, SRAM clock
  output logic [SRAM_ADDR_BITS-1:0]  scrub_address,
  output logic [31:0]                scrub_passes
);

  // descriptors into the SRAM domain
  logic      interval_arrived, stage_arrived, stage_accept, stage_start;
  interval_t stage_held;
  /* verilator lint_off UNUSEDSIGNAL */
  interval_t interval_held;
  /* verilator lint_on UNUSEDSIGNAL */

  // The SRAM reset rises on an SRAM clock edge, and PLL 0 stops that clock while it
  // is unlocked. The control side therefore takes nothing into the domain from the
  // moment a cause of that reset rises, and the crossings' own flush follows once
  // the reset has risen.
  logic sram_down_control, interval_crossing_ready, host_crossing_ready;

  sync_bit #(.RESET_VALUE(1'b1)) sram_down_sync (
    .clock(control_clock), .reset(sram_down), .in(1'b0), .out(sram_down_control));

  assign interval_ready = interval_crossing_ready && !sram_down_control;
  assign host_ready     = host_crossing_ready && !sram_down_control;

  handshake #(.WIDTH($bits(interval_t))) interval_crossing (
    .source_clock(control_clock), .source_reset(control_reset),
    .source_valid(interval_valid && !sram_down_control), .source_data(interval),
    .source_ready(interval_crossing_ready),
    .destination_clock(sram_clock), .destination_reset(sram_reset),
    .destination_valid(interval_arrived), .destination_data(interval_held),
    .destination_ready(1'b1));

  // The interval descriptor lands in registers beside the writer a cycle after its
  // crossing gives it, so the crossing's valid, a compare of two toggles, reaches
  // registers alone: these and the writer's decision gate, which learns of the
  // descriptor a cycle ahead. The control side sees the acknowledge two control
  // cycles later, long after the writer has taken the descriptor. The registers have
  // no reset, so a descriptor taken in the cycle before an SRAM reset still reaches
  // the writer's next half, which outlives that reset, as it did when the writer
  // took it from the crossing.
  logic        interval_landed, interval_landed_half;
  logic [1:0]  interval_landed_number;
  logic [12:0] interval_landed_window;

  always_ff @(posedge sram_clock) begin
    interval_landed <= interval_arrived;
    if (interval_arrived) begin
      interval_landed_number <= interval_held.pulse_count[1:0];
      interval_landed_half   <= interval_held.half;
      interval_landed_window <= interval_held.window;
    end
  end

  handshake #(.WIDTH($bits(interval_t))) stage_crossing (
    .source_clock(processing_clock), .source_reset(processing_reset),
    .source_valid(stage_valid), .source_data(stage_interval), .source_ready(stage_ready),
    .destination_clock(sram_clock), .destination_reset(sram_reset),
    .destination_valid(stage_arrived), .destination_data(stage_held),
    .destination_ready(stage_accept));

  // host requests, a write done once issued, a read once its word is back
  logic host_arrived, host_take, host_pending, host_held_write;
  logic [SRAM_ADDR_BITS-1:0] host_held_address;
  logic [SRAM_DATA_BITS-1:0] host_held_data;

  handshake #(.WIDTH(1+SRAM_ADDR_BITS+SRAM_DATA_BITS)) host_crossing (
    .source_clock(control_clock), .source_reset(control_reset),
    .source_valid(host_valid && !sram_down_control), .source_data({host_write, host_address, host_data}),
    .source_ready(host_crossing_ready),
    .destination_clock(sram_clock), .destination_reset(sram_reset),
    .destination_valid(host_arrived), .destination_data({host_held_write, host_held_address, host_held_data}),
    .destination_ready(host_take));

  sync_bit host_busy_sync (
    .clock(control_clock), .reset(control_reset), .in(host_pending), .out(host_busy));

  // capture writes
  logic [CHANNELS-1:0] channel_open, channel_done, channel_parity, channel_overflow, channel_cut;
  logic [CHANNELS-1:0] previous_parity, previous_overflow;
  logic [1:0]  channel_interval [CHANNELS];
  logic [1:0]  previous_interval [CHANNELS];
  logic        capture_request, capture_grant;
  logic [SRAM_ADDR_BITS-1:0] capture_address;
  logic [71:0]               capture_word_coded;
  logic [1:0]                capture_offer;
  logic [SRAM_ADDR_BITS-1:0] capture_offer_address;
  logic [71:0]               capture_offer_word;
  logic                      capture_take, capture_issued;
  logic        read_busy, read_half;
  logic [1:0]  read_interval;

  // A control reset starts the control unit's halves from 0 again, which the writer
  // follows. The level reads as high while the control domain is in reset.
  logic halves_restart;

  sync_bit #(.RESET_VALUE(1'b1)) halves_restart_sync (
    .clock(sram_clock), .reset(control_reset), .in(1'b0), .out(halves_restart));

  corner_write writer (
    .clock(sram_clock), .reset(sram_reset), .halves_restart,
    .side_valid, .side_word, .side_ready, .side_held,
    .interval_arriving(interval_arrived), .interval_valid(interval_landed),
    .interval_number(interval_landed_number),
    .interval_half(interval_landed_half), .interval_window(interval_landed_window),
    .read_busy, .read_half, .read_interval,
    .read_start(stage_start), .read_start_half(stage_held.half),
    .read_start_interval(stage_held.pulse_count[1:0]),
    .write_request(capture_request), .write_grant(capture_grant),
    .write_address(capture_address), .write_word(capture_word_coded),
    .channel_open, .channel_interval, .channel_done, .channel_parity, .channel_overflow,
    .channel_cut, .previous_interval, .previous_parity, .previous_overflow);

  // The writer's two offers. The writer's grant only moves its boundary word into
  // them, and the arbiter's registered grant issues offer 0.
  offer_stage #(.WIDTH(SRAM_ADDR_BITS + 72)) capture_offers (
    .clock(sram_clock), .reset(sram_reset), .clear(1'b0),
    .want(capture_request), .want_data({capture_address, capture_word_coded}),
    .load(capture_grant), .offer(capture_offer),
    .offer_data({capture_offer_address, capture_offer_word}), .take(capture_take));

  assign capture_issued = capture_take && capture_offer[0];

  // staging and read-back start together
  logic stager_busy, stage_done;
  interval_t stage_result;
  logic [SRAM_DATA_BITS-1:0] response_data;
  logic response_double, response_corrected;
  logic [SRAM_CHECK_BITS-1:0] response_syndrome;
  logic [1:0] lane_offer [LANES];
  logic [1:0] stage_offer;
  logic [LANES-1:0] lane_take, lane_response;
  logic stage_take, stage_response;
  logic [SRAM_ADDR_BITS-1:0] lane_address [LANES];
  logic [SRAM_ADDR_BITS-1:0] stage_address;
  logic       read_double;
  logic [1:0] read_cut;
  logic stage_write;
  logic [12:0] stage_bin;
  logic [31:0] stage_bin_data;

  // A stage request restarts the readers even if they are still busy. On the fixed
  // schedule they finished the previous interval long before, so only a reader that
  // an upset has stalled is cut short.
  assign stage_accept = !stager_busy;

  // The start is registered, so that it reaches the readers' FIFOs and the stager
  // from a flip-flop. The crossing holds the descriptor until a new one is sent,
  // long after the start, and it offers none while its acknowledge returns.
  always_ff @(posedge sram_clock or posedge sram_reset)
    if (sram_reset) stage_start <= 1'b0;
    else            stage_start <= stage_arrived && stage_accept;

  // The readers take a copy of their own, placed among their loads. It has no reset
  // and loads zero while the stage crossing is flushed.
  logic read_start_copy;

  (* keep_hierarchy *) split_register read_start_register (
    .clk(sram_clock), .d(stage_arrived && stage_accept), .q(read_start_copy));

  // The hold is a slow level from a register, so two flops are enough. It reads as
  // high while this domain is in reset.
  logic weight_hold_held;

  sync_bit #(.RESET_VALUE(1'b1)) weight_hold_sync (
    .clock(sram_clock), .reset(sram_reset), .in(weight_hold), .out(weight_hold_held));

  stager #(.DEADLINE(STAGE_DEADLINE)) staging (
    .clock(sram_clock), .reset(sram_reset),
    .start(stage_start), .start_interval(stage_held),
    .weight_hold(weight_hold_held),
    .busy(stager_busy), .done(stage_done), .done_interval(stage_result),
    .read_offer(stage_offer), .read_address(stage_address), .read_take(stage_take),
    .response_valid(stage_response), .response_data, .response_double,
    .replica_write(stage_write), .replica_address(stage_bin), .replica_data(stage_bin_data),
    .weight_write, .weight_address, .weight_data);

  corner_read reader (
    .clock(sram_clock), .reset(sram_reset),
    .start(read_start_copy), .start_interval(stage_held.pulse_count[1:0]),
    .start_half(stage_held.half), .start_window(stage_held.window),
    .start_live(stage_held.channel_live), .busy(read_busy), .read_half, .read_interval,
    .double_error(read_double), .frames_cut(read_cut),
    .channel_open, .channel_interval, .channel_done, .channel_cut, .capture_issued,
    .read_offer(lane_offer), .read_address(lane_address), .read_take(lane_take),
    .response_valid(lane_response), .response_data, .response_double,
    .lane_clock(processing_clock), .lane_reset(processing_reset),
    .lane_start(stage_valid && stage_ready), .lane_start_window(stage_interval.window),
    .prefetch_valid, .prefetch_word, .prefetch_error, .prefetch_ready);

  // reports to the processing domain
  logic staged_pending, staged_source_ready;
  interval_t staged_held;
  logic report_pending, report_source_ready, read_was_busy;
  logic [STAMP_BITS+FLAG_BITS-1:0] report_held;
  logic [CHANNELS-1:0] parity_seen, overflow_seen;
  logic parity_kept, overflow_kept, parity_any, overflow_any;
  logic [31:0] read_pulse_count;
  logic [CHANNELS-1:0] read_live;

  // The read of an interval often ends before its staging, so the report takes the
  // pulse count and live channels latched when the read starts.
  always_ff @(posedge sram_clock or posedge sram_reset)
    if (sram_reset) begin
      read_pulse_count <= '0;
      read_live        <= '0;
    end else if (stage_start) begin
      read_pulse_count <= stage_held.pulse_count;
      read_live        <= stage_held.channel_live;
    end

  // Capture flags of the interval being read, from each live channel's current or
  // previous interval. They are kept from the start of the read, because a false
  // first sample can move a channel on twice before the read ends.
  always_ff @(posedge sram_clock or posedge sram_reset)
    if (sram_reset) begin
      parity_seen   <= '0;
      overflow_seen <= '0;
    end else
      for (int channel = 0; channel < CHANNELS; channel++) begin
        parity_seen[channel]   <= 1'b0;
        overflow_seen[channel] <= 1'b0;
        if (!stage_start && read_live[channel]) begin
          if (channel_interval[channel] == read_interval) begin
            parity_seen[channel]   <= channel_parity[channel];
            overflow_seen[channel] <= channel_overflow[channel];
          end else if (previous_interval[channel] == read_interval) begin
            parity_seen[channel]   <= previous_parity[channel];
            overflow_seen[channel] <= previous_overflow[channel];
          end
        end
      end

  always_ff @(posedge sram_clock or posedge sram_reset)
    if (sram_reset) begin
      staged_pending <= 1'b0;
      staged_held    <= '0;
      report_pending <= 1'b0;
      report_held    <= '0;
      read_was_busy  <= 1'b0;
      parity_kept    <= 1'b0;
      overflow_kept  <= 1'b0;
      parity_any     <= 1'b0;
      overflow_any   <= 1'b0;
    end else begin
      // The flags of the interval being read settled when it was captured, so they
      // pass two registers before they are kept, and the report may take them two
      // cycles late. The registers drop what they saw of the previous interval at a
      // start.
      read_was_busy <= read_busy;
      parity_any    <= !stage_start && |parity_seen;
      overflow_any  <= !stage_start && |overflow_seen;
      parity_kept   <= stage_start ? 1'b0 : parity_kept | parity_any;
      overflow_kept <= stage_start ? 1'b0 : overflow_kept | overflow_any;
      if (staged_pending && staged_source_ready) staged_pending <= 1'b0;
      if (stage_done) begin
        staged_pending <= 1'b1;
        staged_held    <= stage_result;
      end


      if (report_pending && report_source_ready) report_pending <= 1'b0;
      if (read_was_busy && !read_busy) begin
        `AUTOMATIC logic [FLAG_BITS-1:0] flags;
        flags = '0;
        flags[FLAG_SRAM_DOUBLE] = read_double;
        flags[FLAG_PARITY]      = parity_kept | parity_any;
        flags[FLAG_COUNT]       = overflow_kept | overflow_any | |read_cut;
        flags[FLAG_LEFT_LOST]   = read_cut[0];
        flags[FLAG_RIGHT_LOST]  = read_cut[1];
        report_pending <= 1'b1;
        report_held    <= {read_pulse_count, flags};
      end
    end

  handshake #(.WIDTH($bits(interval_t))) staged_crossing (
    .source_clock(sram_clock), .source_reset(sram_reset),
    .source_valid(staged_pending), .source_data(staged_held),
    .source_ready(staged_source_ready),
    .destination_clock(processing_clock), .destination_reset(processing_reset),
    .destination_valid(staged_valid), .destination_data(staged_interval),
    .destination_ready(staged_ready));

  handshake #(.WIDTH(STAMP_BITS+FLAG_BITS)) report_crossing (
    .source_clock(sram_clock), .source_reset(sram_reset),
    .source_valid(report_pending), .source_data(report_held),
    .source_ready(report_source_ready),
    .destination_clock(processing_clock), .destination_reset(processing_reset),
    .destination_valid(read_report_valid), .destination_data(read_report),
    .destination_ready(read_report_ready));

  // arbiter, scrubber and pins
  logic        command_valid, command_write;
  logic [19:0] command_address;
  logic [71:0] command_data;
  logic        phy_read_valid;
  logic [71:0] phy_read_data;
  logic        host_response, unused_response_ready;

  sram_arbiter #(.SCRUB_FIRST(SCRUB_FIRST), .SCRUB_LAST(SCRUB_LAST)) arbiter (
    .clock(sram_clock), .reset(sram_reset),
    .capture_offer, .capture_address(capture_offer_address), .capture_word(capture_offer_word),
    .capture_take,
    .lane_offer, .lane_address, .lane_take, .lane_response,
    .stage_offer, .stage_address, .stage_take, .stage_response,
    .host_valid(host_arrived), .host_ready(host_take), .host_write(host_held_write),
    .host_address(host_held_address), .host_data(host_held_data), .host_pending, .host_refused,
    .host_response, .host_writes_issued, .response_data, .response_double, .response_corrected, .response_syndrome,
    .command_valid, .command_write, .command_address, .command_data,
    .read_valid(phy_read_valid), .read_data(phy_read_data),
    .corrected(sram_corrected), .uncorrectable(sram_uncorrectable),
    .scrub_next_read(scrub_address), .scrub_passes);

  // Library read-back to the control domain. The checked word is offered for one
  // cycle and is lost if the crossing is still busy, which cannot happen while the
  // register bank sends one request an SPI frame.
  handshake #(.WIDTH(SRAM_DATA_BITS+SRAM_CHECK_BITS+2)) host_response_crossing (
    .source_clock(sram_clock), .source_reset(sram_reset),
    .source_valid(host_response),
    .source_data({response_data, response_syndrome, response_corrected, response_double}),
    .source_ready(unused_response_ready),
    .destination_clock(control_clock), .destination_reset(control_reset),
    .destination_valid(host_response_valid),
    .destination_data({host_response_data, host_response_syndrome, host_response_corrected,
                       host_response_double}),
    .destination_ready(host_response_ready));

  sram_phy phy (
    .clock(sram_clock), .reset(sram_reset),
    .command_valid, .command_write, .command_address, .command_data,
    .read_valid(phy_read_valid), .read_data(phy_read_data),
    .sram_address, .sram_chip_enable_n, .sram_write_enable_n, .sram_advance_load_n,
    .sram_dq_out, .sram_dq_tristate, .sram_dq_enable, .sram_dq_in);

  // replica store
  replica_store #(.READ_LATENCY(REPLICA_LATENCY)) replicas (
    .stage_clock(sram_clock), .stage_reset(sram_reset),
    .stage_write, .stage_address(stage_bin), .stage_data(stage_bin_data),
    .scrub_corrected(store_corrected), .scrub_uncorrectable(store_uncorrectable),
    .read_clock(processing_clock), .read_reset(processing_reset), .lane_reading(replica_reading),
    .replica_read, .replica_address, .replica_data, .replica_error, .replica_corrected);

endmodule
