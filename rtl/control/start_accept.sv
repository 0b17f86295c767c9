// Header majority rule and interval descriptor, one control copy
//
// Each good header is compared with the header slots in one cycle and filed in the
// next, in the slot that holds the same bytes or in a free one. When the collection
// window closes we weigh one slot a cycle, walk the largest set one lane a cycle for
// the earliest stamp of each side, register the start and its spacing check, decide,
// and load the descriptor a cycle later. Stamps are held as their low bits, and the
// descriptor's full start stamp is rebuilt from the upper timebase bits that come
// with every start of header. The next state comes from the voted state, and the
// outputs are read from the voted state outside the copies.
module start_accept
  import dbf_pkg::*;
  import control_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,

  input  accept_state_t                voted,
  output accept_state_t                state,

  // lane events, control domain
  input  logic [7:0]                   counted,
  input  logic                         header_event,
  input  logic [2:0]                   header_lane,
  input  header_t                      header,
  input  logic                         header_crc_ok,
  input  logic [7:0]                         stamp_event,
  input  logic [7:0][SHORT_STAMP_BITS-1:0]   stamp,
  input  logic                               epoch_event,
  input  logic [EPOCH_BITS-1:0]              epoch,
  input  logic                               timebase_restart,

  // accepted interval taken by the processing and SRAM domains
  input  logic                               processing_ready,
  input  logic                               sram_ready
);

  accept_state_t next;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int lane = 0; lane < 8; lane++)
      total = total + 4'(bits[lane]);
    return total;
  endfunction

  function automatic logic earlier(input logic [SHORT_STAMP_BITS-1:0] a, input logic [SHORT_STAMP_BITS-1:0] b);
    logic [SHORT_STAMP_BITS-1:0] difference;
    difference = a - b;
    return difference[SHORT_STAMP_BITS-1];
  endfunction

  wire [7:0] eligible = counted & voted.header_valid & voted.crc_ok;
  wire [7:0] agree    = voted.best_mask & eligible;

  // slot members
  wire [1:0] candidate_slot = voted.candidate[1:0];
  logic [7:0] members;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      members[lane] = eligible[lane] && voted.slotted[lane] && voted.lane_slot[lane] == candidate_slot;

  // slot for an arriving header, the matching one or else the first free one
  logic [HEADER_SLOTS-1:0] matching;
  logic [1:0]              filed_slot;
  logic                    filed, fresh_slot;

  always_comb begin
    for (int slot = 0; slot < HEADER_SLOTS; slot++)
      matching[slot] = voted.slot_used[slot] && voted.slot_header[slot] == header;
    filed      = 1'b0;
    fresh_slot = 1'b0;
    filed_slot = '0;
    for (int slot = HEADER_SLOTS - 1; slot >= 0; slot--)
      if (!voted.slot_used[slot]) begin
        filed      = 1'b1;
        fresh_slot = 1'b1;
        filed_slot = 2'(slot);
      end
    for (int slot = HEADER_SLOTS - 1; slot >= 0; slot--)
      if (matching[slot]) begin
        filed      = 1'b1;
        fresh_slot = 1'b0;
        filed_slot = 2'(slot);
      end
  end

  // earliest stamp walk, one lane of each side a cycle
  wire [1:0] walk_lane = voted.candidate[1:0];
  wire [SHORT_STAMP_BITS-1:0] left_stamp  = voted.stamps[{1'b0, walk_lane}];
  wire [SHORT_STAMP_BITS-1:0] right_stamp = voted.stamps[{1'b1, walk_lane}];
  wire left_member  = agree[{1'b0, walk_lane}];
  wire right_member = agree[{1'b1, walk_lane}];

  // start, corrected by the side offset when one side is missing
  localparam int SIGN = SHORT_STAMP_BITS - 1;

  logic [SHORT_STAMP_BITS-1:0] start;

  always_comb
    if (voted.found == 2'b11)
      start = earlier(voted.left_start, voted.right_start) ? voted.left_start : voted.right_start;
    else if (voted.found[0])
      start = voted.left_start - ((voted.offset_valid && !voted.offset[SIGN]) ? voted.offset : '0);
    else
      start = voted.right_start + ((voted.offset_valid && voted.offset[SIGN]) ? voted.offset : '0);

  // the descriptor keeps the last start, so no separate copy is held
  wire [SHORT_STAMP_BITS-1:0] since_last = voted.start - voted.accepted.start_stamp[SIGN:0];

  // Full start stamp. The latest epoch was taken within a quarter wrap of the start,
  // so the two bits above the quarter tell whether the start sits in the epoch below,
  // the same one or the one above.
  logic [1:0]                       latest_quarter, start_quarter;
  logic [STAMP_BITS-1:0]            full_start;

  always_comb begin
    latest_quarter = voted.epoch[1:0];
    start_quarter  = voted.start[SIGN -: 2];
    full_start     = {voted.epoch[EPOCH_BITS-1:2], voted.start};
    if (latest_quarter == 2'd0 && start_quarter == 2'd3)
      full_start[STAMP_BITS-1:SHORT_STAMP_BITS] = voted.epoch[EPOCH_BITS-1:2] - 1'b1;
    else if (latest_quarter == 2'd3 && start_quarter == 2'd0)
      full_start[STAMP_BITS-1:SHORT_STAMP_BITS] = voted.epoch[EPOCH_BITS-1:2] + 1'b1;
  end

  // decision
  logic [3:0] agree_count, ok_count;
  logic       majority, spaced;
  /* verilator lint_off UNUSEDSIGNAL */
  header_t    chosen;
  /* verilator lint_on UNUSEDSIGNAL */
  accepted_t  built;

  always_comb begin
    agree_count = count_ones(agree);
    ok_count    = count_ones(eligible);
    majority    = agree_count >= 4'd4 && {agree_count, 1'b0} > {1'b0, ok_count};
    spaced      = !voted.have_last || voted.since_start == '1 || voted.spacing_ok;

    chosen = voted.slot_header[voted.best_slot];

    built = '0;
    built.pulse_count    = chosen.pulse_count;
    built.window         = chosen.window[12:0];
    built.log2n          = chosen.log2n[3:0];
    built.replica        = chosen.replica;
    built.weight_set     = chosen.weight_set;
    built.channel_live   = voted.searched_mask;
    built.half           = voted.half;
    built.start_stamp    = full_start;
    built.left_lost      = !voted.found[0];
    built.right_lost     = !voted.found[1];
    built.lane_disagree  = voted.commit_disagree;
    built.header_invalid = chosen.window == '0 || chosen.window > 16'(WINDOW_MAX)
                           || chosen.log2n < 8'd11 || chosen.log2n > 8'(LOG2N_MAX);
  end

  // next state
  always_comb begin
    next = voted;

    if (voted.since_start != '1)
      next.since_start = voted.since_start + 1'b1;

    if (processing_ready) next.pending[0] = 1'b0;
    if (sram_ready)       next.pending[1] = 1'b0;

    // lane records
    for (int lane = 0; lane < 8; lane++)
      if (stamp_event[lane]) begin
        next.stamps[lane]       = stamp[lane];
        next.header_valid[lane] = 1'b0;
      end
    if (epoch_event)
      next.epoch = epoch;

    // header compare, then filing in the next cycle
    next.filing       = header_event && (voted.phase == WAIT_HEADER || voted.phase == COLLECT);
    next.filing_slot  = filed_slot;
    next.filing_fresh = fresh_slot;
    next.filing_found = filed;

    // A good header that finds no slot agrees with no other lane.
    if (voted.filing && (voted.phase == WAIT_HEADER || voted.phase == COLLECT)) begin
      next.crc_ok[header_lane]       = header_crc_ok;
      next.header_valid[header_lane] = 1'b1;
      next.seen[header_lane]         = 1'b1;
      next.slotted[header_lane]      = header_crc_ok && voted.filing_found;
      next.lane_slot[header_lane]    = voted.filing_slot;
      if (header_crc_ok && voted.filing_fresh) begin
        next.slot_header[voted.filing_slot] = header;
        next.slot_used[voted.filing_slot]   = 1'b1;
      end
    end

    for (int lane = 0; lane < 8; lane++)
      if (!counted[lane]) begin
        next.header_valid[lane] = 1'b0;
        next.seen[lane]         = 1'b0;
      end

    case (voted.phase)
      WAIT_HEADER:
        if (voted.filing) begin
          next.phase        = COLLECT;
          next.window_count = '0;
        end

      COLLECT: begin
        next.window_count = voted.window_count + 11'd1;
        if ((counted & ~next.header_valid) == '0 || voted.window_count == 11'(COLLECT_CYCLES - 1)) begin
          next.phase      = EVALUATE;
          next.candidate  = '0;
          next.best_mask  = '0;
          next.best_count = '0;
        end
      end

      // The members of slot c are found in step c and weighed in step c + 1.
      EVALUATE: begin
        if (voted.candidate != 3'd0 && count_ones(voted.candidate_mask) > voted.best_count) begin
          next.best_mask  = voted.candidate_mask;
          next.best_count = count_ones(voted.candidate_mask);
          next.best_slot  = 2'(voted.candidate - 3'd1);
        end
        next.candidate_mask = members;
        next.candidate      = voted.candidate + 3'd1;
        if (voted.candidate == 3'(HEADER_SLOTS)) begin
          next.phase         = SEARCH;
          next.candidate     = '0;
          next.found         = '0;
          next.searched_mask = '0;
        end
      end

      // lanes c and c + 4 in step c
      SEARCH: begin
        if (left_member && (!voted.found[0] || earlier(left_stamp, voted.left_start))) begin
          next.left_start = left_stamp;
          next.found[0]   = 1'b1;
        end
        if (right_member && (!voted.found[1] || earlier(right_stamp, voted.right_start))) begin
          next.right_start = right_stamp;
          next.found[1]    = 1'b1;
        end
        next.searched_mask[{1'b0, walk_lane}] = left_member;
        next.searched_mask[{1'b1, walk_lane}] = right_member;
        next.candidate = voted.candidate + 3'd1;
        if (voted.candidate == 3'd3)
          next.phase = SETTLE;
      end

      SETTLE: begin
        next.start = start;
        next.phase = SPACING;
      end

      SPACING: begin
        next.spacing_ok = since_last >= SHORT_STAMP_BITS'(MIN_START_SPACING);
        next.phase      = DECIDE;
      end

      DECIDE:
        if (agree != voted.searched_mask) begin
          next.phase         = SEARCH;
          next.candidate     = '0;
          next.found         = '0;
          next.searched_mask = '0;
        end else begin
          next.commit_accept   = majority && spaced;
          next.commit_disagree = (counted & voted.header_valid & ~agree) != '0;
          next.phase           = COMMIT;
        end

      COMMIT: begin
        if (voted.commit_accept) begin
          next.accepted    = built;
          next.pending     = 2'b11;
          next.have_last   = 1'b1;
          next.since_start = '0;
          next.half        = !voted.half;
          if (voted.found == 2'b11) begin
            next.offset       = voted.left_start - voted.right_start;
            next.offset_valid = 1'b1;
          end
        end
        next.header_valid = '0;
        next.slot_used    = '0;
        next.phase        = WAIT_HEADER;
      end

      default: next.phase = WAIT_HEADER;
    endcase

    // A processing reset restarts the timebase, so old stamps mean nothing and a
    // descriptor not yet taken by the schedule is dropped.
    if (timebase_restart) begin
      next.have_last    = 1'b0;
      next.offset_valid = 1'b0;
      next.header_valid  = '0;
      next.slot_used     = '0;
      next.pending[0]    = 1'b0;
      next.commit_accept = 1'b0;
      next.filing        = 1'b0;
    end
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

endmodule
