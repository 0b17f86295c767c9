// Read side of the corner turn: two lane readers feeding the prefetch FIFOs
//
// Pass p reads channel p into lane 0 and channel p + 4 into lane 1, group by group
// from the interval's SRAM half, once capture has issued the interval's last write
// on every live channel that no side reset has cut. Each lane is a requester of its
// own with two offers, and it loads a read only while its prefetch FIFO can take every
// sample on its way and while a bus credit, shared with capture and grown by 11/16 of
// a word a cycle, covers it. Every start empties the FIFOs and restarts the readers,
// and on the lane side each pass must run from a first to a last sample exactly W
// samples apart, or its samples are handed on as errors.

// Icarus cannot declare an automatic variable in a procedural block, so it gets
// static ones, which act the same here because each is written before it is read.
`ifndef AUTOMATIC
`ifdef __ICARUS__
`define AUTOMATIC
`else
`define AUTOMATIC automatic
`endif
`endif

module corner_read
  import dbf_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 2048,
  parameter int BUFFER_WORDS   = 8,
  parameter int PACE_GAIN      = 11,
  parameter int PACE_COST      = 16,
  parameter int PACE_BURST     = 12,
  parameter int SETTLE_CYCLES  = 32
) (
  input  logic                       clock,
  input  logic                       reset,

  input  logic                       start,
  input  logic [1:0]                 start_interval,
  input  logic                       start_half,
  input  logic [12:0]                start_window,
  input  logic [CHANNELS-1:0]        start_live,
  output logic                       busy,
  output logic                       read_half,
  output logic [1:0]                 read_interval,
  output logic                       double_error,
  output logic [1:0]                 frames_cut,

  input  logic [CHANNELS-1:0]        channel_open,
  input  logic [1:0]                 channel_interval [CHANNELS],
  input  logic [CHANNELS-1:0]        channel_done,
  input  logic [CHANNELS-1:0]        channel_cut,
  input  logic                       capture_issued,

  output logic [1:0]                 read_offer [LANES],
  output logic [SRAM_ADDR_BITS-1:0]  read_address [LANES],
  input  logic [LANES-1:0]           read_take,
  input  logic [LANES-1:0]           response_valid,
  input  logic [SRAM_DATA_BITS-1:0]  response_data,
  input  logic                       response_double,

  input  logic                       lane_clock,
  input  logic                       lane_reset,
  input  logic                       lane_start,
  input  logic [12:0]                lane_start_window,
  output logic [LANES-1:0]           prefetch_valid,
  output capture_word_t              prefetch_word [LANES],
  output logic [1:0]                 prefetch_error [LANES],
  input  logic [LANES-1:0]           prefetch_ready
);

  localparam int COUNT_BITS    = $clog2(PREFETCH_DEPTH) + 1;
  localparam int SIDE_CHANNELS = CHANNELS / 2;
  localparam int BUFFER_BITS   = $clog2(BUFFER_WORDS);

  // interval being read
  logic [1:0]          interval;
  logic                half;
  logic [12:0]         antepenultimate;  // W - 3, so the last sample is found without an adder
  logic                single_sample_window, double_sample_window;
  logic [CHANNELS-1:0] live;
  logic [11:0]         words_needed, last_word;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      interval             <= '0;
      half                 <= 1'b0;
      antepenultimate      <= 13'h1FFF;
      single_sample_window <= 1'b0;
      double_sample_window <= 1'b1;
      words_needed         <= '0;
      last_word            <= '0;
    end else if (start) begin
      interval             <= start_interval;
      half                 <= start_half;
      antepenultimate      <= start_window - 13'd3;
      single_sample_window <= start_window == 13'd1;
      double_sample_window <= start_window == 13'd2;
      words_needed         <= 12'((({2'b0, start_window, 1'b0} + 16'(start_window)) + 16'd7) >> 3);
      last_word            <= 12'((({2'b0, start_window, 1'b0} + 16'(start_window)) + 16'd7) >> 3) - 12'd1;
    end

  // per lane issue state
  logic [1:0]  pass      [LANES];
  logic [LANES-1:0] active, lane_live, issue_done, ready_to_issue;
  logic [11:0] next_word [LANES];
  logic [BUFFER_BITS:0] in_flight [LANES];
  logic [COUNT_BITS-1:0] fifo_count [LANES];
  logic [2:0]  lane_channel [LANES];
  logic [LANES-1:0] pass_end, room;
  logic [LANES-1:0] live_here, live_following;  // live flags of the pass and the next

  // Every live channel has placed the interval's last sample, or is already on a later
  // one. The packer's queue and the writer's offers may still hold the last words then,
  // so the reads wait until the answer has held for SETTLE_CYCLES, by which time every
  // one of them has been issued (O3). Cleared at the start so that the old interval's
  // answer is never used. Once given, the answer holds to the next start, because a
  // side reset or a false first sample can change the writer's state behind a read
  // whose words are all in the SRAM.
  // The answer is registered per channel and again before the count, which only
  // delays the reads two cycles.
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES);
  logic captured, captured_held, allow, read_allowed;
  logic [CHANNELS-1:0] channel_captured;
  logic [SETTLE_BITS:0] settle;

  assign allow = settle[SETTLE_BITS] && captured_held;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      captured_held <= 1'b0;
      settle        <= '0;
      read_allowed  <= 1'b0;
    end else begin
      captured_held <= captured && !start;
      if (start || !captured_held)   settle <= '0;
      else if (!settle[SETTLE_BITS]) settle <= settle + 1'b1;
      read_allowed <= !start && (read_allowed || allow);
    end

  // A channel that a side reset closed after this interval's descriptor, and that
  // has opened no frame since, never finishes this interval's frame. Until the reads
  // are allowed it leaves the live set, so its passes read as zeros, and its side is
  // reported. The set is frozen a cycle before the reads start, so that the pass
  // flags below follow it in time. The cut flags are registered like the answer
  // above, so a channel leaves the set a cycle after it is cut, and the answer that
  // it holds back is as late.
  logic [CHANNELS-1:0] cut, live_update;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      cut              <= '0;
      channel_captured <= '0;
    end else
      for (int channel = 0; channel < CHANNELS; channel++) begin
        `AUTOMATIC logic [1:0] ahead;
        ahead = channel_interval[channel] - interval;
        cut[channel]              <= !start && channel_cut[channel] && ahead != 2'd3;
        channel_captured[channel] <= !start && (!live[channel] || (channel_open[channel]
            && ((ahead == 2'd0 && channel_done[channel]) || ahead == 2'd1 || ahead == 2'd2)));
      end

  always_comb
    if (start)                        live_update = start_live;
    else if (!read_allowed && !allow) live_update = live & ~cut;
    else                              live_update = live;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      live       <= '0;
      frames_cut <= '0;
    end else begin
      live <= live_update;
      if (start)
        frames_cut <= '0;
      else if (!read_allowed && !allow)
        for (int side = 0; side < 2; side++)
          if ((live[side * SIDE_CHANNELS +: SIDE_CHANNELS] & cut[side * SIDE_CHANNELS +: SIDE_CHANNELS]) != '0)
            frames_cut[side] <= 1'b1;
    end

  assign captured = &channel_captured;

  // Bus credit, in 1/PACE_COST of a word. Every cycle adds PACE_GAIN, and every
  // capture write or lane read issued takes PACE_COST. A read is loaded only while
  // the credit covered a word in the cycle before, and up to two offers of each lane
  // wait to be issued, so the credit can run up to five words below zero, which the
  // bound in the specification allows for. The charges come from grant and offer
  // registers, and the limit is compared with the credit register beside the adds
  // rather than behind them.
  localparam int CREDIT_LIMIT = PACE_BURST * PACE_COST;
  localparam int CREDIT_BITS  = $clog2(CREDIT_LIMIT + 1) + 2;

  logic signed [CREDIT_BITS-1:0] credit;
  logic                          paced, read_issued;
  logic [LANES-1:0]              read_issue;

  // the arbiter issues one command a cycle, so at most one of these is set
  assign read_issued = |read_issue;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      credit <= CREDIT_BITS'(CREDIT_LIMIT);
      paced  <= 1'b1;
    end else begin
      if (capture_issued && read_issued)
        credit <= credit + CREDIT_BITS'(PACE_GAIN - 2 * PACE_COST);
      else if (capture_issued || read_issued)
        credit <= credit + CREDIT_BITS'(PACE_GAIN - PACE_COST);
      else if (credit > CREDIT_BITS'(CREDIT_LIMIT - PACE_GAIN))
        credit <= CREDIT_BITS'(CREDIT_LIMIT);
      else
        credit <= credit + CREDIT_BITS'(PACE_GAIN);
      paced <= credit >= CREDIT_BITS'(PACE_COST);
    end

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      `AUTOMATIC logic [2:0] channel;
      channel = {1'(lane), pass[lane]};
      lane_channel[lane] = channel;
      ready_to_issue[lane] = active[lane] && lane_live[lane] && !issue_done[lane] && read_allowed
        && room[lane] && paced;
    end

  // Room for every sample on its way, registered. The FIFO forms its count with a
  // subtraction, so we register the count before comparing it, and the room flag is
  // then two cycles behind the count and one behind the words in flight. The limit
  // keeps two words and two samples more for the reads loaded meanwhile. It is looked
  // up from the words in flight, so that no adder comes before the compare. A word
  // that the FIFO cannot take yet only stalls the unpacking, and the word buffer
  // holds every word in flight, so the margin guards the rate and not the data.
  logic [COUNT_BITS-1:0] fifo_count_held [LANES];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      room <= '0;
      for (int lane = 0; lane < LANES; lane++) fifo_count_held[lane] <= '0;
    end else
      for (int lane = 0; lane < LANES; lane++) begin
        `AUTOMATIC logic [COUNT_BITS-1:0] limit;
        limit = '0;
        for (int words = 0; words < BUFFER_WORDS - 2; words++)
          if (in_flight[lane] == (BUFFER_BITS+1)'(words))
            limit = COUNT_BITS'(PREFETCH_DEPTH - 14 - 3 * words);
        fifo_count_held[lane] <= fifo_count[lane];
        room[lane] <= in_flight[lane] < (BUFFER_BITS+1)'(BUFFER_WORDS - 2)
                      && fifo_count_held[lane] <= limit;
      end

  // per lane offers, each lane a requester of its own
  logic [LANES-1:0] load;
  logic [SRAM_ADDR_BITS-1:0] next_address [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : requesters
    assign next_address[lane] = {4'd0, half, lane_channel[lane], next_word[lane]};

    offer_stage #(.WIDTH(SRAM_ADDR_BITS), .SLOTS(2)) offers (
      .clock, .reset, .clear(start),
      .want(ready_to_issue[lane] && !start), .want_data(next_address[lane]),
      .load(load[lane]), .offer(read_offer[lane]), .offer_data(read_address[lane]),
      .take(read_take[lane]));

    assign read_issue[lane] = read_take[lane] && read_offer[lane][0];
  end

  // window of the interval being read, taken on the lane clock when its read is requested
  logic [12:0] window_end;
  logic        single_sample;

  always_ff @(posedge lane_clock or posedge lane_reset)
    if (lane_reset) begin
      window_end    <= '0;
      single_sample <= 1'b0;
    end else if (lane_start) begin
      window_end    <= lane_start_window - 13'd1;
      single_sample <= lane_start_window == 13'd1;
    end

  // word buffers and unpacking
  logic [LANES-1:0] buffer_valid, buffer_pop;
  logic [63:0]      buffer_word [LANES];
  logic [LANES-1:0] push;
  capture_word_t    push_word [LANES];
  logic [LANES-1:0] push_ready;

  // parities of the parts of a group word that the eight sample places take
  function automatic logic [14:0] word_parts(input logic [63:0] word);
    return {^word[51:40], ^word[63:52], ^word[27:16], ^word[39:28], ^word[3:0],
            ^word[15:4], ^word[43:32], ^word[55:44], ^word[19:8], ^word[31:20],
            ^word[7:0], ^word[35:24], ^word[47:36], ^word[11:0], ^word[23:12]};
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : reader
    // Words returned, LUT RAM, and a head register in front of the unpacking, so that
    // the LUT RAM read and the sample selection do not share a cycle. The buffer keeps
    // a flag of its own for a word stored, so the move waits on no count compare.
    // Beside each word it stores the parities of the word's parts that the places
    // below are made of, formed as the word arrives.
    logic [63:0] words [BUFFER_WORDS];
    logic [14:0] part_parities [BUFFER_WORDS];
    logic [BUFFER_BITS-1:0] write_pointer, read_pointer;
    logic [BUFFER_BITS:0]   stored;
    logic                   filled, head_valid;
    logic [63:0]            head_word;
    logic [14:0]            head_parities;
    wire accept = response_valid[lane];
    wire move   = filled && (!head_valid || buffer_pop[lane]);

    always_ff @(posedge clock)
      if (accept) begin
        words[write_pointer]         <= response_data;
        part_parities[write_pointer] <= word_parts(response_data);
      end

    always_ff @(posedge clock)
      if (move) begin
        head_word     <= words[read_pointer];
        head_parities <= part_parities[read_pointer];
      end

    assign buffer_valid[lane] = head_valid;
    assign buffer_word[lane]  = head_word;

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        stored        <= '0;
        filled        <= 1'b0;
        head_valid    <= 1'b0;
      end else if (start) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        stored        <= '0;
        filled        <= 1'b0;
        head_valid    <= 1'b0;
      end else begin
        if (accept) write_pointer <= write_pointer + 1'b1;
        if (move)   read_pointer  <= read_pointer + 1'b1;
        stored     <= (BUFFER_BITS+1)'(up_down(16'(stored), accept, move));
        filled     <= accept || stored > (BUFFER_BITS+1)'(1) || (filled && !move);
        head_valid <= move || (head_valid && !buffer_pop[lane]);
      end

    // issue state
    logic [12:0] pushed;
    logic [1:0]  word_phase;
    logic [1:0]  slot;
    logic [15:0] residual;

    wire issued = load[lane];
    // last sample of the pass, kept as a flag beside the count
    logic last_sample;

    // The unpacking keeps copies of the pass flags beside it, because the issue side's
    // own flags sit among the offers. The copies are inverted, so that synthesis does
    // not merge them with the originals.
    logic unpack_idle, unpack_dead, unpack_active, unpack_live;

    logic idle_update, dead_update, last_update, used_update, closing, word_ending;

    always_comb begin
      idle_update = unpack_idle;
      dead_update = unpack_dead;
      if (start) begin
        idle_update = start_window == 0;
        dead_update = !start_live[{1'(lane), 2'd0}];
      end else if (pass_end[lane]) begin
        dead_update = !live_following[lane];
        if (pass[lane] == 2'd3) idle_update = 1'b1;
      end else if (!read_allowed && !live_here[lane]) begin
        dead_update = 1'b1;
      end
    end

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        unpack_idle    <= 1'b1;
        unpack_dead    <= 1'b1;
        closing        <= 1'b0;
        word_ending    <= 1'b0;
      end else begin
        unpack_idle    <= idle_update;
        unpack_dead    <= dead_update;
        closing        <= !idle_update && last_update;
        word_ending    <= !idle_update && !dead_update && (used_update || last_update);
      end

    assign unpack_active = !unpack_idle;
    assign unpack_live   = !unpack_dead;

    // An active unpacking at its last sample is a flag of its own (closing), and so
    // is a live one at the last sample of a word (word_ending), so the pass end and
    // the pop are one gate of registers. The lane's live flags of this pass and the
    // next are registered from the next set and the next pass, because the pass end
    // moves the pass and the set changes until the reads are allowed.
    assign pass_end[lane] = closing && (unpack_dead || buffer_valid[lane]) && push_ready[lane];

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        live_here[lane]      <= 1'b0;
        live_following[lane] <= 1'b0;
      end else begin
        `AUTOMATIC logic [1:0] pass_update;
        pass_update = start ? 2'd0 : pass_end[lane] ? pass[lane] + 2'd1 : pass[lane];
        live_here[lane]      <= live_update[{1'(lane), pass_update}];
        live_following[lane] <= live_update[{1'(lane), pass_update + 2'd1}];
      end

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        active[lane]    <= 1'b0;
        pass[lane]      <= '0;
        next_word[lane] <= '0;
        issue_done[lane] <= 1'b0;
        lane_live[lane] <= 1'b0;
        in_flight[lane] <= '0;
      end else begin
        if (start) begin
          active[lane]     <= start_window != 0;
          lane_live[lane]  <= start_live[{1'(lane), 2'd0}];
          pass[lane]       <= '0;
          next_word[lane]  <= '0;
          issue_done[lane] <= start_window == 0;
        end else begin
          if (issued) begin
            next_word[lane]  <= next_word[lane] + 1'b1;
            issue_done[lane] <= next_word[lane] == last_word;
          end
          if (pass_end[lane]) begin
            pass[lane]       <= pass[lane] + 1'b1;
            lane_live[lane]  <= live_following[lane];
            next_word[lane]  <= '0;
            issue_done[lane] <= words_needed == 0;
            if (pass[lane] == 2'd3) active[lane] <= 1'b0;
          end else if (!read_allowed && !live_here[lane]) begin
            lane_live[lane]  <= 1'b0;
          end
        end
        in_flight[lane] <= start ? '0 : (BUFFER_BITS+1)'(up_down(16'(in_flight[lane]), issued,
                                                                buffer_pop[lane]));
      end

    // Unpack the group words, two samples from word 0 and three from words 1 and 2.
    // The parity of every place is put together from the stored parities of its parts
    // and selected with its sample, so no XOR tree lies between the head word and
    // the output register. The place and the flag for the last sample of a word are
    // registers beside the slot count.
    logic [23:0] places [8];
    logic [1:0]  place_parity [8];
    logic [2:0]  place;
    iq12_t       sample;
    logic [1:0]  sample_parity;
    logic        word_used;
    logic [2:0]  residual_parities;  // bits 15:12, 11:0 and 7:0 of the residual

    assign places[0] = buffer_word[lane][23:0];
    assign places[1] = buffer_word[lane][47:24];
    assign places[2] = {buffer_word[lane][7:0], residual};
    assign places[3] = buffer_word[lane][31:8];
    assign places[4] = buffer_word[lane][55:32];
    assign places[5] = {buffer_word[lane][15:0], residual[7:0]};
    assign places[6] = buffer_word[lane][39:16];
    assign places[7] = buffer_word[lane][63:40];

    assign place_parity[0] = {head_parities[0], head_parities[1]};
    assign place_parity[1] = {head_parities[2], head_parities[3]};
    assign place_parity[2] = {head_parities[4] ^ residual_parities[2], residual_parities[1]};
    assign place_parity[3] = {head_parities[5], head_parities[6]};
    assign place_parity[4] = {head_parities[7], head_parities[8]};
    assign place_parity[5] = {head_parities[9], head_parities[10] ^ residual_parities[0]};
    assign place_parity[6] = {head_parities[11], head_parities[12]};
    assign place_parity[7] = {head_parities[13], head_parities[14]};

    always_comb begin
      sample        = unpack_live ? places[place] : '0;
      sample_parity = unpack_live ? place_parity[place] : '0;
    end

    assign push[lane] = unpack_active && (unpack_live ? buffer_valid[lane] : 1'b1);
    // first, last, parity, sample, by position because Icarus cannot read field names
    assign push_word[lane] = '{pushed == 0, last_sample, sample_parity, sample};
    assign buffer_pop[lane] = word_ending && buffer_valid[lane] && push_ready[lane];

    // The compare of the count with W - 2 is a register too (at_penultimate), formed
    // from the count before its step against W - 3.
    logic at_penultimate;

    always_comb begin
      if (start)                               last_update = start_window == 13'd1;
      else if (pass_end[lane])                 last_update = single_sample_window;
      else if (push[lane] && push_ready[lane]) last_update = at_penultimate;
      else                                     last_update = last_sample;
      if (start || pass_end[lane])             used_update = 1'b0;
      else if (push[lane] && push_ready[lane]) used_update = !word_used
                                                   && 2'(slot + 1'b1) == (word_phase == 2'd0 ? 2'd1 : 2'd2);
      else                                     used_update = word_used;
    end

    always_ff @(posedge clock or posedge reset)
      if (reset)                               at_penultimate <= 1'b1;
      else if (start)                          at_penultimate <= start_window == 13'd2;
      else if (pass_end[lane])                 at_penultimate <= double_sample_window;
      else if (push[lane] && push_ready[lane]) at_penultimate <= pushed == antepenultimate;

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        pushed      <= '0;
        last_sample <= 1'b0;
        word_phase  <= '0;
        slot        <= '0;
        place       <= '0;
        word_used   <= 1'b0;
        residual    <= '0;
        residual_parities <= '0;
      end else if (start || pass_end[lane]) begin
        pushed      <= '0;
        last_sample <= last_update;
        word_phase  <= '0;
        slot        <= '0;
        place       <= '0;
        word_used   <= used_update;
      end else if (push[lane] && push_ready[lane]) begin
        pushed      <= pushed + 1'b1;
        last_sample <= last_update;
        if (word_used) begin
          slot       <= '0;
          word_used  <= used_update;
          word_phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 1'b1;
          // places 0, 2 and 5 open words 0, 1 and 2 of a group
          place      <= (word_phase == 2'd0) ? 3'd2 : (word_phase == 2'd1) ? 3'd5 : 3'd0;
          residual   <= (word_phase == 2'd0) ? buffer_word[lane][63:48]
                                             : {8'd0, buffer_word[lane][63:56]};
          residual_parities <= (word_phase == 2'd0)
              ? {^buffer_word[lane][63:60], ^buffer_word[lane][59:48], ^buffer_word[lane][55:48]}
              : {1'b0, ^buffer_word[lane][63:56], ^buffer_word[lane][63:56]};
        end else begin
          slot      <= slot + 1'b1;
          place     <= place + 1'b1;
          word_used <= used_update;
        end
      end

    // One register in front of the prefetch FIFO, so the unpacking and the FIFO's own
    // parity are not in one cycle, and a skid register behind it for a sample that
    // the FIFO refuses, so the unpacking waits on a flip-flop and not on the FIFO.
    // The two samples they hold are covered by the room margin.
    logic          outgoing_valid, skid_valid, fifo_ready;
    capture_word_t outgoing_word, skid_word;

    assign push_ready[lane] = !skid_valid;

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        outgoing_valid <= 1'b0;
        skid_valid     <= 1'b0;
        outgoing_word  <= '0;
        skid_word      <= '0;
      end else if (start) begin
        outgoing_valid <= 1'b0;
        skid_valid     <= 1'b0;
      end else if (!outgoing_valid || fifo_ready) begin
        outgoing_valid <= skid_valid || push[lane];
        outgoing_word  <= skid_valid ? skid_word : push_word[lane];
        skid_valid     <= 1'b0;
      end else if (push[lane] && !skid_valid) begin
        skid_valid <= 1'b1;
        skid_word  <= push_word[lane];
      end

    // prefetch FIFO to the lane, emptied at every start
    logic [1:0] storage_error;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH($bits(capture_word_t)), .DEPTH(PREFETCH_DEPTH), .FIELDS(2),
                 .OUTPUT_REGISTER(1'b1)) prefetch (
      .write_clock(clock), .write_reset(reset), .write_clear(start),
      .write_valid(outgoing_valid && !start), .write_data(outgoing_word),
      .write_ready(fifo_ready), .write_count(fifo_count[lane]),
      .read_clock(lane_clock), .read_reset(lane_reset),
      .read_valid(prefetch_valid[lane]), .read_data(prefetch_word[lane]),
      .read_error(storage_error), .read_ready(prefetch_ready[lane]),
      .read_count());
    /* verilator lint_on PINCONNECTEMPTY */

    // Framing of the samples handed to the lane. A pass must open with a first
    // sample and close with a last one exactly W samples later. A sample that breaks
    // this is handed on as a parity error, so the lane flags the line it lands in.
    // A FIFO pointer upset shows up here as a pass that is too short or too long.
    logic        expect_first, at_end, framing_error;
    logic [12:0] position;
    logic        head_first, head_last;

    assign head_first = prefetch_word[lane][$bits(capture_word_t)-1];
    assign head_last  = prefetch_word[lane][$bits(capture_word_t)-2];
    assign framing_error = prefetch_valid[lane]
        && (head_first ? !expect_first || head_last != single_sample
                       : expect_first || head_last != at_end);
    assign prefetch_error[lane] = storage_error | {2{framing_error}};

    always_ff @(posedge lane_clock or posedge lane_reset)
      if (lane_reset) begin
        expect_first <= 1'b1;
        position     <= '0;
        at_end       <= 1'b0;
      end else if (lane_start) begin
        expect_first <= 1'b1;
        position     <= '0;
        at_end       <= 1'b0;
      end else if (prefetch_valid[lane] && prefetch_ready[lane]) begin
        `AUTOMATIC logic [12:0] next;
        next = (head_first ? 13'd0 : position) + 13'd1;
        expect_first <= head_last;
        position     <= next;
        at_end       <= next == window_end;
      end
  end

  assign busy      = |active;
  assign read_half = half;
  assign read_interval = interval;

  // double errors of this interval's words
  always_ff @(posedge clock or posedge reset)
    if (reset)                                  double_error <= 1'b0;
    else if (start)                             double_error <= 1'b0;
    else if (response_valid != 0 && response_double) double_error <= 1'b1;

endmodule
