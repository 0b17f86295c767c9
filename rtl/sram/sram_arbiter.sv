// SRAM port arbiter, host queue and library scrubber
//
// The grant is a register: in every cycle we decide which requester issues in the
// next one, from registers alone, and a grant issues that requester's offer 0. Each
// requester keeps two offers, and the decision looks at offer 1 of the requester
// granted now, so a stream of requests loses no cycle. A library read waits out the
// two cycles after any library write, because the write data reach the parts two
// cycles after the address. The scrubber owns one library word from its read to its
// write-back, and a host write to that word in between cancels the write-back.

// Icarus cannot declare an automatic variable in a procedural block, so it gets
// static ones, which act the same here because each is written before it is read.
`ifndef AUTOMATIC
`ifdef __ICARUS__
`define AUTOMATIC
`else
`define AUTOMATIC automatic
`endif
`endif

module sram_arbiter
  import dbf_pkg::*;
  import secded_pkg::*;
#(
  parameter int PROMOTE_AFTER = 16,
  parameter int READ_LATENCY  = 4,
  parameter logic [19:0] SCRUB_FIRST = 20'h10000,
  parameter logic [19:0] SCRUB_LAST  = 20'hFFFFF
) (
  input  logic                       clock,
  input  logic                       reset,

  // Offers of the requesters, bit 0 for offer 0 and bit 1 for offer 1. Each take
  // issues offer 0 in its cycle, and the requester shifts its offers at its end.
  input  logic [1:0]                 capture_offer,
  input  logic [SRAM_ADDR_BITS-1:0]  capture_address,
  input  logic [71:0]                capture_word,
  output logic                       capture_take,

  input  logic [1:0]                 lane_offer [LANES],
  input  logic [SRAM_ADDR_BITS-1:0]  lane_address [LANES],
  output logic [LANES-1:0]           lane_take,
  output logic [LANES-1:0]           lane_response,

  input  logic [1:0]                 stage_offer,
  input  logic [SRAM_ADDR_BITS-1:0]  stage_address,
  output logic                       stage_take,
  output logic                       stage_response,

  input  logic                       host_valid,
  output logic                       host_ready,
  input  logic                       host_write,
  input  logic [SRAM_ADDR_BITS-1:0]  host_address,
  input  logic [SRAM_DATA_BITS-1:0]  host_data,
  output logic                       host_pending,
  output logic                       host_refused,
  output logic                       host_response,
  output logic                       host_writes_issued,

  output logic [SRAM_DATA_BITS-1:0]  response_data,
  output logic                       response_double,
  output logic                       response_corrected,
  output logic [SRAM_CHECK_BITS-1:0] response_syndrome,

  output logic                       command_valid,
  output logic                       command_write,
  output logic [SRAM_ADDR_BITS-1:0]  command_address,
  output logic [71:0]                command_data,
  input  logic                       read_valid,
  input  logic [71:0]                read_data,

  output logic                       corrected,
  output logic                       uncorrectable,

  // scrubber progress for the host
  output logic [SRAM_ADDR_BITS-1:0]  scrub_next_read,
  output logic [31:0]                scrub_passes
);

  // grants, one-hot or none
  logic take_host, take_scrub_write, take_scrub_read;

  // Host queue, two entries in arrival order, coded on entry. The head and tail are
  // one bit each, and an entry's valid bit says whether it holds a request. The
  // crossing holds its request until we take it, so host_ready is a register set
  // for one cycle once the request is seen and the tail entry is free. A request
  // below the library is taken and dropped.
  logic [1:0]                      entry_valid, entry_write, entry_match;
  logic [SRAM_ADDR_BITS-1:0]       entry_address [2];
  logic [71:0]                     entry_word [2];
  logic                            host_head, host_tail, host_take;

  wire head_valid = host_head ? entry_valid[1] : entry_valid[0];
  wire head_write = host_head ? entry_write[1] : entry_write[0];

  wire host_in_library = host_address >= 20'(SRAM_LIBRARY_BASE);
  assign host_take = host_ready && host_in_library;

  always_ff @(posedge clock)
    if (host_take) begin
      entry_address[host_tail] <= host_address;
      entry_word[host_tail]    <= secded_72_64_encode(host_data);
      entry_write[host_tail]   <= host_write;
    end

  wire host_issue = take_host && head_valid;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      entry_valid  <= '0;
      host_head    <= 1'b0;
      host_tail    <= 1'b0;
      host_pending <= 1'b0;
      host_refused <= 1'b0;
      host_ready   <= 1'b0;
    end else begin
      `AUTOMATIC logic [1:0] valid;
      valid = entry_valid;
      if (host_issue) valid[host_head] = 1'b0;
      if (host_take)  valid[host_tail] = 1'b1;
      entry_valid  <= valid;
      host_pending <= valid != '0;
      host_refused <= host_ready && !host_in_library;
      host_ready   <= host_valid && !host_ready && !(host_tail ? entry_valid[1] : entry_valid[0]);
      if (host_issue) host_head <= !host_head;
      if (host_take)  host_tail <= !host_tail;
    end

  // scrubber state
  typedef enum logic [2:0] {
    SCRUB_REQUEST, SCRUB_WAIT, SCRUB_DECIDE, SCRUB_HOLD, SCRUB_WRITTEN
  } scrub_state_e;
  scrub_state_e              scrub_state;
  logic [SRAM_ADDR_BITS-1:0] scrub_address;
  logic [71:0]               scrub_word;
  logic                      scrub_cancel, scrub_move, scrub_needed;

  wire [SRAM_ADDR_BITS-1:0] scrub_next =
    (scrub_address == SCRUB_LAST) ? SCRUB_FIRST : scrub_address + 1'b1;

  // Each queue entry is compared with the scrubber's word every cycle. An entry is
  // issued two cycles after it is loaded at the soonest, and the scrubber waits in
  // its request state for a cycle after it moves on, so the compare is never stale
  // when it counts.
  always_ff @(posedge clock)
    for (int entry = 0; entry < 2; entry++)
      entry_match[entry] <= entry_address[entry] == scrub_address;

  // the decision, from registers and two-way choices made by the grants
  logic stage_promoted, host_promoted, wrote_last;

  wire host_seen_entry = take_host ^ host_head;
  wire host_seen_valid = host_seen_entry ? entry_valid[1] : entry_valid[0];
  wire host_seen_write = host_seen_entry ? entry_write[1] : entry_write[0];
  wire host_writes_now = take_host && head_write;

  // H1 without an address: a library read sits out the two cycles after a library write
  wire held = wrote_last || host_writes_now || take_scrub_write;

  wire capture_seen = capture_take ? capture_offer[1] : capture_offer[0];
  wire lane0_seen   = lane_take[0] ? lane_offer[0][1] : lane_offer[0][0];
  wire lane1_seen   = lane_take[1] ? lane_offer[1][1] : lane_offer[1][0];
  wire lane_seen    = lane0_seen || lane1_seen;
  wire stage_seen   = (stage_take ? stage_offer[1] : stage_offer[0]) && !held;
  wire host_seen    = host_seen_valid && (host_seen_write || !held);
  wire stage_first  = stage_promoted && !stage_take && stage_offer[0] && !held;
  wire host_first   = host_promoted && !take_host && head_valid && (head_write || !held);
  wire bus_seen     = capture_seen || lane_seen || stage_seen || host_seen;

  // The cancel register shows a host write only from the cycle after it is issued,
  // so the write-back sits out the cycle after any host write.
  wire writeback_seen = scrub_state == SCRUB_HOLD && !scrub_cancel && !take_scrub_write
                        && !host_writes_now;
  wire scrub_seen     = scrub_state == SCRUB_REQUEST && !take_scrub_read && !held;

  // issue of the offers granted now
  wire capture_issue     = capture_take && capture_offer[0];
  wire lane0_issue       = lane_take[0] && lane_offer[0][0];
  wire lane1_issue       = lane_take[1] && lane_offer[1][0];
  wire lane_issue        = lane0_issue || lane1_issue;
  wire stage_issue       = stage_take && stage_offer[0];
  wire host_read_issue   = host_issue && !head_write;
  wire host_write_issue  = host_issue && head_write;
  wire scrub_write_issue = take_scrub_write && scrub_state == SCRUB_HOLD && !scrub_cancel;
  wire scrub_read_issue  = take_scrub_read && scrub_state == SCRUB_REQUEST;
  wire any_issue         = capture_issue || lane_issue || stage_issue || host_issue
                           || scrub_write_issue || scrub_read_issue;

  // the lanes alternate: the one not granted last goes first
  logic lane1_preferred;
  wire  lane1_next = lane_take[0] || (!lane_take[1] && lane1_preferred);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      capture_take     <= 1'b0;
      lane_take        <= '0;
      lane1_preferred  <= 1'b0;
      stage_take       <= 1'b0;
      take_host        <= 1'b0;
      take_scrub_write <= 1'b0;
      take_scrub_read  <= 1'b0;
      wrote_last       <= 1'b0;
    end else begin
      capture_take     <= capture_seen && !stage_first && !host_first;
      lane_take[0]     <= lane0_seen && (!lane1_seen || !lane1_next)
                          && !capture_seen && !stage_first && !host_first;
      lane_take[1]     <= lane1_seen && (!lane0_seen || lane1_next)
                          && !capture_seen && !stage_first && !host_first;
      lane1_preferred  <= lane1_next;
      stage_take       <= stage_first || (stage_seen && !host_first && !capture_seen && !lane_seen);
      take_host        <= !stage_first
                          && (host_first || (host_seen && !capture_seen && !lane_seen && !stage_seen));
      take_scrub_write <= writeback_seen && !bus_seen;
      take_scrub_read  <= scrub_seen && !writeback_seen && !bus_seen;
      wrote_last       <= host_write_issue || scrub_write_issue;
    end

  // Issue register. The grants are one-hot, so the words are picked with them and
  // only the valid bit waits for the offers. The register takes no reset, so that a
  // command issued before a reset still reaches the pins whole, and the reset only
  // keeps it from taking a new one. The reset rises on a clock edge, so the grants
  // and offers that it clears are never half seen here.
  always_ff @(posedge clock) begin
    command_valid <= any_issue && !reset;
    command_write <= (capture_issue || host_write_issue || scrub_write_issue) && !reset;
  end

  // Toggles with every host write issued. The control domain holds a write it has
  // handed over until this moves, and reports it dropped if the SRAM reset ends
  // first. No reset, for the same reason as the issue register.
  /* verilator lint_off PROCASSINIT */
  logic writes_issued = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock)
    if (host_write_issue && !reset) writes_issued <= !writes_issued;

  assign host_writes_issued = writes_issued;

  always_ff @(posedge clock) begin
    command_address <= ({SRAM_ADDR_BITS{capture_take}} & capture_address)
                     | ({SRAM_ADDR_BITS{lane_take[0]}} & lane_address[0])
                     | ({SRAM_ADDR_BITS{lane_take[1]}} & lane_address[1])
                     | ({SRAM_ADDR_BITS{stage_take}} & stage_address)
                     | ({SRAM_ADDR_BITS{take_host}} & entry_address[host_head])
                     | ({SRAM_ADDR_BITS{take_scrub_write || take_scrub_read}} & scrub_address);
    command_data    <= ({72{capture_take}} & capture_word)
                     | ({72{take_host}} & entry_word[host_head])
                     | ({72{take_scrub_write}} & scrub_word);
  end

  // P2: commands issued to others while a request is offered
  localparam int PASSED_BITS = $clog2(PROMOTE_AFTER+1);
  logic [PASSED_BITS-1:0] stage_passed, host_passed;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      stage_passed   <= '0;
      host_passed    <= '0;
      stage_promoted <= 1'b0;
      host_promoted  <= 1'b0;
    end else begin
      if (stage_issue || !stage_offer[0]) begin
        stage_passed   <= '0;
        stage_promoted <= 1'b0;
      end else if (any_issue && !stage_promoted) begin
        stage_passed   <= stage_passed + 1'b1;
        stage_promoted <= stage_passed == PASSED_BITS'(PROMOTE_AFTER - 1);
      end
      if (host_issue || !head_valid) begin
        host_passed   <= '0;
        host_promoted <= 1'b0;
      end else if (any_issue && !host_promoted) begin
        host_passed   <= host_passed + 1'b1;
        host_promoted <= host_passed == PASSED_BITS'(PROMOTE_AFTER - 1);
      end
    end

  // sources of the reads in flight, issue register plus pin pipeline
  localparam int FLIGHT = READ_LATENCY + 1;
  logic [4:0] flight [FLIGHT];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      for (int stage = 0; stage < FLIGHT; stage++) flight[stage] <= '0;
    end else begin
      flight[0] <= {host_read_issue, scrub_read_issue, stage_issue, lane1_issue, lane0_issue};
      for (int stage = 1; stage < FLIGHT; stage++) flight[stage] <= flight[stage-1];
    end

  // Check, two stages. The raw word and its syndrome are registered first, then the
  // corrected word and its flags, so neither the decode nor the route to the
  // requesters shares a cycle with the pin retiming. The decode compares the
  // syndrome with every column and looks its flags up in a table of the single
  // error syndromes, with no adder and no OR over the compares.
  logic        checked_valid;
  logic [4:0]  checked_source;
  logic [71:0] checked_word;
  logic [7:0]  syndrome;
  logic        scrub_response;
  logic [7:0]  response_check;
  logic [63:0] flip;
  logic        check_bit_error, repair_corrected, repair_uncorrectable;

  always_comb begin
    for (int column = 0; column < 64; column++)
      flip[column] = syndrome == SECDED_72_64_COLUMN[column*8 +: 8];
    check_bit_error = 1'b0;
    for (int check = 0; check < 8; check++)
      if (syndrome == 8'(1 << check)) check_bit_error = 1'b1;
    repair_corrected     = SECDED_72_64_SINGLE[syndrome];
    repair_uncorrectable = syndrome != '0 && !repair_corrected;
  end

  // A data bit error leaves the check bits right and a check bit error is the
  // syndrome itself, so the scrubber writes back without a second encoder.
  wire [7:0] fixed_check = checked_word[71:64] ^ (check_bit_error ? syndrome : '0);

  // The upset events are taken from the response flags a cycle later, so that the
  // flag decode ends in the response registers alone.
  logic responded;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      checked_valid  <= 1'b0;
      responded      <= 1'b0;
      checked_source <= '0;
      checked_word   <= '0;
      syndrome       <= '0;
      corrected      <= 1'b0;
      uncorrectable  <= 1'b0;
      {host_response, scrub_response, stage_response, lane_response} <= '0;
      response_data      <= '0;
      response_check     <= '0;
      response_double    <= 1'b0;
      response_corrected <= 1'b0;
      response_syndrome  <= '0;
    end else begin
      checked_valid  <= read_valid;
      checked_source <= read_valid ? flight[FLIGHT-1] : 5'b00000;
      checked_word   <= read_data;
      syndrome       <= secded_72_64_syndrome(read_data);
      responded      <= checked_valid;
      corrected      <= responded && response_corrected;
      uncorrectable  <= responded && response_double;
      {host_response, scrub_response, stage_response, lane_response} <= checked_source;
      response_data      <= checked_word[63:0] ^ flip;
      response_check     <= fixed_check;
      response_double    <= repair_uncorrectable;
      response_corrected <= repair_corrected;
      response_syndrome  <= syndrome;
    end

  // Scrubber, whole library in address order. A host write to the word is seen
  // through scrub_cancel a cycle later. The write-back is then dropped from the hold
  // state, never issued. The scrubber moves on in the cycle after its write-back
  // instead of with it, which keeps the grant off its address register.
  always_comb begin
    scrub_move = 1'b0;
    unique case (scrub_state)
      SCRUB_DECIDE:  scrub_move = !scrub_needed || scrub_cancel;
      SCRUB_HOLD:    scrub_move = scrub_cancel;
      SCRUB_WRITTEN: scrub_move = 1'b1;
      default:    ;
    endcase
  end

  wire host_hits_scrub = host_write_issue && scrub_state != SCRUB_REQUEST
                         && (host_head ? entry_match[1] : entry_match[0]);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      scrub_state   <= SCRUB_REQUEST;
      scrub_address <= SCRUB_FIRST;
      scrub_word    <= '0;
      scrub_needed  <= 1'b0;
      scrub_cancel  <= 1'b0;
    end else begin
      if (host_hits_scrub) scrub_cancel <= 1'b1;
      if (scrub_move) begin
        scrub_state   <= SCRUB_REQUEST;
        scrub_address <= scrub_next;
      end

      unique case (scrub_state)
        SCRUB_REQUEST:
          if (scrub_read_issue) begin
            scrub_state  <= SCRUB_WAIT;
            scrub_cancel <= 1'b0;
          end
        SCRUB_WAIT:
          if (scrub_response) begin
            scrub_state  <= SCRUB_DECIDE;
            scrub_word   <= {response_check, response_data};
            scrub_needed <= response_corrected;
          end
        SCRUB_DECIDE:
          if (!scrub_move) scrub_state <= SCRUB_HOLD;
        SCRUB_HOLD:
          if (scrub_write_issue) scrub_state <= SCRUB_WRITTEN;
        SCRUB_WRITTEN: ;
        default: scrub_state <= SCRUB_REQUEST;
      endcase
    end

  // Progress for SCRUB_ADDRESS and SCRUB_PASSES. The next read steps on as each scrub
  // read issues, and a pass counts with the read of its last word, so both change in
  // the same cycle. The count wraps to zero after 2^32 passes.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      scrub_next_read <= SCRUB_FIRST;
      scrub_passes    <= '0;
    end else if (scrub_read_issue) begin
      scrub_next_read <= scrub_next;
      if (scrub_address == SCRUB_LAST) scrub_passes <= scrub_passes + 1'b1;
    end

endmodule
