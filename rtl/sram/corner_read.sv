// Read side of the corner turn: two lane readers feeding the prefetch FIFOs
//
// Pass p reads channel p into lane 0 and channel p + 4 into lane 1, group by group
// from the interval's SRAM half, once capture has issued the interval's last write
// on every live channel. A reader asks for a word only while the prefetch FIFO can
// take every sample on its way and while a bus credit, shared with capture and
// grown by 11/16 of a word a cycle, covers it. Every start empties the FIFOs and
// restarts the readers, and on the lane side each pass must run from a first to a
// last sample exactly W samples apart, or its samples are handed on as errors.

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
  parameter int PACE_BURST     = 16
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

  input  logic [CHANNELS-1:0]        channel_open,
  input  logic [1:0]                 channel_interval [CHANNELS],
  input  logic [CHANNELS-1:0]        channel_done,
  input  logic                       capture_issued,

  output logic                       read_request,
  input  logic                       read_grant,
  output logic [SRAM_ADDR_BITS-1:0]  read_address,
  input  logic                       response_valid,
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

  localparam int COUNT_BITS  = $clog2(PREFETCH_DEPTH) + 1;
  localparam int BUFFER_BITS = $clog2(BUFFER_WORDS);

  // interval being read
  logic [1:0]          interval;
  logic                half;
  logic [12:0]         penultimate;   // W - 2, so the last sample is found without an adder
  logic [CHANNELS-1:0] live;
  logic [11:0]         words_needed;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      interval     <= '0;
      half         <= 1'b0;
      penultimate  <= '0;
      live         <= '0;
      words_needed <= '0;
    end else if (start) begin
      interval     <= start_interval;
      half         <= start_half;
      penultimate  <= start_window - 13'd2;
      live         <= start_live;
      words_needed <= 12'((({2'b0, start_window, 1'b0} + 16'(start_window)) + 16'd7) >> 3);
    end

  // per lane issue state
  logic [1:0]  pass      [LANES];
  logic [LANES-1:0] active, lane_live, issue_done, ready_to_issue;
  logic [11:0] next_word [LANES];
  logic [BUFFER_BITS:0] in_flight [LANES];
  logic [COUNT_BITS-1:0] fifo_count [LANES];
  logic [2:0]  lane_channel [LANES];
  logic [LANES-1:0] pass_end, room;

  // every live channel has issued the interval's last write, or is already on a later one,
  // registered and cleared at the start so that the old interval's answer is never used
  logic captured, read_allowed;

  always_ff @(posedge clock or posedge reset)
    if (reset) read_allowed <= 1'b0;
    else       read_allowed <= captured && !start;

  always_comb begin
    captured = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      `AUTOMATIC logic [1:0] ahead;
      ahead = channel_interval[channel] - interval;
      if (live[channel] && !(channel_open[channel]
          && ((ahead == 2'd0 && channel_done[channel]) || ahead == 2'd1 || ahead == 2'd2)))
        captured = 1'b0;
    end
  end

  // Bus credit, in 1/PACE_COST of a word. Every cycle adds PACE_GAIN, and every
  // capture write or lane read takes PACE_COST. A read is loaded only while the
  // credit covers a word. The flag is taken from the credit register and a loaded
  // read may wait behind capture writes, so the credit can run up to two words below
  // zero, which the bound in the specification allows for.
  localparam int CREDIT_LIMIT = PACE_BURST * PACE_COST;
  localparam int CREDIT_BITS  = $clog2(CREDIT_LIMIT + 1) + 2;

  logic signed [CREDIT_BITS-1:0] credit;
  logic                          paced;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      credit <= CREDIT_BITS'(CREDIT_LIMIT);
      paced  <= 1'b1;
    end else begin
      `AUTOMATIC logic signed [CREDIT_BITS-1:0] next;
      next = credit + CREDIT_BITS'(PACE_GAIN);
      if (capture_issued || (read_request && read_grant)) next = next - CREDIT_BITS'(PACE_COST);
      credit <= (next > CREDIT_BITS'(CREDIT_LIMIT)) ? CREDIT_BITS'(CREDIT_LIMIT) : next;
      paced  <= credit >= CREDIT_BITS'(PACE_COST);
    end

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      `AUTOMATIC logic [2:0] channel;
      channel = {1'(lane), pass[lane]};
      lane_channel[lane] = channel;
      ready_to_issue[lane] = active[lane] && lane_live[lane] && !issue_done[lane] && read_allowed
        && room[lane] && paced;
    end

  // Room for every sample on its way plus one more word, registered, so it counts one
  // word more to cover the word that may be issued while it settles. The FIFO count
  // is compared with a limit looked up from the words in flight, so that no adder
  // comes before the compare.
  always_ff @(posedge clock or posedge reset)
    if (reset) room <= '0;
    else
      for (int lane = 0; lane < LANES; lane++) begin
        `AUTOMATIC logic [COUNT_BITS-1:0] limit;
        limit = '0;
        for (int words = 0; words < BUFFER_WORDS - 1; words++)
          if (in_flight[lane] == (BUFFER_BITS+1)'(words))
            limit = COUNT_BITS'(PREFETCH_DEPTH - 6 - 3 * words);
        room[lane] <= in_flight[lane] < (BUFFER_BITS+1)'(BUFFER_WORDS - 1)
                      && fifo_count[lane] <= limit;
      end

  // one read port for both lanes, lane 0 first unless it went last time. The
  // request is registered, and a word counts as issued when it enters the register.
  logic issue_lane, last_lane, load, request_lane;
  logic [SRAM_ADDR_BITS-1:0] next_address [LANES];

  assign issue_lane = ready_to_issue[0] ? (ready_to_issue[1] ? !last_lane : 1'b0) : 1'b1;
  assign load = |ready_to_issue && (!read_request || read_grant);
  for (genvar lane = 0; lane < LANES; lane++) begin : next_addresses
    assign next_address[lane] = {4'd0, half, lane_channel[lane], next_word[lane]};
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      read_request <= 1'b0;
      read_address <= '0;
      request_lane <= 1'b0;
    end else if (start) begin
      read_request <= 1'b0;
    end else if (!read_request || read_grant) begin
      read_request <= |ready_to_issue;
      read_address <= next_address[issue_lane];
      request_lane <= issue_lane;
    end

  // lanes of the words in flight, in request order
  logic [BUFFER_WORDS-1:0] tag_lane;
  logic [BUFFER_BITS:0]    tag_count;
  logic                    response_lane;
  assign response_lane = tag_lane[0];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      tag_lane  <= '0;
      tag_count <= '0;
      last_lane <= 1'b0;
    end else begin
      `AUTOMATIC logic [BUFFER_WORDS-1:0] lanes;
      `AUTOMATIC logic [BUFFER_BITS:0]    count;
      lanes = tag_lane;
      count = tag_count;
      if (response_valid) begin
        lanes = lanes >> 1;
        count = count - 1'b1;
      end
      if (read_request && read_grant) begin
        lanes[count[BUFFER_BITS-1:0]] = request_lane;
        count = count + 1'b1;
      end
      if (load) last_lane <= issue_lane;
      tag_lane  <= lanes;
      tag_count <= count;
      if (start) begin
        tag_lane  <= '0;
        tag_count <= '0;
      end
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

  for (genvar lane = 0; lane < LANES; lane++) begin : reader
    // words returned, LUT RAM
    logic [63:0] words [BUFFER_WORDS];
    logic [BUFFER_BITS-1:0] write_pointer, read_pointer;
    logic [BUFFER_BITS:0]   stored;
    wire accept = response_valid && response_lane == 1'(lane);

    always_ff @(posedge clock)
      if (accept) words[write_pointer] <= response_data;

    assign buffer_valid[lane] = stored != 0;
    assign buffer_word[lane]  = words[read_pointer];

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        stored        <= '0;
      end else if (start) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        stored        <= '0;
      end else begin
        if (accept)           write_pointer <= write_pointer + 1'b1;
        if (buffer_pop[lane]) read_pointer  <= read_pointer + 1'b1;
        stored <= stored + (BUFFER_BITS+1)'(accept) - (BUFFER_BITS+1)'(buffer_pop[lane]);
      end

    // issue state
    logic [12:0] pushed;
    logic [1:0]  word_phase;
    logic [1:0]  slot;
    logic [15:0] residual;

    wire issued = load && issue_lane == 1'(lane);
    // last sample of the pass, kept as a flag beside the count
    logic last_sample;

    assign pass_end[lane] = active[lane] && push[lane] && push_ready[lane] && last_sample;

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
            issue_done[lane] <= next_word[lane] + 1'b1 == words_needed;
          end
          if (pass_end[lane]) begin
            pass[lane]       <= pass[lane] + 1'b1;
            lane_live[lane]  <= live[{1'(lane), pass[lane] + 2'd1}];
            next_word[lane]  <= '0;
            issue_done[lane] <= words_needed == 0;
            if (pass[lane] == 2'd3) active[lane] <= 1'b0;
          end
        end
        in_flight[lane] <= start ? '0 : in_flight[lane] + (BUFFER_BITS+1)'(issued)
                                          - (BUFFER_BITS+1)'(buffer_pop[lane]);
      end

    // unpack the group words, two samples from word 0 and three from words 1 and 2
    iq12_t sample;
    logic  word_used;

    always_comb begin
      sample    = '0;
      word_used = 1'b0;
      unique case (word_phase)
        2'd0: begin
          sample    = (slot == 2'd0) ? buffer_word[lane][23:0] : buffer_word[lane][47:24];
          word_used = slot == 2'd1;
        end
        2'd1: begin
          unique case (slot)
            2'd0:    sample = {buffer_word[lane][7:0], residual};
            2'd1:    sample = buffer_word[lane][31:8];
            default: sample = buffer_word[lane][55:32];
          endcase
          word_used = slot == 2'd2;
        end
        default: begin
          unique case (slot)
            2'd0:    sample = {buffer_word[lane][15:0], residual[7:0]};
            2'd1:    sample = buffer_word[lane][39:16];
            default: sample = buffer_word[lane][63:40];
          endcase
          word_used = slot == 2'd2;
        end
      endcase
      if (!lane_live[lane]) sample = '0;
    end

    assign push[lane] = active[lane] && (lane_live[lane] ? buffer_valid[lane] : 1'b1);
    // first, last, parity, sample, by position because Icarus cannot read field names
    assign push_word[lane] = '{pushed == 0, last_sample, {^sample.i, ^sample.q}, sample};
    assign buffer_pop[lane] = lane_live[lane] && push[lane] && push_ready[lane]
                              && (word_used || last_sample);

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        pushed      <= '0;
        last_sample <= 1'b0;
        word_phase  <= '0;
        slot        <= '0;
        residual    <= '0;
      end else if (start || pass_end[lane]) begin
        pushed      <= '0;
        last_sample <= start ? start_window == 13'd1 : penultimate == 13'h1FFF;
        word_phase  <= '0;
        slot        <= '0;
      end else if (push[lane] && push_ready[lane]) begin
        pushed      <= pushed + 1'b1;
        last_sample <= pushed == penultimate;
        if (word_used) begin
          slot       <= '0;
          word_phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 1'b1;
          residual   <= (word_phase == 2'd0) ? buffer_word[lane][63:48]
                                             : {8'd0, buffer_word[lane][63:56]};
        end else begin
          slot <= slot + 1'b1;
        end
      end

    // One register in front of the prefetch FIFO, so the unpacking and the FIFO's own
    // parity are not in one cycle. The sample it holds is covered by the room margin.
    logic          outgoing_valid, fifo_ready;
    capture_word_t outgoing_word;

    assign push_ready[lane] = !outgoing_valid || fifo_ready;

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        outgoing_valid <= 1'b0;
        outgoing_word  <= '0;
      end else if (start) begin
        outgoing_valid <= 1'b0;
      end else if (push_ready[lane]) begin
        outgoing_valid <= push[lane];
        outgoing_word  <= push_word[lane];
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
    else if (response_valid && response_double) double_error <= 1'b1;

endmodule
