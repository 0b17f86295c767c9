// Interval timebase and fixed schedule, processing domain
//
// A free-running counter stamps every lane's start of header, seen through a toggle
// synchronizer, and offers the stamp's low bits to the control domain, with the
// upper bits of the timebase sent once for every start of header. An accepted descriptor
// lands in the slot of its SRAM half, and from its start stamp we fire the four pass
// starts and the departure. Two slots suffice because interval k + 2 starts after
// interval k has departed.
module schedule
  import dbf_pkg::*;
  import control_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,

  output logic [STAMP_BITS-1:0]       timebase,
  output logic                        restarting,

  // start-of-header stamps
  input  logic [7:0]                  soh_toggle,
  output logic [7:0]                        stamp_valid,
  output logic [7:0][SHORT_STAMP_BITS-1:0]  stamp,
  input  logic [7:0]                        stamp_ready,
  output logic                              epoch_valid,
  output logic [EPOCH_BITS-1:0]             epoch,
  input  logic                              epoch_ready,

  // accepted intervals
  input  logic                        interval_valid,
  input  interval_t                   interval,
  output logic                        interval_ready,

  output logic                        pass_start,
  output logic [1:0]                  pass_index,
  output interval_t                   pass_interval,
  output logic                        depart,
  output interval_t                   depart_interval,
  output logic [1:0]                  slot_busy
);

  localparam int PRIME_CYCLES = 3;

  // timebase, and a flag that tells the control domain it restarted
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      timebase   <= '0;
      restarting <= 1'b1;
    end else begin
      timebase   <= timebase + 1'b1;
      restarting <= 1'b0;
    end

  // stamps
  logic [7:0] soh, soh_last;
  logic [1:0] prime_count;

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    sync_bit soh_sync (.clock(clock), .reset(reset), .in(soh_toggle[lane]), .out(soh[lane]));
  end

  // The first cycles after reset only copy the synchronized toggles, so a toggle
  // left at one by the capture side does not read as a start of header.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      prime_count <= '0;
      soh_last    <= '0;
      stamp_valid <= '0;
      stamp       <= '0;
      epoch_valid <= 1'b0;
      epoch       <= '0;
    end else begin
      soh_last <= soh;
      if (prime_count != 2'(PRIME_CYCLES))
        prime_count <= prime_count + 2'd1;

      if (epoch_valid && epoch_ready)
        epoch_valid <= 1'b0;
      if (prime_count == 2'(PRIME_CYCLES) && soh != soh_last) begin
        epoch       <= timebase[STAMP_BITS-1 -: EPOCH_BITS];
        epoch_valid <= 1'b1;
      end

      for (int lane = 0; lane < 8; lane++) begin
        if (stamp_valid[lane] && stamp_ready[lane])
          stamp_valid[lane] <= 1'b0;
        if (prime_count == 2'(PRIME_CYCLES) && soh[lane] != soh_last[lane]) begin
          stamp[lane]       <= timebase[SHORT_STAMP_BITS-1:0];
          stamp_valid[lane] <= 1'b1;
        end
      end
    end

  // interval slots
  localparam int EVENTS = PASSES + 1;

  interval_t             slot_interval [2];
  logic [EVENTS-1:0]     slot_pending  [2];
  logic [STAMP_BITS-1:0] slot_stamp    [2];
  logic [STAMP_BITS-1:0] slot_age      [2];
  logic [EVENTS-1:0]     slot_due      [2];
  logic [1:0]            slot_fresh, slot_settling, loading;
  logic                  firing_pass, firing_depart, firing_slot;
  logic [1:0]            firing_index;
  logic [1:0]            fire;
  logic [2:0]            fire_event [2];

  function automatic logic [STAMP_BITS-1:0] event_time(input int index);
    return (index < PASSES) ? STAMP_BITS'(START_COMPRESS + index * PASS_SPACING)
                            : STAMP_BITS'(START_DEPART);
  endfunction

  localparam int OFFSET_BITS = 17;

  if (START_DEPART >= 2 ** OFFSET_BITS || START_COMPRESS + (PASSES - 1) * PASS_SPACING >= START_DEPART)
  begin : offsets_too_wide
    $error("schedule offsets must be below 2^OFFSET_BITS with the departure last");
  end

  // registered, so that no reset net enters the acceptance logic
  always_ff @(posedge clock or posedge reset)
    if (reset) interval_ready <= 1'b0;
    else       interval_ready <= 1'b1;

  wire chosen = !fire[0];

  // Each slot keeps its start stamp, and its age is the timebase minus that stamp.
  // A slot not yet loaded holds stamp 0, so its age is the timebase itself. The age
  // is registered as that of the next cycle, the due compares two cycles ahead and
  // the chosen event one cycle ahead, so the subtraction, the compares and the wide
  // interval registers each have a cycle of their own, and the pulses still leave
  // one cycle after the timebase reaches the event.
  always_ff @(posedge clock or posedge reset)
    if (reset)
      for (int slot = 0; slot < 2; slot++) slot_age[slot] <= '0;
    else
      for (int slot = 0; slot < 2; slot++)
        slot_age[slot] <= timebase + 1'b1 - slot_stamp[slot];

  always_comb
    for (int slot = 0; slot < 2; slot++) begin
      fire[slot]       = 1'b0;
      fire_event[slot] = '0;
      for (int index = EVENTS - 1; index >= 0; index--)
        if (slot_pending[slot][index] && slot_due[slot][index] && !slot_fresh[slot]) begin
          fire[slot]       = 1'b1;
          fire_event[slot] = 3'(index);
        end
    end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_interval[slot] <= '0;
        slot_pending[slot]  <= '0;
        slot_stamp[slot]    <= '0;
        slot_due[slot]      <= '0;
      end
      slot_fresh      <= '0;
      slot_settling   <= '0;
      slot_busy       <= '0;
      loading         <= '0;
      firing_pass     <= 1'b0;
      firing_depart   <= 1'b0;
      firing_slot     <= 1'b0;
      firing_index    <= '0;
      pass_start      <= 1'b0;
      pass_index      <= '0;
      pass_interval   <= '0;
      depart          <= 1'b0;
      depart_interval <= '0;
    end else begin
      pass_start     <= 1'b0;
      depart         <= 1'b0;

      // a slot is busy from its load to its departure
      for (int slot = 0; slot < 2; slot++)
        slot_busy[slot] <= slot_pending[slot] != '0;

      // Due flags for the next cycle, age minus the event offset not negative. Every
      // offset is below 2^OFFSET_BITS, so an age with any higher bit set is past all
      // of them and only the low bits are compared.
      for (int slot = 0; slot < 2; slot++) begin
        slot_fresh[slot]    <= slot_settling[slot];
        slot_settling[slot] <= 1'b0;
        for (int index = 0; index < EVENTS; index++)
          slot_due[slot][index] <= !slot_age[slot][STAMP_BITS-1]
                                   && (slot_age[slot][STAMP_BITS-2:OFFSET_BITS] != '0
                                       || at_least(32'(slot_age[slot][OFFSET_BITS-1:0]),
                                                   event_time(index) - 2));
      end

      // one event a cycle, slot 0 first, the other slot fires a cycle later
      firing_pass   <= 1'b0;
      firing_depart <= 1'b0;
      if (fire[0] || fire[1]) begin
        slot_pending[chosen][fire_event[chosen]] <= 1'b0;
        firing_slot   <= chosen;
        firing_index  <= fire_event[chosen][1:0];
        firing_pass   <= fire_event[chosen] != 3'(PASSES);
        firing_depart <= fire_event[chosen] == 3'(PASSES);
      end

      if (firing_depart) begin
        depart          <= 1'b1;
        depart_interval <= slot_interval[firing_slot];
      end
      if (firing_pass) begin
        pass_start    <= 1'b1;
        pass_index    <= firing_index;
        pass_interval <= slot_interval[firing_slot];
      end

      // The crossing holds the descriptor for several cycles after it is taken, so
      // we load the slot one cycle later from a registered strobe per slot, which
      // keeps the crossing's valid off the slot registers' enables. A new slot's due
      // flags are two cycles behind its stamp, so it fires from the third cycle after
      // it is loaded.
      for (int slot = 0; slot < 2; slot++) begin
        loading[slot] <= interval_valid && interval.half == 1'(slot);
        if (loading[slot]) begin
          slot_interval[slot] <= interval;
          slot_pending[slot]  <= '1;
          slot_stamp[slot]    <= interval.start_stamp;
          slot_fresh[slot]    <= 1'b1;
          slot_settling[slot] <= 1'b1;
        end
      end
    end

endmodule
