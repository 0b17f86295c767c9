// Capture writer of the corner turn: the frames of both sides' links into SRAM halves
//
// Each side's link brings group words that carry their lane, their count in the frame
// and the frame's marks. The writer takes one word of a side into an intake register,
// decides on it two cycles later and applies the decision to the channel's state in
// the cycle after. A word that opens a frame binds its channel to
// the latest descriptor when that descriptor is new to the channel and still current
// for the side, and otherwise starts a provisional frame in the next half, which the next descriptor binds. A word
// waits while a lane read of another interval uses its half (rule O2) and is dropped
// when its channel writes no frame. The two sides' decided words take the output
// register in turn.

// Icarus cannot declare an automatic variable in a procedural block, so it gets
// static ones, which act the same here because each is written before it is read.
`ifndef AUTOMATIC
`ifdef __ICARUS__
`define AUTOMATIC
`else
`define AUTOMATIC automatic
`endif
`endif

module corner_write
  import dbf_pkg::*;
  import capture_pkg::*;
#(
  parameter int STALE_CYCLES = 4500
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       halves_restart,

  input  logic [1:0]                 side_valid,
  input  link_word_t                 side_word [2],
  output logic [1:0]                 side_ready,
  input  logic [1:0]                 side_held,

  input  logic                       interval_arriving,
  input  logic                       interval_valid,
  input  logic [1:0]                 interval_number,
  input  logic                       interval_half,
  input  logic [12:0]                interval_window,

  input  logic                       read_busy,
  input  logic                       read_half,
  input  logic [1:0]                 read_interval,
  input  logic                       read_start,
  input  logic                       read_start_half,
  input  logic [1:0]                 read_start_interval,

  output logic                       write_request,
  input  logic                       write_grant,
  output logic [SRAM_ADDR_BITS-1:0]  write_address,
  output logic [71:0]                write_word,

  output logic [CHANNELS-1:0]        channel_open,
  output logic [1:0]                 channel_interval [CHANNELS],
  output logic [CHANNELS-1:0]        channel_done,
  output logic [CHANNELS-1:0]        channel_parity,
  output logic [CHANNELS-1:0]        channel_overflow,
  output logic [CHANNELS-1:0]        channel_cut,

  // the same flags of each channel's interval before the current one
  output logic [1:0]                 previous_interval [CHANNELS],
  output logic [CHANNELS-1:0]        previous_parity,
  output logic [CHANNELS-1:0]        previous_overflow
);

  // latest descriptor, numbered by the low bits of its pulse count. A frame ends
  // with word 3g + 2 of the group g that holds sample W - 1.
  logic        described, latest_half;
  logic [1:0]  interval_count;
  logic [11:0] latest_last_count;
  logic [2:0]  latest_last_index;
  logic [12:0] window_end;

  assign window_end = interval_window - 13'd1;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      described         <= 1'b0;
      latest_half       <= 1'b0;
      interval_count    <= '0;
      latest_last_count <= '0;
      latest_last_index <= '0;
    end else if (interval_valid) begin
      described         <= 1'b1;
      latest_half       <= interval_half;
      interval_count    <= interval_number;
      latest_last_count <= 12'({window_end[12:3], 1'b0}) + 12'(window_end[12:3]) + 12'd2;
      latest_last_index <= window_end[2:0];
    end

  // The half of the next interval, which the control unit alternates. It outlives
  // an SRAM reset, so the frames after one need not wait for their descriptor. After
  // a control reset the control unit takes half 0, unless that half holds an
  // interval that has not departed, which this domain cannot tell. The half is
  // therefore known only when the SRAM domain was reset too (a board reset) or the
  // latest interval was on half 1, and otherwise a frame waits for its descriptor.
  // A board reset asserts both resets at once, and its SRAM reset may end first.
  logic next_half, next_known, restarting, in_reset;

  always_ff @(posedge clock or posedge reset)
    if (reset) in_reset <= 1'b1;
    else       in_reset <= 1'b0;

  always_ff @(posedge clock) begin
    restarting <= halves_restart;
    if (halves_restart) begin
      next_half  <= 1'b0;
      next_known <= in_reset || (restarting ? next_known : next_known && !next_half);
    end else if (interval_valid) begin
      next_half  <= !interval_half;
      next_known <= 1'b1;
    end
  end

  // Rule O2, registered from the next values of the read state, so it is never a
  // cycle late. A read that has just ended frees its half a cycle later than it could.
  logic [1:0] half_busy;
  logic [1:0] reading_interval;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      half_busy        <= '0;
      reading_interval <= '0;
    end else begin
      `AUTOMATIC logic reading_half, reading;
      reading          = read_busy || read_start;
      reading_half     = read_start ? read_start_half : read_half;
      reading_interval <= read_start ? read_start_interval : read_interval;
      half_busy        <= {reading && reading_half, reading && !reading_half};
    end

  // A provisional frame that no descriptor binds within STALE_CYCLES belongs to a
  // start that was never accepted. The wait is timed by a 13-bit XNOR LFSR
  // (x^13 + x^4 + x^3 + x + 1) instead of a binary counter, which saves a carry chain
  // in each channel. It starts at zero and repeats after 8,191 states.
  localparam logic [15:0] STALE_TAPS = 16'h100D;
  localparam logic [12:0] STALE_LAST = 13'(lfsr_state(STALE_TAPS, STALE_CYCLES - 1));

  function automatic logic [12:0] stale_step(input logic [12:0] value);
    return 13'(lfsr_step(16'(value), STALE_TAPS));
  endfunction

  if (STALE_CYCLES < 2 || STALE_CYCLES >= 8191) begin : g_stale_range
    $error("STALE_CYCLES must lie within the period of the 13-bit stale timer");
  end

  // output register and the two sides' decided words
  logic [1:0]  decided_valid, decided_last, taken;
  logic [15:0] decided_address [2];
  logic [71:0] decided_word [2];
  logic [2:0]  decided_channel [2];
  logic        take, turn;
  logic        outgoing_last;
  logic [2:0]  outgoing_channel;
  logic        issued_last;
  logic [2:0]  issued_channel;

  for (genvar side = 0; side < 2; side++) begin : sides
    localparam int BASE = side * SIDE_LANES;

    // channel state
    logic [SIDE_LANES-1:0] writing, pending, frame_half, frame_done, outstanding, rejoining;
    logic [SIDE_LANES-1:0] open, parity, overflow, overflow_waiting, previous_parity_flag, previous_overflow_flag;
    logic [SIDE_LANES-1:0] pending_parity, pending_overflow, pending_ended, place_due, place_wrong;
    logic [1:0]            number [SIDE_LANES];
    logic [1:0]            previous_number [SIDE_LANES];
    logic [14:0]           pending_place [SIDE_LANES];
    logic [12:0]           stale [SIDE_LANES];

    for (genvar lane = 0; lane < SIDE_LANES; lane++) begin : outputs
      assign channel_open[BASE + lane]      = open[lane];
      assign channel_interval[BASE + lane]  = number[lane];
      assign channel_done[BASE + lane]      = frame_done[lane] && !outstanding[lane];
      assign channel_parity[BASE + lane]    = parity[lane];
      assign channel_overflow[BASE + lane]  = overflow[lane];
      assign channel_cut[BASE + lane]       = rejoining[lane] && !open[lane];
      assign previous_interval[BASE + lane] = previous_number[lane];
      assign previous_parity[BASE + lane]   = previous_parity_flag[lane];
      assign previous_overflow[BASE + lane] = previous_overflow_flag[lane];
    end

    // intake register, one word of the side every two cycles, with the check of its
    // fields beside it
    /* verilator lint_off UNUSEDSIGNAL */
    link_word_t look;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       look_valid, look_error;

    assign side_ready[side] = !look_valid;

    // the parity over field_parity down to lane is even when the fields are intact
    always_ff @(posedge clock)
      if (!look_valid) begin
        look       <= side_word[side];
        look_error <= ^side_word[side][$bits(link_word_t)-9:64];
      end

    // The decision is made on registers and applied to the channel's state a cycle
    // later, while the word is still in the intake register. The parts that depend on
    // the word and its channel's state are formed into registers in the cycle before
    // (considered), from the intake register and the state that the last decision
    // left. A descriptor, a side reset, a control reset or a stale frame can change
    // that state behind those registers, so a side decides no word in the cycle after
    // any of them (settling). Nor does it decide in a cycle with a descriptor or a
    // stale frame, whose changes the delayed decision would otherwise follow instead
    // of precede. Both are known a cycle ahead, the descriptor from its crossing and
    // the stale frame from its timer, so they join considered in one flag (clear).
    logic        chosen_opens, chosen_awaiting, chosen_unknown, chosen_provisional;
    logic        chosen_half, chosen_writable, chosen_misplaced, considered, settling, clear;
    logic [1:0]  chosen_interval;
    logic        current, look_held;
    logic [12:0] age;

    always_ff @(posedge clock) begin
      `AUTOMATIC logic opening, waiting;
      opening            = look.count == 12'd0;
      waiting            = !current || ((open[look.lane] || rejoining[look.lane])
                                          && number[look.lane] == interval_count);
      chosen_opens       <= opening;
      chosen_awaiting    <= waiting;
      chosen_unknown     <= opening && waiting && !next_known;
      chosen_provisional <= opening ? waiting : pending[look.lane];
      chosen_half        <= opening ? (waiting ? next_half : latest_half) : frame_half[look.lane];
      chosen_interval    <= opening ? interval_count : number[look.lane];
      chosen_writable    <= opening || writing[look.lane];
      chosen_misplaced   <= number[look.lane] != interval_count || look.count != latest_last_count
                            || look.index != latest_last_index;
    end

    // the decision on the word in the intake register, and its registered copy
    logic [1:0]  lane;
    logic        word_opens, word_awaiting, unknown, word_expired, provisional, word_half, word_writes;
    logic        blocked, decide, store;
    logic        target_half, misplaced, drops, expires, opens_now, opens_provisional, continues, closes;
    logic [SIDE_LANES-1:0] go;
    logic        go_error;
    logic [1:0]  target_interval;
    logic [12:0] wait_count;
    logic        wait_over;

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        considered <= 1'b0;
        settling   <= 1'b1;
        clear      <= 1'b0;
      end else begin
        `AUTOMATIC logic ending, ending_soon;
        ending      = 1'b0;
        ending_soon = 1'b0;
        for (int index = 0; index < SIDE_LANES; index++) begin
          if (pending[index] && stale[index] == STALE_LAST) ending = 1'b1;
          if (pending[index] && stale_step(stale[index]) == STALE_LAST) ending_soon = 1'b1;
        end
        considered <= look_valid && !decide;
        settling   <= interval_valid || side_held[side] || (halves_restart && !restarting) || ending;
        clear      <= look_valid && !decide && !interval_arriving && !ending_soon;
      end

    assign lane = look.lane;

    always_comb begin
      word_opens      = chosen_opens;
      word_awaiting   = chosen_awaiting;
      unknown         = chosen_unknown;
      word_expired    = unknown && wait_over;
      provisional     = chosen_provisional;
      word_half       = chosen_half;
      target_interval = chosen_interval;
      word_writes     = !side_held[side] && chosen_writable && !word_expired && !look_error;
      blocked         = half_busy[word_half] && (provisional || reading_interval != target_interval);
      decide          = clear && (side_held[side] || !settling)
                        && !(word_writes && (blocked || unknown || decided_valid[side]));
      store           = decide && word_writes;
    end

    // The latest descriptor stays current for STALE_CYCLES of the side's own time,
    // which stops while the intake holds a word that the decision did not take,
    // because the side's later first words wait behind it. A frame that a hold delays
    // therefore still finds the descriptor that came before its first sample.
    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        look_held <= 1'b0;
        current   <= 1'b0;
        age       <= '0;
      end else begin
        look_held <= considered && !decide;
        if (interval_valid) begin
          current <= 1'b1;
          age     <= '0;
        end else if (current && !look_held) begin
          current <= age != STALE_LAST;
          age     <= stale_step(age);
        end
      end

    // the decision to apply, one flag for each lane, or for every lane of a word whose
    // fields failed their parity
    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        go       <= '0;
        go_error <= 1'b0;
      end else begin
        go       <= decide && !look_error ? SIDE_LANES'(1) << lane : '0;
        go_error <= decide && look_error;
      end

    // The kind of the word, registered beside the decision, so that the channel update
    // sees one flag for each kind. A word is dropped, and may expire a provisional
    // frame, or written, and a written word opens a frame, provisional or not, or
    // continues one, and may close it.
    always_ff @(posedge clock) begin
      target_half       <= word_half;
      misplaced         <= chosen_misplaced;
      drops             <= !word_writes;
      expires           <= !word_writes && word_expired;
      opens_now         <= word_writes && word_opens && !word_awaiting;
      opens_provisional <= word_writes && word_opens && word_awaiting;
      continues         <= word_writes && !word_opens;
      closes            <= word_writes && look.last;
    end

    always_ff @(posedge clock or posedge reset)
      if (reset) look_valid <= 1'b0;
      else       look_valid <= look_valid ? !decide : side_valid[side];

    // A frame that waits for its descriptor and finds none within STALE_CYCLES is
    // dropped like a provisional frame. The count holds while the decision settles.
    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        wait_count <= '0;
        wait_over  <= 1'b0;
      end else if (!settling) begin
        if (considered && unknown && !look_error) begin
          wait_count <= stale_step(wait_count);
          wait_over  <= stale_step(wait_count) == STALE_LAST;
        end else begin
          wait_count <= '0;
          wait_over  <= 1'b0;
        end
      end

    // side in reset a cycle before
    logic held_before;

    always_ff @(posedge clock or posedge reset)
      if (reset) held_before <= 1'b0;
      else       held_before <= side_held[side];

    // decided word, with the check bits that the packer gave it
    always_ff @(posedge clock)
      if (!decided_valid[side]) begin
        decided_word[side]    <= {look.check, look.data};
        decided_address[side] <= {word_half, 1'(side), lane, look.count};
        decided_last[side]    <= look.last;
        decided_channel[side] <= 3'(BASE) + 3'(lane);
      end

    always_ff @(posedge clock or posedge reset)
      if (reset)                decided_valid[side] <= 1'b0;
      else if (store)           decided_valid[side] <= 1'b1;
      else if (taken[side])     decided_valid[side] <= 1'b0;

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        writing                <= '0;
        pending                <= '0;
        frame_half             <= '0;
        frame_done             <= '0;
        outstanding            <= '0;
        rejoining              <= '0;
        open                   <= '0;
        parity                 <= '0;
        overflow               <= '0;
        overflow_waiting       <= '0;
        previous_parity_flag   <= '0;
        previous_overflow_flag <= '0;
        pending_parity         <= '0;
        pending_overflow       <= '0;
        pending_ended          <= '0;
        place_due              <= '0;
        place_wrong            <= '0;
        for (int index = 0; index < SIDE_LANES; index++) begin
          number[index]          <= '0;
          previous_number[index] <= '0;
          pending_place[index]   <= '0;
          stale[index]           <= '0;
        end
      end else
        for (int index = 0; index < SIDE_LANES; index++) begin
          `AUTOMATIC logic now_pending, now_ended, now_parity, now_overflow, now_half, opened;
          opened       = 1'b0;
          now_pending  = pending[index];
          now_ended    = pending_ended[index];
          now_parity   = pending_parity[index];
          now_overflow = pending_overflow[index];
          now_half     = frame_half[index];

          // A word whose fields fail their parity may carry any lane, so it flags every
          // channel of the side, a frame in progress at once and any other at its start.
          if (go_error) begin
            if (!writing[index])     overflow_waiting[index] <= 1'b1;
            else if (pending[index]) now_overflow = 1'b1;
            else                     overflow[index] <= 1'b1;
          end

          // the word decided now
          if (go[index] && drops && look.overflow) overflow_waiting[index] <= 1'b1;
          if (go[index] && expires) begin
            now_pending     = 1'b0;
            writing[index] <= 1'b0;
          end

          if (go[index] && (opens_now || opens_provisional)) begin
            writing[index] <= 1'b1;
            now_half        = target_half;
            opened          = 1'b1;
          end
          if (go[index] && opens_provisional) begin
            now_pending  = 1'b1;
            now_ended    = 1'b0;
            now_parity   = look.parity;
            now_overflow = look.overflow;
          end
          if (go[index] && opens_now) begin
            now_pending                   = 1'b0;
            open[index]                   <= 1'b1;
            rejoining[index]              <= 1'b0;
            number[index]                 <= interval_count;
            frame_done[index]             <= 1'b0;
            parity[index]                 <= look.parity;
            overflow[index]               <= overflow_waiting[index] || look.overflow;
            overflow_waiting[index]       <= 1'b0;
            previous_number[index]        <= number[index];
            previous_parity_flag[index]   <= parity[index];
            previous_overflow_flag[index] <= overflow[index];
          end
          if (go[index] && continues && pending[index]) begin
            now_parity   = now_parity || look.parity;
            now_overflow = now_overflow || look.overflow;
          end
          if (go[index] && continues && !pending[index]) begin
            if (look.parity)   parity[index]   <= 1'b1;
            if (look.overflow) overflow[index] <= 1'b1;
          end

          if (go[index] && closes) begin
            writing[index]     <= 1'b0;
            outstanding[index] <= 1'b1;
            if (pending[index]) begin
              now_ended            = 1'b1;
              pending_place[index] <= {look.count, look.index};
            end else begin
              frame_done[index] <= 1'b1;
              if (misplaced) overflow[index] <= 1'b1;
            end
          end

          // A descriptor binds every provisional frame. A frame in the other half has
          // lost its first words, and the place of a frame that has already ended is
          // compared in the next cycle with the registered window and flagged in the
          // cycle after, before the channel's next frame can open.
          place_due[index]   <= 1'b0;
          place_wrong[index] <= place_due[index]
                                && pending_place[index] != {latest_last_count, latest_last_index};
          if (place_wrong[index]) overflow[index] <= 1'b1;
          if (interval_valid && now_pending) begin
            now_pending                   = 1'b0;
            open[index]                   <= 1'b1;
            rejoining[index]              <= 1'b0;
            number[index]                 <= interval_number;
            frame_done[index]             <= now_ended;
            place_due[index]              <= now_ended;
            parity[index]                 <= now_parity;
            overflow[index]               <= now_overflow || overflow_waiting[index] || now_half != interval_half;
            overflow_waiting[index]       <= 1'b0;
            previous_number[index]        <= number[index];
            previous_parity_flag[index]   <= parity[index];
            previous_overflow_flag[index] <= overflow[index];
          end

          // a provisional frame that no descriptor binds in time is dropped
          if (opened) begin
            stale[index] <= '0;
          end else if (now_pending) begin
            stale[index] <= stale_step(stale[index]);
            if (stale[index] == STALE_LAST) begin
              now_pending     = 1'b0;
              writing[index] <= 1'b0;
            end
          end

          // A side in reset closes its unfinished channels, and they follow the latest
          // descriptor, so that their next frame waits for a new interval instead of
          // taking the one they missed. A channel whose finished frame is older than
          // the descriptor at the start of the reset is closed too, or it would pass as
          // done for that descriptor. Later descriptors leave a finished frame open.
          if (side_held[side]) begin
            now_pending       = 1'b0;
            writing[index]   <= 1'b0;
            rejoining[index] <= described;
            number[index]    <= interval_count;
            if (!frame_done[index] || (!held_before && number[index] != interval_count))
              open[index] <= 1'b0;
          end

          // a last word counts as issued a cycle after its grant
          if (issued_last && issued_channel == 3'(BASE + index)) outstanding[index] <= 1'b0;

          pending[index]          <= now_pending;
          pending_ended[index]    <= now_ended;
          pending_parity[index]   <= now_parity;
          pending_overflow[index] <= now_overflow;
          frame_half[index]       <= now_half;
        end
  end

  // The output register takes the two sides' words in turn. The grant only loads
  // it and frees the side register that it took.
  logic [1:0] chosen;

  assign take      = !write_request || write_grant;
  assign chosen[0] = decided_valid[0] && (!decided_valid[1] || !turn);
  assign chosen[1] = decided_valid[1] && !chosen[0];
  assign taken     = take ? chosen : 2'b00;

  logic [15:0] outgoing_address;

  always_ff @(posedge clock)
    if (take) begin
      write_word       <= chosen[1] ? decided_word[1] : decided_word[0];
      outgoing_address <= chosen[1] ? decided_address[1] : decided_address[0];
      outgoing_last    <= chosen[1] ? decided_last[1] : decided_last[0];
      outgoing_channel <= chosen[1] ? decided_channel[1] : decided_channel[0];
    end

  assign write_address = {4'd0, outgoing_address};

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      write_request  <= 1'b0;
      turn           <= 1'b0;
      issued_last    <= 1'b0;
      issued_channel <= '0;
    end else begin
      if (take) begin
        write_request <= |decided_valid;
        if (chosen != 2'b00) turn <= chosen[0];
      end
      issued_last    <= write_request && write_grant && outgoing_last;
      issued_channel <= outgoing_channel;
    end

endmodule
