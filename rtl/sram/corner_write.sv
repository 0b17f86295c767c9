// Capture side of the corner turn: eight capture FIFOs and the group packer
//
// The packer takes one sample a cycle in round robin and, a cycle later, places it
// in that channel's three-word group, so a word leaves as soon as its 64 bits are
// complete. A window that ends inside a group is padded with zero words to the group
// end, so every word the read side fetches carries valid check bits. A channel
// waits at its first sample until its interval's descriptor has arrived and the
// lanes no longer read an earlier interval from the same half. Every first sample
// restarts its capture FIFO empty, and a last sample that does not end exactly W
// samples sets the channel's count flag.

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
  import secded_pkg::*;
#(
  parameter int CAPTURE_DEPTH  = 512,
  parameter int CAPTURE_STAGES = 3,
  parameter int STALE_CYCLES   = 4500
) (
  input  logic                       capture_clock [2],
  input  logic                       capture_reset [2],
  input  logic [CHANNELS-1:0]        capture_valid,
  input  capture_word_t              capture_word [CHANNELS],
  output logic [CHANNELS-1:0]        capture_ready,

  input  logic                       clock,
  input  logic                       reset,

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

  // the same flags of each channel's interval before the current one
  output logic [1:0]                 previous_interval [CHANNELS],
  output logic [CHANNELS-1:0]        previous_parity,
  output logic [CHANNELS-1:0]        previous_overflow
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  // a side in reset closes its channels, and they reopen at their next first sample
  logic [1:0] side_reset;

  for (genvar side = 0; side < 2; side++) begin : side_resets
    sync_bit #(.RESET_VALUE(1'b1)) side_sync (
      .clock, .reset(capture_reset[side]), .in(1'b0), .out(side_reset[side]));
  end

  // capture FIFOs
  logic [CHANNELS-1:0] staged_valid;
  logic [CHANNELS-1:0] head_valid, head_pop, head_error;
  capture_word_t       head [CHANNELS];

  // Icarus cannot select a field of an indexed array element, so it reads the
  // capture words' and head words' fields from copies.
`ifdef __ICARUS__
  logic [CHANNELS-1:0] head_first;
`define HEAD_FIRST(channel) head_first[channel]
`else
`define HEAD_FIRST(channel) head[channel].first
`endif

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : capture
    localparam int SIDE = channel / (CHANNELS / 2);
    logic          fifo_valid, fifo_ready, fifo_flags;
    capture_word_t fifo_word;

    // A chain of registers on the capture clock, so that the FIFO can sit up to a
    // die's width from the side's pins while the lane logic stays beside them. The
    // word carries its own first and last flags, so nothing else needs the delay.
    capture_word_t                   staged_word;
    capture_word_t                   chain_word  [CAPTURE_STAGES];
    logic [CAPTURE_STAGES-1:0]       chain_valid;

    always_ff @(posedge capture_clock[SIDE] or posedge capture_reset[SIDE])
      if (capture_reset[SIDE]) chain_valid <= '0;
      else                     chain_valid <= CAPTURE_STAGES'({chain_valid, capture_valid[channel]});

    always_ff @(posedge capture_clock[SIDE]) begin
      chain_word[0] <= capture_word[channel];
      for (int stage = 1; stage < CAPTURE_STAGES; stage++)
        chain_word[stage] <= chain_word[stage - 1];
    end

    assign staged_valid[channel] = chain_valid[CAPTURE_STAGES-1];
    assign staged_word           = chain_word[CAPTURE_STAGES-1];

`ifdef __ICARUS__
    capture_word_t written, held;
    assign written             = staged_word;
    assign held                = head[channel];
    assign head_first[channel] = held.first;
`define WRITTEN(field) written.field
`define HELD(field) held.field
`else
`define WRITTEN(field) staged_word.field
`define HELD(field) head[channel].field
`endif

    // The block RAM's own output delay fills most of an SRAM cycle, so its word goes
    // straight into the head register below and the FIFO's parity check is not used.
    // The sample's own parity bits cover the sample, and one more bit covers the flags.
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH($bits(capture_word_t) + 1), .DEPTH(CAPTURE_DEPTH)) fifo (
      .write_clock(capture_clock[SIDE]), .write_reset(capture_reset[SIDE]),
      .write_clear(staged_valid[channel] && `WRITTEN(first)),
      .write_valid(staged_valid[channel]),
      .write_data({`WRITTEN(first) ^ `WRITTEN(last), staged_word}),
      .write_ready(capture_ready[channel]), .write_count(),
      .read_clock(clock), .read_reset(reset),
      .read_valid(fifo_valid), .read_data({fifo_flags, fifo_word}),
      .read_error(), .read_ready(fifo_ready), .read_count());
    /* verilator lint_on PINCONNECTEMPTY */

    // head register, emptied with the FIFO's read side when the side is reset
    logic head_held, head_flags;
    assign head_valid[channel] = head_held && !side_reset[SIDE];
    assign fifo_ready = !head_valid[channel] || head_pop[channel];
    assign head_error[channel] = head_flags != (`HELD(first) ^ `HELD(last));

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        head_held     <= 1'b0;
        head[channel] <= '0;
        head_flags    <= 1'b0;
      end else if (fifo_ready) begin
        head_held     <= fifo_valid;
        head[channel] <= fifo_word;
        head_flags    <= fifo_flags;
      end

`undef WRITTEN
`undef HELD
  end

  // capture FIFO overflows, counted against the interval being written or, while a
  // channel waits at its first sample, against the one that is waiting
  logic [CHANNELS-1:0] overflow_toggle, overflow_seen, overflow_last, overflow_pending;
  logic [2:0]          overflow_settled;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : overflows
    localparam int SIDE = channel / (CHANNELS / 2);

    always_ff @(posedge capture_clock[SIDE] or posedge capture_reset[SIDE])
      if (capture_reset[SIDE])
        overflow_toggle[channel] <= 1'b0;
      else if (capture_valid[channel] && !capture_ready[channel])
        overflow_toggle[channel] <= !overflow_toggle[channel];

    sync_bit overflow_sync (
      .clock, .reset, .in(overflow_toggle[channel]), .out(overflow_seen[channel]));
  end

  // latest interval descriptor, numbered by the low bits of its pulse count
  logic [1:0] interval_count;
  logic       latest_half, described;

  // Sample W - 1 sits at place (W - 1) mod 8 of group (W - 1) / 8, after the words
  // of the groups before it and those of its own group already complete.
  logic [12:0] window_end;
  logic [11:0] latest_last_count;
  logic [2:0]  latest_last_index;

  assign window_end = interval_window - 13'd1;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      interval_count    <= '0;
      latest_half       <= 1'b0;
      described         <= 1'b0;
      latest_last_count <= '0;
      latest_last_index <= '0;
    end else if (interval_valid) begin
      interval_count    <= interval_number;
      latest_half       <= interval_half;
      described         <= 1'b1;
      latest_last_count <= 12'({window_end[12:3], 1'b0}) + 12'(window_end[12:3]) + 12'(window_end[2:0] >= 3'd3)
                         + 12'(window_end[2:0] >= 3'd6);
      latest_last_index <= window_end[2:0];
    end

  // A first sample may take the half only while no read of an earlier interval uses
  // it. The flag is registered from the next values of the read and the descriptor,
  // so it is never a cycle late, and a read that has just ended frees the half a
  // cycle later than it could.
  logic half_free;

  always_ff @(posedge clock or posedge reset)
    if (reset) half_free <= 1'b0;
    else begin
      `AUTOMATIC logic       half_next, reading_half;
      `AUTOMATIC logic [1:0] count_next, reading_interval;
      half_next        = interval_valid ? interval_half : latest_half;
      count_next       = interval_valid ? interval_number : interval_count;
      reading_half     = read_start ? read_start_half : read_half;
      reading_interval = read_start ? read_start_interval : read_interval;
      half_free <= !((read_busy || read_start) && reading_half == half_next
                     && reading_interval != count_next);
    end

  // channel state, the packing state in LUT RAM
  logic [CHANNELS-1:0] flushing, channel_half, channel_rejoining;
  logic [63:0] partial    [CHANNELS];
  logic [2:0]  sample_index [CHANNELS];
  logic [11:0] word_count [CHANNELS];
  logic [1:0]  flush_word [CHANNELS];
  logic [14:0] last_place [CHANNELS];

  // round robin choice from registered eligibility. A channel is left out for the two
  // cycles after it is taken, because its state and its FIFO head change only then.
  logic [CHANNELS-1:0] eligible, awaiting, dropping, drop_first, drop_pop;
  logic [12:0]         stale_count [CHANNELS];
  logic [CHANNEL_BITS-1:0] chosen;
  logic found, advance;
  logic                    placing, placing_flush;
  logic [CHANNEL_BITS-1:0] placing_channel;
  capture_word_t           placing_word;
  logic                    placing_error;

  // the chosen channel's state travels with its sample, so the placing stage needs no
  // wide channel multiplexers
  logic [2:0]  placing_index;
  logic [63:0] placing_partial;
  logic [11:0] placing_count;
  logic [1:0]  placing_flush_word;
  logic [14:0] placing_last;
  logic        placing_half, placing_start, placing_discard, placing_emit;

  always_comb
    for (int channel = 0; channel < CHANNELS; channel++)
      eligible[channel] = flushing[channel]
        || (head_valid[channel] && !dropping[channel]
            && !(`HEAD_FIRST(channel) && (!half_free || awaiting[channel])));

  // A first sample waits for a descriptor newer than its channel's last interval. One
  // that finds none within STALE_CYCLES belongs to a start that was never accepted (a
  // false start of header with a good CRC), so its frame is dropped up to the next
  // first sample. STALE_CYCLES (30 us) covers the 20 us collection window, and the
  // capture FIFO holds the samples that arrive meanwhile.
  always_comb
    for (int channel = 0; channel < CHANNELS; channel++) begin
      awaiting[channel] = !described
        || ((channel_open[channel] || channel_rejoining[channel])
            && channel_interval[channel] == interval_count);
      drop_pop[channel] = dropping[channel] && head_valid[channel]
                          && (!`HEAD_FIRST(channel) || drop_first[channel]);
    end

  // The wait is timed by a 13-bit XNOR LFSR (x^13 + x^4 + x^3 + x + 1) instead of a
  // binary counter, which saves a carry chain in each channel. It starts at zero and
  // repeats after 8,191 states, so STALE_CYCLES must stay below that.
  localparam logic [15:0] STALE_TAPS = 16'h100D;
  localparam logic [12:0] STALE_LAST = 13'(lfsr_state(STALE_TAPS, STALE_CYCLES - 1));

  function automatic logic [12:0] stale_step(input logic [12:0] value);
    return 13'(lfsr_step(16'(value), STALE_TAPS));
  endfunction

  if (STALE_CYCLES < 2 || STALE_CYCLES >= 8191) begin : g_stale_range
    $error("STALE_CYCLES must lie within the period of the 13-bit stale timer");
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      dropping    <= '0;
      drop_first  <= '0;
`ifdef __ICARUS__
      for (int channel = 0; channel < CHANNELS; channel++) stale_count[channel] <= '0;
`else
      stale_count <= '{default: '0};
`endif
    end else
      for (int channel = 0; channel < CHANNELS; channel++)
        if (dropping[channel]) begin
          stale_count[channel] <= '0;
          if (drop_pop[channel])
            drop_first[channel] <= 1'b0;
          else if (head_valid[channel] && `HEAD_FIRST(channel))
            dropping[channel] <= 1'b0;
        end else if (head_valid[channel] && `HEAD_FIRST(channel) && !flushing[channel]
                     && awaiting[channel]) begin
          stale_count[channel] <= stale_step(stale_count[channel]);
          if (stale_count[channel] == STALE_LAST) begin
            dropping[channel]   <= 1'b1;
            drop_first[channel] <= 1'b1;
          end
        end else begin
          stale_count[channel] <= '0;
        end

  // Channels above the last one chosen come first, then the lowest from the bottom.
  // The choice is made a cycle ahead and registered, so the FIFO pops see a flop.
  // The channel chosen now and the one being placed are left out whether or not
  // they advance, which keeps the grant and the queue out of the choice. A stalled
  // channel is therefore offered every other cycle, which costs nothing because
  // the packer only stalls while the queue is full.
  logic [CHANNELS-1:0] chosen_onehot, placing_onehot;

  function automatic logic [CHANNELS-1:0] lowest(input logic [CHANNELS-1:0] set);
    lowest = '0;
    for (int channel = CHANNELS - 1; channel >= 0; channel--)
      if (set[channel]) lowest = CHANNELS'(1) << channel;
  endfunction

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      found          <= 1'b0;
      chosen         <= '0;
      chosen_onehot  <= '0;
      placing_onehot <= '0;
    end else begin
      `AUTOMATIC logic [CHANNELS-1:0] ready, upper, grant;
      ready = eligible & ~chosen_onehot & ~placing_onehot;
      for (int channel = 0; channel < CHANNELS; channel++)
        upper[channel] = ready[channel] && CHANNEL_BITS'(channel) > chosen;
      grant = (upper != 0) ? lowest(upper) : lowest(ready);
      found          <= ready != 0;
      chosen_onehot  <= grant;
      placing_onehot <= advance ? chosen_onehot : '0;
      chosen         <= '0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (grant[channel]) chosen <= CHANNEL_BITS'(channel);
    end

  // the packer looks only at its own registers, never at the grant, and stops while
  // the output queue could not take every word already on its way
  logic [1:0] queued;
  logic       emit_valid;
  assign advance = found && 2'(queued) + 2'(emit_valid) + 2'(placing) <= 2'd2;

  assign head_pop = (advance ? chosen_onehot & ~flushing : '0) | drop_pop;

  // The register-held state is picked with the one-hot copy of the choice, an AND-OR
  // that is a level shorter and smaller than a multiplexer on the channel number.
  // The LUT RAM state is read with the channel number as its address.
  // A first sample restarts its group, and a sample of a channel that is closed or
  // already done is dropped. Both are decided per channel ahead of the selection.
  // The kept flag is selected rather than the discard flag, so that a cycle without
  // a choice discards, as the placing stage expects.
  capture_word_t head_chosen;
  logic          flushing_chosen, error_chosen, half_chosen, start_chosen, keep_chosen;
  logic          discard_chosen;
  logic [CHANNELS-1:0] starting_channel, keeping_channel;

  always_comb
    for (int channel = 0; channel < CHANNELS; channel++) begin
      starting_channel[channel] = `HEAD_FIRST(channel) && !flushing[channel];
      keeping_channel[channel]  = flushing[channel] || `HEAD_FIRST(channel)
                                  || (channel_open[channel] && !channel_done[channel]);
    end

  always_comb begin
    head_chosen     = '0;
    flushing_chosen = 1'b0;
    error_chosen    = 1'b0;
    half_chosen     = 1'b0;
    start_chosen    = 1'b0;
    keep_chosen     = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (chosen_onehot[channel]) begin
        head_chosen     = head_chosen | head[channel];
        flushing_chosen = flushing_chosen | flushing[channel];
        error_chosen    = error_chosen | head_error[channel];
        half_chosen     = half_chosen | channel_half[channel];
        start_chosen    = start_chosen | starting_channel[channel];
        keep_chosen     = keep_chosen | keeping_channel[channel];
      end
    discard_chosen = !keep_chosen;
  end

  // whether the sample completes a word, from the stored index
  logic [2:0] index_chosen;
  logic       completes_chosen;

  always_comb begin
    index_chosen     = sample_index[chosen];
    completes_chosen = index_chosen == 3'd2 || index_chosen == 3'd5 || index_chosen == 3'd7;
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      placing         <= 1'b0;
      placing_flush   <= 1'b0;
      placing_channel <= '0;
      placing_word    <= '0;
      placing_error   <= '0;
      placing_index      <= '0;
      placing_partial    <= '0;
      placing_count      <= '0;
      placing_flush_word <= '0;
      placing_last       <= '0;
      placing_half       <= 1'b0;
      placing_start      <= 1'b0;
      placing_discard    <= 1'b0;
      placing_emit       <= 1'b0;
    end else begin
      placing         <= advance;
      placing_flush   <= flushing_chosen;
      placing_channel <= chosen;
      placing_word    <= head_chosen;
      placing_error   <= error_chosen;
      placing_index      <= index_chosen;
      placing_partial    <= partial[chosen];
      placing_count      <= word_count[chosen];
      placing_flush_word <= flush_word[chosen];
      placing_last       <= last_place[chosen];
      placing_half       <= half_chosen;
      placing_start      <= start_chosen;
      placing_discard    <= discard_chosen;
      placing_emit       <= flushing_chosen || (!discard_chosen && !start_chosen && completes_chosen);
    end

  // place the sample in its group
  capture_word_t word_in;
  logic [2:0]  index_in, index_next;
  logic [63:0] partial_in, partial_next, word_out;
  logic        emit, discard;

  // samples of a channel that is closed or already done are dropped until its next first
  always_comb begin
    word_in    = placing_word;
    discard    = placing_discard;
    index_in   = placing_start ? 3'd0 : placing_index;
    partial_in = placing_start ? 64'd0 : placing_partial;
    index_next = index_in + 1'b1;
    emit       = placing_emit;
    word_out   = partial_in;
    partial_next = partial_in;

    if (placing_flush) begin
      partial_next = '0;
    end else if (!discard) begin
      unique case (index_in)
        3'd0: partial_next[23:0]  = word_in.sample;
        3'd1: partial_next[47:24] = word_in.sample;
        3'd2: begin
          word_out     = {word_in.sample[15:0], partial_in[47:0]};
          partial_next = {56'd0, word_in.sample[23:16]};
        end
        3'd3: partial_next[31:8]  = word_in.sample;
        3'd4: partial_next[55:32] = word_in.sample;
        3'd5: begin
          word_out     = {word_in.sample[7:0], partial_in[55:0]};
          partial_next = {48'd0, word_in.sample[23:8]};
        end
        3'd6: partial_next[39:16] = word_in.sample;
        3'd7: begin
          word_out     = {word_in.sample, partial_in[39:0]};
          partial_next = '0;
        end
      endcase
    end
  end

  // The packing state is read two cycles after its last write at the earliest,
  // because a channel sits out the two cycles after it is taken.
  logic [2:0]  index_store;
  logic [11:0] count_store;
  logic [1:0]  flush_store;
  logic [14:0] last_store;

  always_ff @(posedge clock)
    if (placing) begin
      partial[placing_channel]      <= partial_next;
      sample_index[placing_channel] <= index_store;
      word_count[placing_channel]   <= count_store;
      flush_word[placing_channel]   <= flush_store;
      last_place[placing_channel]   <= last_store;
    end

  // word of a group not yet written, from the samples placed so far
  function automatic logic [1:0] open_word(input logic [2:0] placed);
    return (placed < 3'd3) ? 2'd0 : (placed < 3'd6) ? 2'd1 : 2'd2;
  endfunction

  // packing state written back, and the word's place in the half
  wire         starting = placing_start;
  logic [11:0] count_in;
  logic        half_in;

  always_comb begin
    count_in    = starting ? 12'd0 : placing_count;
    half_in     = starting ? latest_half : placing_half;
    last_store  = starting ? {latest_last_count, latest_last_index} : placing_last;
    index_store = placing_index;
    count_store = emit ? count_in + 1'b1 : count_in;
    flush_store = placing_flush_word;
    if (placing_flush) begin
      flush_store = placing_flush_word + 1'b1;
      if (placing_flush_word == 2'd2) index_store = '0;
    end else if (!discard) begin
      index_store = index_next;
      if (word_in.last && index_next != 3'd0) flush_store = open_word(index_next);
    end
  end

  // channel bookkeeping and the outgoing word
  logic [15:0]               emit_address;
  logic [SRAM_DATA_BITS-1:0] emit_data;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      flushing       <= '0;
      channel_open   <= '0;
      channel_rejoining <= '0;
      channel_half   <= '0;
      channel_done   <= '0;
      channel_parity <= '0;
      channel_overflow <= '0;
      previous_parity  <= '0;
      previous_overflow <= '0;
      overflow_pending <= '0;
      overflow_last    <= '0;
      overflow_settled <= '0;
      emit_valid     <= 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_interval[channel] <= '0;
        previous_interval[channel] <= '0;
      end
    end else begin
      emit_valid <= 1'b0;

      // The toggle's own reset is no overflow, so a side in reset is ignored. After our
      // own reset the synchronizers first show the toggles' current state, which is
      // no overflow of the interval to come either, so edges are ignored for three
      // cycles.
      overflow_last    <= overflow_seen;
      overflow_settled <= {overflow_settled[1:0], 1'b1};
      for (int channel = 0; channel < CHANNELS; channel++)
        if (overflow_seen[channel] != overflow_last[channel] && overflow_settled[2]
            && !side_reset[channel / (CHANNELS / 2)]) begin
          if (channel_open[channel] && !channel_done[channel]) channel_overflow[channel] <= 1'b1;
          else                                                 overflow_pending[channel] <= 1'b1;
        end

      // A channel in reset follows the latest descriptor, so that after it rejoins its
      // first sample waits for a new interval instead of taking the one it missed. A
      // channel that had finished its interval stays open, so that the interval can
      // still be read.
      for (int channel = 0; channel < CHANNELS; channel++)
        if (side_reset[channel / (CHANNELS / 2)]) begin
          flushing[channel]          <= 1'b0;
          channel_rejoining[channel] <= described;
          channel_interval[channel]  <= interval_count;
          if (!channel_done[channel]) channel_open[channel] <= 1'b0;
        end

      if (placing) begin
        if (placing_flush) begin
          if (placing_flush_word == 2'd2) begin
            flushing[placing_channel]     <= 1'b0;
            channel_done[placing_channel] <= 1'b1;
          end
        end else if (!discard) begin
          if (word_in.first) begin
            channel_open[placing_channel]      <= 1'b1;
            channel_rejoining[placing_channel] <= 1'b0;
            channel_interval[placing_channel] <= interval_count;
            channel_half[placing_channel]     <= latest_half;
            channel_done[placing_channel]     <= 1'b0;
            channel_parity[placing_channel]   <= 1'b0;
            channel_overflow[placing_channel] <= overflow_pending[placing_channel];
            previous_interval[placing_channel] <= channel_interval[placing_channel];
            previous_parity[placing_channel]   <= channel_parity[placing_channel];
            previous_overflow[placing_channel] <= channel_overflow[placing_channel];
            overflow_pending[placing_channel] <= 1'b0;
          end
          if (placing_error
              || word_in.parity != {^word_in.sample.i, ^word_in.sample.q})
            channel_parity[placing_channel] <= 1'b1;
          if (word_in.last && {count_in, index_in} != last_store)
            channel_overflow[placing_channel] <= 1'b1;
          if (word_in.last) begin
            if (index_next == 3'd0) channel_done[placing_channel] <= 1'b1;
            else                    flushing[placing_channel]     <= 1'b1;
          end
        end

        if (emit) emit_valid <= 1'b1;
      end
    end

  // loaded every cycle, so the emit decision drives no enable
  always_ff @(posedge clock) begin
    emit_data    <= word_out;
    emit_address <= {half_in, 3'(placing_channel), count_in};
  end

  // Output queue of three words, coded on the way in. The oldest word waits in a
  // register at the writer's boundary and the others in LUT RAM behind it, so the
  // arbiter sees only flip-flops of the packer, however far away it is placed.
  logic [15+72:0] waiting [4];
  logic [15+72:0] coded, outgoing;
  logic [1:0]     queue_head, queue_tail, stored;
  logic [15:0]    head_address;
  logic           pop, take, store;

  assign coded = {emit_address, secded_72_64_encode(emit_data)};
  assign pop   = write_grant && write_request;
  assign take  = !write_request || pop;
  assign store = emit_valid && !(take && stored == 2'd0);

  always_ff @(posedge clock)
    if (store) waiting[queue_tail] <= coded;

  always_ff @(posedge clock)
    if (take) outgoing <= (stored != 2'd0) ? waiting[queue_head] : coded;

  assign {head_address, write_word} = outgoing;
  assign write_address = {4'd0, head_address};

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      queued        <= '0;
      stored        <= '0;
      queue_head    <= '0;
      queue_tail    <= '0;
      write_request <= 1'b0;
    end else begin
      `AUTOMATIC logic       unload;
      `AUTOMATIC logic [1:0] count;
      unload = take && stored != 2'd0;
      count  = stored + 2'(store) - 2'(unload);
      if (unload) queue_head <= queue_head + 1'b1;
      if (store)  queue_tail <= queue_tail + 1'b1;
      // an empty queue starts over, so an upset pointer lasts one burst of words
      if (count == 2'd0) begin
        queue_head <= '0;
        queue_tail <= '0;
      end
      stored <= count;
      queued <= queued + 2'(emit_valid) - 2'(pop);
      if (take) write_request <= stored != 2'd0 || emit_valid;
    end

endmodule

`undef HEAD_FIRST
