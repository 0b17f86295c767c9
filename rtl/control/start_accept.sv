// Header majority rule and interval descriptor, one control copy
//
// The header slots turn by one byte a cycle and the lane stamps by one lane, so an
// arriving header is compared with every slot a byte at a time and filed after one
// turn, and a stamp is taken as its lane passes the front. When the collection window
// closes we weigh one slot a cycle, take each side's earliest stamp as the stamps
// turn past, check the spacing, decide, and copy the chosen slot into the descriptor
// during the next turn. The next state comes from the voted state.
// Icarus cannot index a struct field with a variable, nor index a field twice. It
// reads such fields of the voted state from the voted_ copies and builds the next
// state's in the next_ variables, which are written back at the end of the block.
// Synthesis and Verilator read the fields directly.
`ifdef __ICARUS__
`define VOTED(field) voted_``field
`define NEXT(field) next_``field
`define SLOT_LOW(slot) voted_low_byte[slot]
`define SLOT_HIGH(slot) voted_high_bytes[slot]
`else
`define VOTED(field) voted.field
`define NEXT(field) next.field
`define SLOT_LOW(slot) voted.slot_header[slot][7:0]
`define SLOT_HIGH(slot) voted.slot_header[slot][$bits(header_t)-1:8]
`endif

module start_accept
  import dbf_pkg::*;
  import control_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,

  input  accept_state_t                voted,
  output accept_state_t                state,

  // lane events, control domain
  input  logic [7:0]                   trained,
  input  logic [1:0]                   side_reset,
  input  logic                         feed_pending,
  input  logic [2:0]                   feed_lane,
  input  logic                         feed_ok,
  input  logic [7:0]                   header_byte,
  input  logic                               stamp_event,
  input  logic [SHORT_STAMP_BITS-1:0]        stamp,
  input  logic                               epoch_event,
  input  logic [EPOCH_BITS-1:0]              epoch,
  input  logic                               timebase_restart,
  input  logic [1:0]                         slot_busy,

  // accepted interval taken by the processing and SRAM domains
  input  logic                               processing_ready,
  input  logic                               sram_ready
);

  accept_state_t next;

`ifdef __ICARUS__
  header_t [HEADER_SLOTS-1:0]                   voted_slots;
  logic [HEADER_SLOTS-1:0][7:0]                 voted_low_byte;
  logic [HEADER_SLOTS-1:0][$bits(header_t)-9:0] voted_high_bytes;
  logic [7:0][1:0]                              voted_lane_slot, next_lane_slot;
  logic [7:0]                                   voted_slotted, next_slotted;
  logic [HEADER_SLOTS-1:0]                      voted_slot_used, next_slot_used;
  logic [1:0]                                   voted_found, next_found;
  logic [7:0]                                   next_header_valid, next_crc_ok, next_seen;
  logic [7:0]                                   next_searched_mask;
  header_t [HEADER_SLOTS-1:0]                   next_slot_header;

  assign voted_slots     = voted.slot_header;
  assign voted_lane_slot = voted.lane_slot;
  assign voted_slotted   = voted.slotted;
  assign voted_slot_used = voted.slot_used;
  assign voted_found     = voted.found;

  for (genvar slot = 0; slot < HEADER_SLOTS; slot++) begin : g_slot
    assign voted_low_byte[slot]   = voted_slots[slot][7:0];
    assign voted_high_bytes[slot] = voted_slots[slot][$bits(header_t)-1:8];
  end
`endif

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

  // A lane counts once it has trained and while its side is out of reset. The
  // register keeps the supervisor's counters out of every decision below.
  wire [7:0] counted  = voted.counted;
  wire [7:0] eligible = counted & voted.header_valid & voted.crc_ok;

  // lane of the header byte in this cycle, one-hot, chosen as the turn began
  wire       header_active = voted.header_active;
  wire [7:0] header_lanes  = voted.header_lanes;
  wire       header_crc_ok = voted.header_ok;
  wire [7:0] agree    = voted.best_mask & eligible;

  // slot members
  wire [1:0] candidate_slot = voted.candidate[1:0];
  logic [7:0] members;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      members[lane] = eligible[lane] && `VOTED(slotted)[lane] && `VOTED(lane_slot)[lane] == candidate_slot;

  // turn of the header slots
  wire first_byte = voted.rotation == 4'd0;
  wire last_byte  = voted.rotation == 4'(SLOT_BYTES - 1);
  wire collecting = voted.phase == WAIT_HEADER || (voted.phase == COLLECT && !voted.collected);

  // arriving header against the slots, byte 0 at rotation 0
  logic [HEADER_SLOTS-1:0] byte_equal, matching, last_matching;
  logic [1:0]              free_slot, fill_slot, matched_slot;
  logic                    any_free, fill_free, starting, filing, found;

  always_comb begin
    for (int slot = 0; slot < HEADER_SLOTS; slot++)
      byte_equal[slot] = `SLOT_LOW(slot) == header_byte;

    any_free  = 1'b0;
    free_slot = '0;
    for (int slot = HEADER_SLOTS - 1; slot >= 0; slot--)
      if (!`VOTED(slot_used)[slot]) begin
        any_free  = 1'b1;
        free_slot = 2'(slot);
      end

    starting  = first_byte && header_active && collecting;
    matching  = (first_byte ? voted.slot_used : voted.matching) & byte_equal;
    fill_slot = first_byte ? free_slot : voted.fill_slot;
    fill_free = first_byte ? any_free : voted.fill_free;

    // A header is filed at its last byte, never at byte 0.
    last_matching = voted.matching & byte_equal;
    found         = last_matching != '0;
    matched_slot  = '0;
    for (int slot = HEADER_SLOTS - 1; slot >= 0; slot--)
      if (last_matching[slot]) matched_slot = 2'(slot);

    filing = last_byte && voted.comparing && collecting && voted.header_counted;
  end

  // Every counted lane holds a header after this cycle. This is the test of the next
  // header_valid, written out from its causes (a stamp clears, a filing sets) so that
  // it does not wait for the whole next-state block.
  wire [7:0] valid_now = voted.header_valid;
  logic [7:0] kept, filed;
  logic       all_in;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      kept[lane]  = valid_now[lane] && !(stamp_event && voted.stamp_turn == 3'(lane));
      filed[lane] = last_byte && voted.comparing && voted.header_counted && header_lanes[lane];
    end
    all_in = timebase_restart ? counted == '0 : (~counted | kept | filed) == '1;
  end

  // byte of the chosen slot for the descriptor
  wire [7:0] chosen_byte = `SLOT_LOW(voted.best_slot);

  // earliest stamp walk, one lane a cycle as the stamps turn
  wire [2:0]                  walk_lane   = voted.stamp_turn;
  wire                        walk_side   = walk_lane[2];
  wire                        walk_member = agree[walk_lane];

  // Both sides are compared at once, and the walking lane's side picks the result.
  wire walk_earlier = walk_side ? earlier(voted.stamps[0], voted.right_start)
                                : earlier(voted.stamps[0], voted.left_start);

  // Start, corrected by the side offset when one side is missing. One adder serves
  // every case: left - right for the earlier stamp when both sides were found, else
  // the found side's stamp with the offset taken away (left) or added (right).
  localparam int SIGN = SHORT_STAMP_BITS - 1;

  logic [SHORT_STAMP_BITS-1:0] start, start_base, start_operand;
  logic [SHORT_STAMP_BITS:0]   start_sum;
  logic                        both_found, offset_used;

  always_comb begin
    both_found    = voted.found == 2'b11;
    offset_used   = voted.offset_valid && (voted.offset[SIGN] != voted.found[0]);
    start_base    = voted.found[0] ? voted.left_start : voted.right_start;
    start_operand = both_found ? voted.right_start : (offset_used ? voted.offset : '0);
    start_sum     = {1'b0, start_base} + {1'b0, start_operand ^ {SHORT_STAMP_BITS{voted.found[0]}}}
                    + (SHORT_STAMP_BITS + 1)'(voted.found[0]);
    if (both_found)
      start = start_sum[SIGN] ? voted.left_start : voted.right_start;
    else
      start = start_sum[SIGN:0];
  end

  // the descriptor keeps the last start, so no separate copy is held
  wire [SHORT_STAMP_BITS-1:0] since_last = voted.start - voted.accepted.start_stamp[SIGN:0];

  // Full start stamp. The latest epoch was taken within a quarter wrap of the start,
  // so the two bits above the quarter tell whether the start sits in the epoch below,
  // the same one or the one above. That step of -1, 0 or +1 enters one adder as an
  // all-ones operand or a carry.
  localparam int UPPER_BITS = STAMP_BITS - SHORT_STAMP_BITS;

  logic [1:0]                       latest_quarter, start_quarter;
  logic                             epoch_below, epoch_above;
  logic [STAMP_BITS-1:0]            full_start;

  always_comb begin
    latest_quarter = voted.epoch[1:0];
    start_quarter  = voted.start[SIGN:SIGN-1];
    epoch_below    = latest_quarter == 2'd0 && start_quarter == 2'd3;
    epoch_above    = latest_quarter == 2'd3 && start_quarter == 2'd0;
    full_start     = {voted.epoch[EPOCH_BITS-1:2] + {UPPER_BITS{epoch_below}} + UPPER_BITS'(epoch_above),
                      voted.start};
  end

  // The half alternates, but a control reset restarts it at 0, so a half whose
  // schedule slot still holds an interval is passed over while the other is idle.
  wire chosen_half = voted.half ^ (slot_busy[voted.half] && !slot_busy[!voted.half]);

  // Decision. It counts only while the agreeing lanes are the searched ones, which
  // are eligible, so their count comes from the register. A majority is then five
  // or more, or four with at most three other eligible lanes, which is not all
  // eight.
  logic [3:0] agree_count;
  logic       majority, spaced;

  always_comb begin
    agree_count = count_ones(voted.searched_mask);
    majority    = agree_count >= 4'd5 || (agree_count == 4'd4 && eligible != '1);
    spaced      = !voted.have_last || voted.since_start == '1 || voted.spacing_ok;
  end

  // next state
  always_comb begin
    next = voted;
`ifdef __ICARUS__
    next_header_valid  = voted.header_valid;
    next_crc_ok        = voted.crc_ok;
    next_seen          = voted.seen;
    next_slotted       = voted.slotted;
    next_lane_slot     = voted.lane_slot;
    next_slot_used     = voted.slot_used;
    next_found         = voted.found;
    next_searched_mask = voted.searched_mask;
    next_slot_header   = voted.slot_header;
`endif

    next.counted = trained & ~{{4{side_reset[1]}}, {4{side_reset[0]}}};

    // The header of the lowest waiting lane is sent one byte a cycle in step with the
    // slots' turn, from byte 0 on. Headers of lanes that do not count are taken and
    // dropped.
    if (last_byte) begin
      next.header_busy   = feed_pending;
      next.header_active = feed_pending && counted[feed_lane];
      next.header_ok     = feed_ok;
      next.header_lanes  = 8'(1) << feed_lane;
    end

    // Whether the header's lane counts is registered a cycle ahead, and the lane is
    // held one-hot, so that neither needs a lane multiplexer behind the voter.
    next.header_counted = (next.counted & next.header_lanes) != '0;

    if (voted.since_start != '1)
      next.since_start = voted.since_start + 1'b1;

    if (processing_ready) next.pending[0] = 1'b0;
    if (sram_ready)       next.pending[1] = 1'b0;

    // Lane stamps turn by one lane. A stamp is taken only while its lane passes
    // stamps[0], and it clears the lane's header.
    next.stamp_turn = voted.stamp_turn + 3'd1;
    next.stamps     = {stamp_event ? stamp : voted.stamps[0], voted.stamps[7:1]};
    if (stamp_event)
      `NEXT(header_valid)[voted.stamp_turn] = 1'b0;

    if (epoch_event)
      next.epoch = epoch;

    // Every slot turns by one byte. The free slot takes each byte that passes, which
    // is harmless because it counts only once a header is filed in it.
    next.rotation = last_byte ? 4'd0 : voted.rotation + 4'd1;
    for (int slot = 0; slot < HEADER_SLOTS; slot++)
      `NEXT(slot_header)[slot] = {(fill_free && fill_slot == 2'(slot)) ? header_byte : `SLOT_LOW(slot),
                                  `SLOT_HIGH(slot)};

    next.matching = matching;
    if (first_byte) begin
      next.comparing = starting;
      next.fill_slot = free_slot;
      next.fill_free = any_free;
    end

    // A good header that finds no slot agrees with no other lane.
    if (filing) begin
      for (int lane = 0; lane < 8; lane++)
        if (header_lanes[lane]) begin
          `NEXT(crc_ok)[lane]       = header_crc_ok;
          `NEXT(header_valid)[lane] = 1'b1;
          `NEXT(seen)[lane]         = 1'b1;
          `NEXT(slotted)[lane]      = header_crc_ok && (found || voted.fill_free);
          `NEXT(lane_slot)[lane]    = found ? matched_slot : voted.fill_slot;
        end
      if (header_crc_ok && !found && voted.fill_free)
        `NEXT(slot_used)[voted.fill_slot] = 1'b1;
    end

    for (int lane = 0; lane < 8; lane++)
      if (!counted[lane]) begin
        `NEXT(header_valid)[lane] = 1'b0;
        `NEXT(seen)[lane]         = 1'b0;
      end

    case (voted.phase)
      // The weighing starts from an empty best slot, cleared here so that the exit
      // of COLLECT sets the phase alone.
      WAIT_HEADER: begin
        next.candidate  = '0;
        next.best_mask  = '0;
        next.best_count = '0;
        if (filing) begin
          next.phase        = COLLECT;
          next.window_count = '0;
        end
      end

      // The end of collection is registered as collected, and the cycle after it
      // finds the members of slot 0, which is step 0 of EVALUATE. The phase thus moves
      // on in the same cycle as an exit straight from the test, and that test leaves
      // the phase logic.
      COLLECT: begin
        next.window_count = voted.window_count + 11'd1;
        if (voted.collected) begin
          next.collected       = 1'b0;
          next.candidate_mask  = members;
          next.candidate_count = count_ones(members);
          next.candidate       = 3'd1;
          next.phase           = EVALUATE;
        end else if (all_in || voted.window_count == 11'(COLLECT_CYCLES - 1))
          next.collected = 1'b1;
      end

      // The members of slot c are found in step c and weighed in step c + 1, with
      // their count registered beside them.
      EVALUATE: begin
        if (voted.candidate != 3'd0 && voted.candidate_count > voted.best_count) begin
          next.best_mask  = voted.candidate_mask;
          next.best_count = voted.candidate_count;
          next.best_slot  = 2'(voted.candidate - 3'd1);
        end
        next.candidate_mask  = members;
        next.candidate_count = count_ones(members);
        next.candidate       = voted.candidate + 3'd1;
        if (voted.candidate == 3'(HEADER_SLOTS)) begin
          next.phase         = SEARCH;
          next.candidate     = '0;
          `NEXT(found)         = '0;
          `NEXT(searched_mask) = '0;
        end
      end

      SEARCH: begin
        if (walk_member && (!`VOTED(found)[walk_side] || walk_earlier)) begin
          if (walk_side) next.right_start = voted.stamps[0];
          else           next.left_start  = voted.stamps[0];
          `NEXT(found)[walk_side] = 1'b1;
        end
        `NEXT(searched_mask)[walk_lane] = walk_member;
        next.candidate = voted.candidate + 3'd1;
        if (voted.candidate == 3'd7)
          next.phase = SETTLE;
      end

      SETTLE: begin
        next.start = start;
        next.phase = SPACING;
      end

      SPACING: begin
        next.spacing_ok = at_least(32'(since_last), MIN_START_SPACING);
        next.phase      = DECIDE;
      end

      // The verdict is kept up to date until the slots turn back to byte 0. It is
      // taken in every cycle, also one that searches again, because only the one
      // that moves on to COMMIT is read.
      DECIDE: begin
        next.commit_accept   = majority && spaced;
        next.commit_disagree = (counted & voted.header_valid & ~agree) != '0;
        if (agree != voted.searched_mask) begin
          next.phase         = SEARCH;
          next.candidate     = '0;
          `NEXT(found)         = '0;
          `NEXT(searched_mask) = '0;
        end else if (last_byte)
          next.phase = COMMIT;
      end

      // One turn of the slots copies the chosen header into the descriptor, with
      // both valid bits low, and the last byte commits it.
      COMMIT: begin
        if (voted.commit_accept)
          case (voted.rotation)
            4'd0: next.pending = '0;
            4'd1: next.accepted.weight_set = chosen_byte;
            4'd2: next.accepted.replica    = chosen_byte;
            4'd3: begin
              next.accepted.log2n          = chosen_byte[3:0];
              next.log2n_upper             = chosen_byte[7:4];
              next.accepted.header_invalid = !at_least(32'(chosen_byte), 11)
                                             || at_least(32'(chosen_byte), LOG2N_MAX + 1);
            end
            4'd4: next.accepted.window[7:0] = chosen_byte;
            // A window too long for the descriptor's 13 bits is kept as 8,191, so
            // that its line leaves at most that many zero samples.
            4'd5: begin
              next.accepted.window[12:8] = chosen_byte[4:0];
              if (chosen_byte[7:5] != '0)
                next.accepted.window = '1;
            end
            // The window is checked a byte later from the registered field, because the
            // check behind the slot multiplexer did not fit in a cycle. That is safe
            // because a kept 8,191 is too long anyway and the descriptor is offered
            // only after the last byte. W > N is tested as W - 1 >= N, with only the
            // low four bits of log2 N, because a byte above 13 is already a fault.
            4'd6: begin
              next.accepted.pulse_count[7:0] = chosen_byte;
              next.accepted.header_invalid   = voted.accepted.header_invalid
                                               || voted.accepted.window == '0
                                               || at_least(32'(voted.accepted.window), WINDOW_MAX + 1)
                                               || ((voted.accepted.window - 13'd1) >> voted.accepted.log2n) != '0;
            end
            4'd7: next.accepted.pulse_count[15:8]  = chosen_byte;
            4'd8: next.accepted.pulse_count[23:16] = chosen_byte;
            4'd9: next.accepted.pulse_count[31:24] = chosen_byte;
            default: ;
          endcase

        if (last_byte) begin
          if (voted.commit_accept) begin
            next.accepted.channel_live  = voted.searched_mask;
            next.accepted.half          = chosen_half;
            next.accepted.start_stamp   = full_start;
            next.accepted.left_lost     = !voted.found[0];
            next.accepted.right_lost    = !voted.found[1];
            next.accepted.lane_disagree = voted.commit_disagree;
            next.pending                = 2'b11;
            next.have_last              = 1'b1;
            next.since_start            = '0;
            next.half                   = !chosen_half;
            // With both sides found the start adder forms left - right.
            if (both_found) begin
              next.offset       = start_sum[SIGN:0];
              next.offset_valid = 1'b1;
            end
          end
          `NEXT(header_valid) = '0;
          `NEXT(slot_used)    = '0;
          next.phase        = WAIT_HEADER;
        end
      end

      default: next.phase = WAIT_HEADER;
    endcase

    // A processing reset restarts the timebase, so old stamps mean nothing and a
    // descriptor not yet taken by the schedule is dropped.
    if (timebase_restart) begin
      next.have_last    = 1'b0;
      next.offset_valid = 1'b0;
      `NEXT(header_valid)  = '0;
      `NEXT(slot_used)     = '0;
      next.pending[0]    = 1'b0;
      next.commit_accept = 1'b0;
      next.comparing     = 1'b0;
    end

`ifdef __ICARUS__
    next.header_valid  = next_header_valid;
    next.crc_ok        = next_crc_ok;
    next.seen          = next_seen;
    next.slotted       = next_slotted;
    next.lane_slot     = next_lane_slot;
    next.slot_used     = next_slot_used;
    next.found         = next_found;
    next.searched_mask = next_searched_mask;
    next.slot_header   = next_slot_header;
`endif
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

endmodule

`undef VOTED
`undef NEXT
`undef SLOT_LOW
`undef SLOT_HIGH
