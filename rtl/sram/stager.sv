// Replica and weight staging from the SRAM library
//
// For each interval we read the replica index entry and the weight set entry, then
// stream the replica spectrum into the replica store (two bins a word, one bin a
// cycle) and the weight trajectory into the weight store (one breakpoint a word).
// The weight words wait while weight_hold is high, because the previous interval's
// last pass may still read the weight store. The descriptor goes back completed with
// the index fields and its flags once the last weight is written. If the replica is
// not complete by the deadline the descriptor carries the not-staged flag, and the
// words still land so that the next interval is unharmed. Every count runs down and
// carries a registered flag for its last step, so no compare follows an adder.

// Icarus cannot declare an automatic variable in a procedural block, so it gets
// static ones, which act the same here because each is written before it is read.
`ifndef AUTOMATIC
`ifdef __ICARUS__
`define AUTOMATIC
`else
`define AUTOMATIC automatic
`endif
`endif

module stager
  import dbf_pkg::*;
#(
  parameter int BUFFER_WORDS = 8,
  parameter int DEADLINE     = 22_200
) (
  input  logic                       clock,
  input  logic                       reset,

  input  logic                       start,
  input  interval_t                  start_interval,
  input  logic                       weight_hold,
  output logic                       busy,

  output logic                       done,
  output interval_t                  done_interval,

  output logic [1:0]                 read_offer,
  output logic [SRAM_ADDR_BITS-1:0]  read_address,
  input  logic                       read_take,
  input  logic                       response_valid,
  input  logic [SRAM_DATA_BITS-1:0]  response_data,
  input  logic                       response_double,

  output logic                       replica_write,
  output logic [12:0]                replica_address,
  output logic [31:0]                replica_data,

  output logic                       weight_write,
  output logic [11:0]                weight_address,
  output logic [35:0]                weight_data
);

  localparam int BUFFER_BITS = $clog2(BUFFER_WORDS);

  // SETUP spends one cycle forming the last-step flags of the counts loaded from
  // the entries, before the first stream word is offered
  typedef enum logic [1:0] {IDLE, INDEX, SETUP, STREAM} state_e;
  state_e state, state_next;

  // The two states that most of the logic asks for are also kept as flags of their
  // own, registered from the next state, so that their loads do not share the state
  // register's route.
  logic indexing, streaming;

  interval_t      descriptor;
  logic [1:0]     entries_issued, entries_seen;
  logic [2:0]     weight_channel;
  logic [11:0]    weight_index, weight_last;
  logic [13:0]    replica_words, total_words;
  logic           replica_none, total_none;  // each count is zero, set with it
  logic [19:0]    weight_base;
  logic           reported, consume_odd, weights_next;
  logic [15:0]    elapsed;
  logic           late;

  // The deadline is timed by a 16-bit XNOR LFSR (x^16 + x^15 + x^13 + x^4 + 1) that
  // stops at the state it reaches after DEADLINE steps, so DEADLINE must stay below
  // its period of 65,535. It replaces a binary counter and its two comparators, and
  // its compare is registered beside it (late).
  localparam logic [15:0] ELAPSED_TAPS = 16'hD008;
  localparam logic [15:0] ELAPSED_LATE = lfsr_state(ELAPSED_TAPS, DEADLINE);

  if (DEADLINE < 1 || DEADLINE >= 65535) begin : g_deadline_range
    $error("DEADLINE must lie within the period of the 16-bit deadline timer");
  end


  // Issue side: words still to offer and the replica's own part of them, each with
  // a flag for its last word. The address is kept one step ahead.
  logic        issue_done, issue_last, replica_issue_last;
  logic [19:0] stream_address;

  // The room for a word is registered from the words in flight a cycle before, and
  // one more load may come in that cycle, so the limit is one word lower.
  logic [BUFFER_BITS:0] in_flight;
  logic                 room;

  always_ff @(posedge clock or posedge reset)
    if (reset) room <= 1'b0;
    else       room <= in_flight < (BUFFER_BITS+1)'(BUFFER_WORDS - 1);

  // The entry addresses are added up at the start, so the offered address is a
  // multiplexer of registers.
  logic [19:0] replica_entry_address, weight_entry_address;
  logic signed [17:0] length_limit;
  logic [13:0]        replica_span;
  logic               replica_span_none;

  always_ff @(posedge clock)
    if (start) begin
      replica_entry_address <= 20'(SRAM_INDEX_BASE) + 20'(start_interval.replica);
      weight_entry_address  <= 20'(SRAM_WEIGHT_INDEX) + 20'(start_interval.weight_set);
      // W + L - 1 > N is L > N + 1 - W, whose right side is ready before the entry.
      // A log2 N byte above 15 counts as 15, because N + 1 - W is then above every
      // 14-bit L, and the shift stays within the limit's 18 bits.
      length_limit <= 18'(18'd1 << (start_interval.log2n > 8'd15 ? 4'd15 : start_interval.log2n[3:0]))
                      + 18'sd1 - 18'(start_interval.window);
      // replica words, N / 2, which the replica entry loads
      replica_span      <= 14'd1 << (start_interval.log2n - 1'b1);
      replica_span_none <= (14'd1 << (start_interval.log2n - 1'b1)) == '0;
    end

  // The index and stream parts of the want are flags registered from the next
  // state, so that a load waits on them, the room and the last offer slot alone. The
  // weight hold is therefore seen a cycle later, long before the first weight word.
  logic        want, load, index_wanted, stream_wanted;
  logic [19:0] want_address;

  always_comb begin
    want = index_wanted || (stream_wanted && room);
    if (!indexing)                   want_address = stream_address;
    else if (entries_issued == 2'd0) want_address = replica_entry_address;
    else                             want_address = weight_entry_address;
  end

  offer_stage #(.WIDTH(SRAM_ADDR_BITS)) offers (
    .clock, .reset, .clear(start),
    .want(want && !start), .want_data(want_address), .load,
    .offer(read_offer), .offer_data(read_address), .take(read_take));

  // returned stream words
  logic [63:0] words [BUFFER_WORDS];
  logic [BUFFER_BITS-1:0] write_pointer, read_pointer;
  logic [BUFFER_BITS:0]   stored;
  logic                   filled;  // a word stored, beside the count
  logic word_pop;
  wire  stream_response = response_valid && streaming;
  wire [63:0] head = words[read_pointer];

  always_ff @(posedge clock)
    if (stream_response) words[write_pointer] <= response_data;

  // Drain side, two replica bins or one weight a cycle, with its own counts
  logic [11:0] replica_drained;
  logic        drain_done, draining_weights;

  wire setup = state == SETUP;
  wire stream_load = streaming && load;
  wire stream_pop = streaming && word_pop;

  // the address after the one offered, formed from registers only, so that a load
  // selects it at the end
  logic [19:0] stream_following;

  assign stream_following = !weights_next && replica_issue_last ? weight_base : stream_address + 1'b1;

  /* verilator lint_off PINCONNECTEMPTY */
  step_counter issue_count (
    .clock, .reset, .load(setup), .value(total_words), .step(stream_load),
    .last(issue_last), .done(issue_done));
  step_counter replica_issue_count (
    .clock, .reset, .load(setup), .value(replica_words), .step(stream_load),
    .last(replica_issue_last), .done());
  step_counter drain_count (
    .clock, .reset, .load(setup), .value(total_words), .step(stream_pop),
    .last(), .done(drain_done));
  step_counter replica_drain_count (
    .clock, .reset, .load(setup), .value(replica_words), .step(stream_pop),
    .last(), .done(draining_weights));
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      index_wanted  <= 1'b0;
      stream_wanted <= 1'b0;
    end else begin
      `AUTOMATIC logic [1:0] issued_following;
      `AUTOMATIC logic       done_following, weights_following;
      issued_following  = indexing && load ? entries_issued + 2'd1 : (start ? 2'd0 : entries_issued);
      done_following    = setup ? total_none : issue_done || (stream_load && issue_last);
      weights_following = setup ? replica_none : weights_next || (stream_load && replica_issue_last);
      index_wanted      <= state_next == INDEX && issued_following != 2'd2;
      stream_wanted     <= state_next == STREAM && !done_following && !(weights_following && weight_hold);
    end

  always_comb begin
    replica_write   = 1'b0;
    weight_write    = 1'b0;
    word_pop        = 1'b0;
    replica_address = {replica_drained, consume_odd};
    replica_data    = consume_odd ? head[63:32] : head[31:0];
    weight_address  = {weight_channel, weight_index[8:0]};
    weight_data     = head[35:0];
    if (streaming && filled) begin
      if (!draining_weights) begin
        replica_write = 1'b1;
        word_pop      = consume_odd;
      end else begin
        weight_write  = 1'b1;
        word_pop      = 1'b1;
      end
    end
  end

  // Index entries pass one register, so their fields do not follow the ECC
  // correction. The weight count, clipped to the store's 4,096 words, is formed from
  // the same word into a register beside it, so the word count's adder follows no
  // compare.
  logic        entry_valid, entry_double, entry_replica, entry_weight_set;
  logic [63:0] entry_word;
  logic [13:0] entry_weights;

  // Which entry the register holds is a flag of its own, so the descriptor's loads
  // wait on no count compare. Only two entries are read, and the state leaves INDEX
  // with the second.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      entry_valid      <= 1'b0;
      entry_double     <= 1'b0;
      entry_replica    <= 1'b0;
      entry_weight_set <= 1'b0;
      entry_word       <= '0;
      entry_weights    <= '0;
    end else begin
      /* verilator lint_off UNUSEDSIGNAL */
      `AUTOMATIC weight_entry_t weight_fields;
      /* verilator lint_on UNUSEDSIGNAL */
      weight_fields = weight_entry_t'(response_data);
      entry_valid      <= response_valid && indexing;
      entry_replica    <= response_valid && indexing && entries_seen == 2'd0 && !entry_valid;
      entry_weight_set <= response_valid && indexing && (entries_seen != 2'd0 || entry_valid);
      entry_double     <= response_double;
      entry_word       <= response_data;
      entry_weights    <= weight_fields.breakpoints > 12'd512 ? 14'd4096 : 14'({weight_fields.breakpoints, 3'd0});
    end

  // A start comes only while the stager is idle (busy holds it off).
  always_comb begin
    state_next = state;
    unique case (state)
      IDLE:    if (start) state_next = INDEX;
      INDEX:   if (entry_weight_set) state_next = SETUP;
      SETUP:   state_next = STREAM;
      default: if (drain_done && !start) state_next = IDLE;
    endcase
  end

  // entries and flags
  /* verilator lint_off UNUSEDSIGNAL */
  replica_entry_t replica_entry;
  weight_entry_t  weight_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  assign replica_entry = replica_entry_t'(entry_word);
  assign weight_entry  = weight_entry_t'(entry_word);

  // The entries' checks are registered from the entry register and set their flags
  // a cycle after the entry, long before the descriptor goes back.
  logic replica_checked, weights_checked, replica_invalid, replica_wraps, weights_invalid;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      replica_checked <= 1'b0;
      weights_checked <= 1'b0;
      replica_invalid <= 1'b0;
      replica_wraps   <= 1'b0;
      weights_invalid <= 1'b0;
    end else begin
      replica_checked <= entry_replica;
      weights_checked <= entry_weight_set;
      replica_invalid <= 8'(replica_entry.log2n) != descriptor.log2n || replica_entry.length == '0;
      replica_wraps   <= $signed({4'd0, replica_entry.length}) > length_limit;
      // an absent set (0 breakpoints) or one too large for the store
      weights_invalid <= weight_entry.breakpoints == '0 || weight_entry.breakpoints > 12'd512;
    end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state              <= IDLE;
      indexing           <= 1'b0;
      streaming          <= 1'b0;
      descriptor         <= '0;
      entries_issued     <= '0;
      entries_seen       <= '0;
      replica_words      <= '0;
      total_words        <= '0;
      replica_none       <= 1'b1;
      total_none         <= 1'b1;
      weight_base        <= '0;
      stream_address     <= '0;
      replica_drained    <= '0;
      consume_odd        <= 1'b0;
      weights_next       <= 1'b0;
      in_flight          <= '0;
      write_pointer      <= '0;
      read_pointer       <= '0;
      stored             <= '0;
      filled             <= 1'b0;
      reported           <= 1'b1;
      elapsed            <= '0;
      late               <= 1'b0;
      weight_channel     <= '0;
      weight_index       <= '0;
      weight_last        <= '0;
      done               <= 1'b0;
      done_interval      <= '0;
    end else begin
      done      <= 1'b0;
      state     <= state_next;
      indexing  <= state_next == INDEX;
      streaming <= state_next == STREAM;
      if (!reported && !late) begin
        elapsed <= lfsr_step(elapsed, ELAPSED_TAPS);
        late    <= lfsr_step(elapsed, ELAPSED_TAPS) == ELAPSED_LATE;
      end

      if (start) begin
        descriptor     <= start_interval;
        entries_issued <= '0;
        entries_seen   <= '0;
        reported       <= 1'b0;
        elapsed        <= '0;
        late           <= 1'b0;
        in_flight      <= '0;
        write_pointer  <= '0;
        read_pointer   <= '0;
        stored         <= '0;
        filled         <= 1'b0;
      end

      if (indexing) begin
        if (load) entries_issued <= entries_issued + 1'b1;
        if (entry_valid) begin
          entries_seen <= entries_seen + 1'b1;
          if (entry_double) descriptor.flags[FLAG_SRAM_DOUBLE] <= 1'b1;
        end
      end

      if (entry_replica) begin
        descriptor.replica_address <= replica_entry.address;
        descriptor.replica_length  <= replica_entry.length;
        descriptor.norm_exponent   <= replica_entry.norm_exponent;
        replica_words <= replica_span;
        replica_none  <= replica_span_none;
      end

      if (entry_weight_set) begin
        descriptor.weight_address      <= weight_entry.address;
        descriptor.weight_spacing_log2 <= weight_entry.spacing_log2;
        weight_base <= weight_entry.address;
        total_words    <= replica_words + entry_weights;
        total_none     <= replica_none && entry_weights == '0;
        weight_last    <= weight_entry.breakpoints - 12'd1;
        weight_channel <= '0;
        weight_index   <= '0;
        stream_address <= replica_none ? weight_entry.address : descriptor.replica_address;
        consume_odd    <= 1'b0;
      end

      if ((replica_checked && replica_invalid) || (weights_checked && weights_invalid))
        descriptor.flags[FLAG_HEADER_INVALID] <= 1'b1;
      if (replica_checked && replica_wraps) descriptor.flags[FLAG_WRAP] <= 1'b1;

      // the counters load from the registers set at the weight entry
      if (setup) begin
        weights_next    <= replica_none;
        replica_drained <= '0;
      end

      if (stream_load) begin
        stream_address <= stream_following;
        if (!weights_next && replica_issue_last) weights_next <= 1'b1;
      end

      if (streaming) begin
        if (stream_response) begin
          write_pointer <= write_pointer + 1'b1;
          if (response_double) descriptor.flags[FLAG_SRAM_DOUBLE] <= 1'b1;
        end
        if (replica_write) consume_odd <= !consume_odd;

        // The weight store keeps 512 breakpoints a channel, so each channel's run
        // starts on its own 512-word boundary.
        if (weight_write) begin
          if (weight_index == weight_last) begin
            weight_index   <= '0;
            weight_channel <= weight_channel + 1'b1;
          end else begin
            weight_index <= weight_index + 1'b1;
          end
        end
        if (word_pop) begin
          read_pointer <= read_pointer + 1'b1;
          if (!draining_weights) replica_drained <= replica_drained + 1'b1;
        end
        stored    <= (BUFFER_BITS+1)'(up_down(16'(stored), stream_response, word_pop));
        filled    <= stream_response || stored > (BUFFER_BITS+1)'(1) || (filled && !word_pop);
        in_flight <= (BUFFER_BITS+1)'(up_down(16'(in_flight), load, word_pop));
      end

      // The deadline covers the replica alone, since the weights wait for the hold.
      if (!reported && !start && late && !(streaming && draining_weights))
        descriptor.flags[FLAG_NOT_STAGED] <= 1'b1;

      // report once, at the end of staging
      if (!reported && !start && streaming && drain_done) begin
        reported      <= 1'b1;
        done          <= 1'b1;
        done_interval <= descriptor;
      end
    end

  assign busy = state != IDLE;

endmodule
