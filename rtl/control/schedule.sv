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

  // Timebase, and a flag that tells the control domain it restarted. The timebase is
  // the count of a counter one ahead, which the slot ages subtract from.
  logic [STAMP_BITS-1:0] timebase_ahead;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      timebase_ahead <= STAMP_BITS'(1);
      timebase       <= '0;
      restarting     <= 1'b1;
    end else begin
      timebase_ahead <= timebase_ahead + 1'b1;
      timebase       <= timebase_ahead;
      restarting     <= 1'b0;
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
  logic [EVENTS-1:0]     slot_ready    [2];
  logic [1:0]            slot_settling, loading;
  logic                  firing_pass, firing_depart;
  logic [1:0]            firing_index;
  logic [EVENTS-1:0]     take [2];
  logic                  first_ready, pass_taken, depart_taken;
  logic [PASSES-1:0]     passes_ready, first_pass;
  logic [1:0]            taken_index;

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

  // Each slot keeps its start stamp, and its age is the timebase minus that stamp.
  // A slot not yet loaded holds stamp 0, so its age is the timebase itself. The age
  // is registered against the stamp the slot holds in the same cycle, so a stamp
  // that loads is taken from the crossing. The due flags are those of the cycle
  // after next and the ready events those of the next cycle. The subtraction, the
  // compares, the choice of event and the wide interval registers each have a cycle
  // of their own, and the pulses still leave one cycle after the timebase reaches
  // the event.
  wire [STAMP_BITS-1:0] arriving_age = timebase_ahead - interval.start_stamp;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      for (int slot = 0; slot < 2; slot++) slot_age[slot] <= '0;
    else
      for (int slot = 0; slot < 2; slot++)
        slot_age[slot] <= loading[slot] ? arriving_age : timebase_ahead - slot_stamp[slot];

  // The event to fire is one-hot, the lowest ready event of slot 0, else that of slot
  // 1, taken straight from registers, so that the loop through the ready and pending
  // bits is a few LUTs deep. The passes come before the departure in a slot, so the
  // kind of event and the pass number follow from the ready bits without the one-hot
  // choice.
  always_comb begin
    first_ready = slot_ready[0] != '0;
    for (int slot = 0; slot < 2; slot++)
      for (int index = 0; index < EVENTS; index++)
        take[slot][index] = slot_ready[slot][index]
                            && (slot_ready[slot] & EVENTS'((1 << index) - 1)) == '0;
    if (first_ready)
      take[1] = '0;

    pass_taken   = slot_ready[0][PASSES-1:0] != '0
                   || (!slot_ready[0][PASSES] && slot_ready[1][PASSES-1:0] != '0);
    depart_taken = slot_ready[0][PASSES-1:0] == '0
                   && (slot_ready[0][PASSES] || (slot_ready[1][PASSES-1:0] == '0 && slot_ready[1][PASSES]));

    passes_ready = slot_ready[0][PASSES-1:0] != '0 ? slot_ready[0][PASSES-1:0] : slot_ready[1][PASSES-1:0];
    for (int index = 0; index < PASSES; index++)
      first_pass[index] = passes_ready[index] && (passes_ready & PASSES'((1 << index) - 1)) == '0;
    for (int position = 0; position < 2; position++) begin
      taken_index[position] = 1'b0;
      for (int index = 0; index < PASSES; index++)
        if (index[position])
          taken_index[position] = taken_index[position] || first_pass[index];
    end
  end

  // The slot intervals and the interval outputs load in groups of bits, each group
  // with its own enables and slot selects. A single register driving every enable
  // or multiplexer would be routed across much of the unit, so the group registers
  // are kept apart through synthesis.
  localparam int INTERVAL_BITS = $bits(interval_t);
  localparam int LOAD_GROUPS   = 4;
  localparam int GROUP_BITS    = (INTERVAL_BITS + LOAD_GROUPS - 1) / LOAD_GROUPS;

  for (genvar group = 0; group < LOAD_GROUPS; group++) begin : loads
    localparam int LOW  = group * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS < INTERVAL_BITS ? LOW + GROUP_BITS : INTERVAL_BITS) - 1;

    logic [1:0]         slot_load;
    logic               pass_load, depart_load, pass_slot, depart_slot;
    logic [HIGH:LOW]    slot_part [2];
    logic [HIGH:LOW]    pass_part, depart_part;

    (* keep *)
    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        slot_load   <= '0;
        pass_load   <= 1'b0;
        depart_load <= 1'b0;
        pass_slot   <= 1'b0;
        depart_slot <= 1'b0;
      end else begin
        for (int slot = 0; slot < 2; slot++)
          slot_load[slot] <= interval_valid && interval.half == 1'(slot);
        pass_load   <= pass_taken;
        depart_load <= depart_taken;
        if (pass_taken)
          pass_slot <= !first_ready;
        if (depart_taken)
          depart_slot <= !first_ready;
      end

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        slot_part[0] <= '0;
        slot_part[1] <= '0;
        pass_part    <= '0;
        depart_part  <= '0;
      end else begin
        for (int slot = 0; slot < 2; slot++)
          if (slot_load[slot])
            slot_part[slot] <= interval[HIGH:LOW];
        if (pass_load)
          pass_part <= slot_interval[pass_slot][HIGH:LOW];
        if (depart_load)
          depart_part <= slot_interval[depart_slot][HIGH:LOW];
      end

    assign slot_interval[0][HIGH:LOW] = slot_part[0];
    assign slot_interval[1][HIGH:LOW] = slot_part[1];
    assign pass_interval[HIGH:LOW]    = pass_part;
    assign depart_interval[HIGH:LOW]  = depart_part;
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_pending[slot]  <= '0;
        slot_stamp[slot]    <= '0;
        slot_due[slot]      <= '0;
        slot_ready[slot]    <= '0;
      end
      slot_settling   <= '0;
      slot_busy       <= '0;
      loading         <= '0;
      firing_pass     <= 1'b0;
      firing_depart   <= 1'b0;
      firing_index    <= '0;
      pass_start      <= 1'b0;
      pass_index      <= '0;
      depart          <= 1'b0;
    end else begin
      pass_start     <= 1'b0;
      depart         <= 1'b0;

      // a slot is busy from its load to its departure
      for (int slot = 0; slot < 2; slot++)
        slot_busy[slot] <= slot_pending[slot] != '0;

      // Due flags of the cycle after next: one more than the age, less the event
      // offset, is not negative, with the age one below 2^(STAMP_BITS-1) counted as
      // negative like the sum. Every offset is below 2^OFFSET_BITS, so an age with
      // any higher bit set is past all of them and only the low bits are compared.
      for (int slot = 0; slot < 2; slot++) begin
        slot_settling[slot] <= 1'b0;
        for (int index = 0; index < EVENTS; index++)
          slot_due[slot][index] <= !slot_age[slot][STAMP_BITS-1]
                                   && slot_age[slot][STAMP_BITS-2:0] != '1
                                   && (slot_age[slot][STAMP_BITS-2:OFFSET_BITS] != '0
                                       || at_least(32'(slot_age[slot][OFFSET_BITS-1:0]),
                                                   event_time(index) - 3));
      end

      // one event a cycle, slot 0 first, the other slot fires a cycle later
      for (int slot = 0; slot < 2; slot++) begin
        slot_pending[slot] <= slot_pending[slot] & ~take[slot];
        slot_ready[slot]   <= slot_pending[slot] & ~take[slot] & slot_due[slot]
                              & {EVENTS{!slot_settling[slot] && !loading[slot]}};
      end
      firing_index  <= taken_index;
      firing_pass   <= pass_taken;
      firing_depart <= depart_taken;

      if (firing_depart)
        depart <= 1'b1;
      if (firing_pass) begin
        pass_start <= 1'b1;
        pass_index <= firing_index;
      end

      // The crossing holds the descriptor for several cycles after it is taken, so
      // we load the slot one cycle later from a registered strobe per slot, which
      // keeps the crossing's valid off the slot registers' enables. A new slot fires
      // from the third cycle after it is loaded, the first whose due flags come from
      // its own stamp.
      for (int slot = 0; slot < 2; slot++) begin
        loading[slot] <= interval_valid && interval.half == 1'(slot);
        if (loading[slot]) begin
          slot_pending[slot]  <= '1;
          slot_stamp[slot]    <= interval.start_stamp;
          slot_settling[slot] <= 1'b1;
        end
      end
    end

endmodule
