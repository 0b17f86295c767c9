// One side's four receiver lanes on their forwarded capture clock
module side_capture
  import dbf_pkg::*;
(
  input  logic                  forwarded_clock,
  input  logic [3:0]            lane_serial,
  input  logic                  reset,

  output logic                  word_clock,
  output logic                  activity_toggle,

  output capture_word_t [3:0]   samples,
  output logic [3:0]            sample_valid,
  output header_t [3:0]         headers,
  output logic [3:0]            header_valid,
  output logic [3:0]            header_crc_ok,
  output logic [3:0]            soh_toggle,
  output logic [3:0]            trained,
  output logic [3:0][15:0]      code_violations,
  output logic [3:0][15:0]      framing_errors,
  output logic [3:0][6:0]       delay_tap
);

  // Edge clock start-up. On every side reset the edge clock stops while the
  // divider and the deserializers leave reset, so that all of them count from
  // the same edge and each word moves half a word clock before the word clock
  // takes it. The sequence runs on the forwarded clock itself, because it is
  // the only clock that keeps running while the word clock is stopped.
  typedef enum logic [2:0] {
    START_IDLE,
    START_STOP,
    START_RESET,
    START_RELEASE,
    START_RUN
  } start_state_e;

  logic reset_seen;

  sync_bit reset_crossing (
    .clock (forwarded_clock),
    .reset (1'b0),
    .in    (reset),
    .out   (reset_seen)
  );

  /* verilator lint_off PROCASSINIT */
  start_state_e start_state = START_IDLE;
  logic [2:0]   start_count = '0;
  logic         edge_stop = 1'b0;
  logic         divider_reset = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge forwarded_clock) begin
    start_count <= start_count + 3'd1;
    case (start_state)
      START_IDLE:
        if (reset_seen) begin
          start_state <= START_STOP;
          start_count <= '0;
        end

      START_STOP: begin
        edge_stop <= 1'b1;
        if (start_count == 3'd7)
          start_state <= START_RESET;
      end

      START_RESET: begin
        divider_reset <= 1'b1;
        if (start_count == 3'd7)
          start_state <= START_RELEASE;
      end

      START_RELEASE: begin
        divider_reset <= 1'b0;
        if (start_count == 3'd7)
          start_state <= START_RUN;
      end

      START_RUN: begin
        edge_stop <= 1'b0;
        if (!reset_seen)
          start_state <= START_IDLE;
      end

      default: begin
        edge_stop <= 1'b0;
        divider_reset <= 1'b0;
        start_state <= START_IDLE;
      end
    endcase
  end

  // edge clock and word clock
  logic edge_clock;

  ECLKSYNCB edge_sync (
    .ECLKI (forwarded_clock),
    .STOP  (edge_stop),
    .ECLKO (edge_clock)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) word_divider (
    .CLKI    (edge_clock),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (word_clock)
  );

  // Free running, so the supervisor sees the clock even while the side is in
  // reset. The top bit toggles every 16 word clocks, slow enough for the
  // 55 MHz domain. The power-up value stands in for a reset.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] activity_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge word_clock)
    activity_count <= activity_count + 5'd1;

  assign activity_toggle = activity_count[4];

  // The lanes reset synchronously from a register of their own, one word clock
  // behind the side reset, because the side reset also reaches the corner turn and
  // the control and is placed between them.
  /* verilator lint_off PROCASSINIT */
  logic lanes_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge word_clock)
    lanes_reset <= reset;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    lane_capture capture (
      .edge_clock      (edge_clock),
      .word_clock      (word_clock),
      .reset           (lanes_reset),
      .iddr_reset      (divider_reset),
      .serial_in       (lane_serial[lane]),
      .sample          (samples[lane]),
      .sample_valid    (sample_valid[lane]),
      .header          (headers[lane]),
      .header_valid    (header_valid[lane]),
      .header_crc_ok   (header_crc_ok[lane]),
      .soh_toggle      (soh_toggle[lane]),
      .trained         (trained[lane]),
      .code_violations (code_violations[lane]),
      .framing_errors  (framing_errors[lane]),
      .delay_tap       (delay_tap[lane])
    );
  end

endmodule
