// Processing-domain glue between the schedule, the corner turn, the lanes and the beam
//
// Accepted intervals are queued as they arrive from the control domain. Each one is
// sent for staging once the previous interval's last pass has finished with the
// replica store, REPLICA_RELEASE cycles after that pass starts, and the corner turn
// writes its replica at once. The weight store is single-buffered, so weight_hold
// keeps the new weights in the SRAM until the last pass has weighted its last
// possible bin, WEIGHT_RELEASE cycles after it starts. The lanes take mode and
// window from the schedule's pass descriptor, and the beam takes the staged
// descriptor when the first bin of pass 0 leaves the lanes. A descriptor that has
// not come back staged by then is used with the not-staged flag set. The same
// release times bound the read windows in which the stores' scrubbers hold back a
// write-back.
module interval_sequencer
  import dbf_pkg::*;
  import lane_pkg::*;
#(
  parameter int REPLICA_RELEASE = 17_300,
  parameter int WEIGHT_SLACK    = 64
) (
  input  logic                       clock,
  input  logic                       reset,

  input  logic [STAMP_BITS-1:0]      timebase,

  // accepted descriptors, already in this domain
  input  logic                       accepted_valid,
  input  interval_t                  accepted,

  // schedule
  input  logic                       pass_start,
  input  logic [1:0]                 pass_index,
  input  interval_t                  pass_interval,

  // staging in the corner turn
  output logic                       stage_valid,
  output interval_t                  stage_interval,
  input  logic                       stage_ready,
  input  logic                       staged_valid,
  input  interval_t                  staged_interval,
  output logic                       weight_hold,
  output logic                       replica_reading,
  output logic [PASSES-1:0]          weights_reading,

  // lanes
  output logic                       lane_pass_start,
  output logic [3:0]                 lane_log2n,
  output logic [12:0]                lane_window,
  input  logic                       lane_first,

  // beam
  output logic [1:0]                 beam_pass,
  output logic                       beam_line_start,
  output interval_t                  beam_interval
);

  // accepted queue, two deep
  interval_t queue [2];
  logic [1:0] queue_count;
  logic       queue_pop;

  // Icarus cannot select a field of an indexed array element, so it reads
  // the fields of the queue head and the pass head from copies.
`ifdef __ICARUS__
  interval_t oldest, head_descriptor;
  assign oldest = queue[0];
`define OLDEST(field) oldest.field
`define PASS_HEAD(field) head_descriptor.field
`else
`define OLDEST(field) queue[0].field
`define PASS_HEAD(field) pass_descriptor[pass_head].field
`endif

  // An arrival goes to the head when the queue is empty or its only entry leaves.
  wire queue_push = accepted_valid && queue_count != 2'd2;
  wire push_head  = queue_push && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop));

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      queue_count <= '0;
      queue[0]    <= '0;
      queue[1]    <= '0;
    end else begin
      if (push_head || queue_pop)
        queue[0] <= push_head ? accepted : queue[1];
      if (queue_push && !push_head)
        queue[1] <= accepted;
      queue_count <= queue_count + (queue_push ? 2'd1 : 2'd0) - (queue_pop ? 2'd1 : 2'd0);
    end

  // WEIGHT_SLACK covers the registers between the schedule's pass start and the
  // weight store's read, about ten cycles.
  localparam int LANE_LATENCY   = lane_latency();
  localparam int LAST_PASS      = START_COMPRESS + (PASSES - 1) * PASS_SPACING;
  localparam int WEIGHT_RELEASE = LANE_LATENCY + N_MAX + WEIGHT_SLACK;

  // whether the timebase has yet to reach a stamp, wrap-safe over half the stamp range
  function automatic logic not_reached(input logic [STAMP_BITS-1:0] stamp);
    return $signed(timebase - stamp) < 0;
  endfunction

  // Staging request once the previous interval's last pass is done with the replica
  // store. The release is counted from that interval's own start stamp, because the
  // next interval is often accepted while the previous one is still in its passes.
  logic [STAMP_BITS-1:0] release_time;
  logic                  release_armed, replica_busy;

  assign replica_busy = release_armed && not_reached(release_time);
  assign queue_pop    = !stage_valid && queue_count != 2'd0 && !replica_busy;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      release_time   <= '0;
      release_armed  <= 1'b0;
      stage_valid    <= 1'b0;
      stage_interval <= '0;
    end else begin
      if (queue_pop) begin
        release_time  <= `OLDEST(start_stamp) + STAMP_BITS'(LAST_PASS + REPLICA_RELEASE);
        release_armed <= 1'b1;
      end else if (!replica_busy) begin
        release_armed <= 1'b0;
      end

      if (stage_valid && stage_ready)
        stage_valid <= 1'b0;
      else if (queue_pop) begin
        stage_valid    <= 1'b1;
        stage_interval <= queue[0];
      end
    end

  // Weight hold for the interval being staged, from the release time of the one
  // sent before it. Each time is disarmed once it has passed, so that a timebase
  // wrap after a long pause cannot bring it back.
  logic [STAMP_BITS-1:0] weight_next, weight_time;
  logic                  weight_next_armed, weight_next_busy, weight_busy;

  assign weight_next_busy = weight_next_armed && not_reached(weight_next);
  assign weight_busy      = weight_hold && not_reached(weight_time);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      weight_next       <= '0;
      weight_next_armed <= 1'b0;
      weight_time       <= '0;
      weight_hold       <= 1'b0;
    end else if (queue_pop) begin
      weight_next       <= `OLDEST(start_stamp) + STAMP_BITS'(LAST_PASS + WEIGHT_RELEASE);
      weight_next_armed <= 1'b1;
      weight_time       <= weight_next;
      weight_hold       <= weight_next_busy;
    end else begin
      if (!weight_next_busy) weight_next_armed <= 1'b0;
      if (!weight_busy)      weight_hold       <= 1'b0;
    end

  // Read windows of the stores. A DP16KD read that meets a write to its word on the
  // other port returns undefined data, and the SRAM and processing clocks come from
  // one PLL, so their edges meet every 20 ns. The scrubbers therefore hold a
  // write-back while a pass may read its word: any pass for the replica store, whose
  // bins every pass reads, and the word's own pass for the weight store. A pass
  // reads the replica from 9,004 cycles after its start until REPLICA_RELEASE, and
  // its weights from LANE_LATENCY until WEIGHT_RELEASE, so each level reaches the
  // SRAM domain long before the first read.
  localparam int SINCE_BITS = $clog2(WEIGHT_RELEASE + 1);

  logic [SINCE_BITS-1:0] since_start [PASSES];
  logic [PASSES-1:0]     replica_window;

  always_comb
    for (int index = 0; index < PASSES; index++)
      replica_window[index] = since_start[index] < SINCE_BITS'(REPLICA_RELEASE);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      for (int index = 0; index < PASSES; index++)
        since_start[index] <= SINCE_BITS'(WEIGHT_RELEASE);
      replica_reading <= 1'b0;
      weights_reading <= '0;
    end else begin
      for (int index = 0; index < PASSES; index++) begin
        if (pass_start && pass_index == 2'(index))
          since_start[index] <= '0;
        else if (since_start[index] != SINCE_BITS'(WEIGHT_RELEASE))
          since_start[index] <= since_start[index] + 1'b1;
        weights_reading[index] <= since_start[index] != SINCE_BITS'(WEIGHT_RELEASE);
      end
      replica_reading <= replica_window != '0;
    end

  // Lanes run from the schedule's descriptor. A header fault runs them at the
  // longest transform, so that they take every sample that the corner turn reads
  // (W of them, up to 8,191) whatever the header's log2 N. The beam sends that
  // line as zeros.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      lane_pass_start <= 1'b0;
      lane_log2n      <= 4'd13;
      lane_window     <= '0;
    end else begin
      lane_pass_start <= pass_start;
      if (pass_start) begin
        lane_log2n  <= pass_interval.flags[FLAG_HEADER_INVALID] ? 4'(LOG2N_MAX) : pass_interval.log2n[3:0];
        lane_window <= pass_interval.window;
      end
    end

  // the pass index and descriptor of the lanes' pass
  logic [1:0] pass_index_held;
  interval_t  pass_interval_held;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      pass_index_held    <= '0;
      pass_interval_held <= '0;
    end else if (pass_start) begin
      pass_index_held    <= pass_index;
      pass_interval_held <= pass_interval;
    end

  // pass numbers wait for the lanes' output, four deep
  logic [1:0] pass_queue [PASSES];
  interval_t  pass_descriptor [PASSES];
  logic [1:0] pass_head, pass_tail;
  interval_t  staged_last;
  logic       staged_seen;

`ifdef __ICARUS__
  assign head_descriptor = pass_descriptor[pass_head];
`endif

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      pass_head   <= '0;
      pass_tail   <= '0;
      staged_seen <= 1'b0;
      staged_last <= '0;
      beam_pass   <= '0;
      beam_interval   <= '0;
      beam_line_start <= 1'b0;
      for (int slot = 0; slot < PASSES; slot++) begin
        pass_queue[slot]      <= '0;
        pass_descriptor[slot] <= '0;
      end
    end else begin
      if (staged_valid) begin
        staged_last <= staged_interval;
        staged_seen <= 1'b1;
      end

      if (lane_pass_start) begin
        pass_queue[pass_tail]      <= pass_index_held;
        pass_descriptor[pass_tail] <= pass_interval_held;
        pass_tail                  <= pass_tail + 2'd1;
      end

      beam_line_start <= 1'b0;
      if (lane_first) begin
        pass_head <= pass_head + 2'd1;
        beam_pass <= pass_queue[pass_head];
        if (pass_queue[pass_head] == 2'd0) begin
          beam_line_start <= 1'b1;
          if (staged_seen && staged_last.pulse_count == `PASS_HEAD(pulse_count)
              && staged_last.start_stamp == `PASS_HEAD(start_stamp))
            beam_interval <= staged_last;
          else begin
            beam_interval <= pass_descriptor[pass_head];
            beam_interval.flags[FLAG_NOT_STAGED] <= 1'b1;
          end
        end
      end
    end

endmodule

`undef OLDEST
`undef PASS_HEAD
