// SRAM port arbiter, host queue and library scrubber
//
// One command a cycle goes to the first request in the priority list that is not
// held. A library read of a word written in the last two cycles is held, because the
// write data reach the parts two cycles after the address and we do not rely on the
// parts forwarding them. Host reads and writes share one queue, so a host read sees
// every host write that arrived before it. The scrubber owns one library word from
// its read to its write-back, and a host write to that word in between cancels the
// write-back. Every input of the priority list is a register, so the hold and
// promotion flags are worked out a cycle ahead from the requesters' next addresses.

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

  // Read requesters hold request and address in registers that load when idle or
  // granted. Staging also shows the address it would load next on stage_next_address.
  input  logic                       capture_request,
  output logic                       capture_grant,
  input  logic [SRAM_ADDR_BITS-1:0]  capture_address,
  input  logic [71:0]                capture_word,

  input  logic                       lane_request,
  output logic                       lane_grant,
  input  logic [SRAM_ADDR_BITS-1:0]  lane_address,
  output logic                       lane_response,

  input  logic                       stage_request,
  output logic                       stage_grant,
  input  logic [SRAM_ADDR_BITS-1:0]  stage_address,
  input  logic [SRAM_ADDR_BITS-1:0]  stage_next_address,
  output logic                       stage_response,

  input  logic                       host_valid,
  output logic                       host_ready,
  input  logic                       host_write,
  input  logic [SRAM_ADDR_BITS-1:0]  host_address,
  input  logic [SRAM_DATA_BITS-1:0]  host_data,
  output logic                       host_pending,
  output logic                       host_refused,
  output logic                       host_response,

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
  output logic                       uncorrectable
);

  // Host queue, two entries in arrival order, coded on entry. The entries are
  // flip-flops picked by the low pointer bit, which costs fewer logic cells than
  // LUT RAM. The stale entry read while the queue is empty is never used.
  logic [1:0][SRAM_ADDR_BITS+71:0] host_queue;
  logic [3:0]                 host_reads;
  logic [1:0]                 host_head, host_tail, host_count;
  logic [SRAM_ADDR_BITS-1:0]  host_head_address;
  logic [71:0]                host_head_word;
  logic                       host_issue, host_take, host_head_read;

  assign host_ready   = host_count != 2'd2;
  assign host_take    = host_valid && host_ready && host_address >= 20'(SRAM_LIBRARY_BASE);
  assign {host_head_address, host_head_word} = host_queue[host_head[0]];

  always_ff @(posedge clock)
    if (host_take) host_queue[host_tail[0]] <= {host_address, secded_72_64_encode(host_data)};

  // The read bits sit in flip-flops, so that the head's bit is a register ready for
  // the priority list when the head moves.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      host_head      <= '0;
      host_tail      <= '0;
      host_count     <= '0;
      host_pending   <= 1'b0;
      host_refused   <= 1'b0;
      host_reads     <= '0;
      host_head_read <= 1'b0;
    end else begin
      `AUTOMATIC logic [1:0] count;
      `AUTOMATIC logic [1:0] head;
      count = host_count + 2'(host_take) - 2'(host_issue);
      head  = host_head + 2'(host_issue);
      host_refused <= host_valid && host_ready && !host_take;
      if (host_take) begin
        host_tail             <= host_tail + 1'b1;
        host_reads[host_tail] <= !host_write;
      end
      host_head      <= head;
      host_head_read <= (host_take && host_tail == head) ? !host_write : host_reads[head];
      host_count     <= count;
      host_pending   <= count != 2'd0;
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

  // flags for the priority list, each a flip-flop or a mux of two
  logic stage_promoted, host_promoted;
  logic stage_held, scrub_held, scrub_settled, host_held;

  wire stage_free = stage_request && !stage_held;
  wire host_free  = host_pending && !host_held;
  wire scrub_free = scrub_state == SCRUB_REQUEST && scrub_settled && !scrub_held;
  wire scrub_due  = scrub_state == SCRUB_HOLD && !scrub_cancel;

  // Priority list, one grant per source. Each grant depends only on the requests
  // above it, so that the early grants are not held up by an encoded choice.
  wire stage_first = stage_free && stage_promoted;
  wire host_first  = host_free && host_promoted;
  wire bus_wanted  = capture_request || lane_request || stage_free || host_free;

  assign capture_grant = capture_request && !stage_first && !host_first;
  assign lane_grant    = lane_request && !capture_request && !stage_first && !host_first;
  assign stage_grant   = stage_free && (stage_promoted
                                        || (!host_first && !capture_request && !lane_request));
  assign host_issue    = host_free && !stage_first
                         && (host_promoted || (!capture_request && !lane_request && !stage_free));
  wire   host_read     = host_issue && host_head_read;
  wire   host_store    = host_issue && !host_head_read;
  wire   scrub_write   = scrub_due && !bus_wanted;
  wire   scrub_read    = scrub_free && !scrub_due && !bus_wanted;
  wire   write_issue   = capture_grant || host_store || scrub_write;
  wire   any_issue     = bus_wanted || scrub_due || scrub_free;

  // a host write to the scrubber's word, from its read to its write-back
  wire host_hits_scrub = host_store && scrub_state != SCRUB_REQUEST
                         && host_head_address == scrub_address;

  // issue register, which is also the newer entry of the pending write table
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      command_valid   <= 1'b0;
      command_write   <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
    end else begin
      command_valid <= any_issue;
      command_write <= write_issue;
      if (capture_grant)              command_address <= capture_address;
      if (lane_grant)                 command_address <= lane_address;
      if (stage_grant)                command_address <= stage_address;
      if (host_issue)                 command_address <= host_head_address;
      if (scrub_write || scrub_read)  command_address <= scrub_address;
      if (capture_grant)              command_data <= capture_word;
      if (host_issue)                 command_data <= host_head_word;
      if (scrub_write)                command_data <= scrub_word;
    end

  // Read holds for the next cycle. The pending write table then holds the write
  // issued now and the one in the issue register, so the older entry needs no
  // register of its own. We compare every address that a read register can hold
  // in the next cycle and pick the flag once it is known which one it holds.
  // Only library reads are compared, and only with host and scrub writes. Capture
  // writes and lane reads stay below the library, and the lanes read the half that
  // capture does not write (O1, O2), so a lane read never matches a pending write.
  // A staging read outside the library comes only from a bad index entry, and H1 is
  // not kept for it.
  // Both host entries are compared and the head's result is picked, so the address
  // compare does not wait for the entry multiplexer.
  function automatic logic hits(input logic [SRAM_ADDR_BITS-1:0] address);
    return (host_store && (host_head[0] ? host_queue[1][SRAM_ADDR_BITS+71:72] == address
                                        : host_queue[0][SRAM_ADDR_BITS+71:72] == address))
        || (scrub_write && scrub_address == address)
        || (command_write && command_address == address);
  endfunction

  logic stage_hit, stage_next_hit, stage_loads, host_hit, host_settled;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      stage_hit      <= 1'b0;
      stage_next_hit <= 1'b0;
      stage_loads    <= 1'b0;
      scrub_held     <= 1'b0;
      scrub_settled  <= 1'b0;
      host_hit       <= 1'b0;
      host_settled   <= 1'b0;
    end else begin
      stage_hit      <= hits(stage_address);
      stage_next_hit <= hits(stage_next_address);
      stage_loads    <= !stage_request || stage_grant;
      // the scrubber sits out the cycle after it moves on, so its flag is always settled
      scrub_held     <= hits(scrub_address);
      scrub_settled  <= !scrub_move;
      // The queue has no register of its next head address, so a host read sits
      // out the cycle after it reaches the head, and its flag is settled after that.
      host_hit       <= hits(host_head_address);
      host_settled   <= host_pending && !host_issue;
    end

  assign stage_held = stage_loads ? stage_next_hit : stage_hit;
  assign host_held  = host_head_read && (host_hit || !host_settled);

  // promotion: grants to others while waiting
  logic [$clog2(PROMOTE_AFTER+1)-1:0] stage_passed, host_passed;
  localparam int PASSED_BITS = $clog2(PROMOTE_AFTER+1);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      stage_passed   <= '0;
      host_passed    <= '0;
      stage_promoted <= 1'b0;
      host_promoted  <= 1'b0;
    end else begin
      if (stage_grant || !stage_request) begin
        stage_passed   <= '0;
        stage_promoted <= 1'b0;
      end else if (any_issue && !stage_promoted) begin
        stage_passed   <= stage_passed + 1'b1;
        stage_promoted <= stage_passed == PASSED_BITS'(PROMOTE_AFTER - 1);
      end
      if (host_issue || !host_pending) begin
        host_passed   <= '0;
        host_promoted <= 1'b0;
      end else if (any_issue && !host_promoted) begin
        host_passed   <= host_passed + 1'b1;
        host_promoted <= host_passed == PASSED_BITS'(PROMOTE_AFTER - 1);
      end
    end

  // sources of the reads in flight, issue register plus pin pipeline
  localparam int FLIGHT = READ_LATENCY + 1;
  logic [3:0] flight [FLIGHT];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      for (int stage = 0; stage < FLIGHT; stage++) flight[stage] <= '0;
    end else begin
      flight[0] <= {host_read, scrub_read, stage_grant, lane_grant};
      for (int stage = 1; stage < FLIGHT; stage++) flight[stage] <= flight[stage-1];
    end

  // Check stage. The raw word and its syndrome are registered and the correction is
  // applied on the way out, so the decode does not follow the pin retiming in one
  // cycle. The syndrome alone, as a word with zero data, gives the bits to flip.
  /* verilator lint_off UNUSEDSIGNAL */
  secded_72_64_result_t repair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        checked_valid, lane_checked, stage_checked, scrub_checked, host_checked;
  logic [71:0] checked_word;
  logic [7:0]  syndrome;
  assign repair = secded_72_64_correct({syndrome, 64'd0});

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      checked_valid <= 1'b0;
      lane_checked  <= 1'b0;
      stage_checked <= 1'b0;
      scrub_checked <= 1'b0;
      host_checked  <= 1'b0;
      checked_word  <= '0;
      syndrome      <= '0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      checked_valid <= read_valid;
      {host_checked, scrub_checked, stage_checked, lane_checked} <= read_valid ? flight[FLIGHT-1] : 4'b0000;
      checked_word  <= read_data;
      syndrome      <= secded_72_64_syndrome(read_data);
      corrected     <= checked_valid && repair.corrected;
      uncorrectable <= checked_valid && repair.uncorrectable;
    end

  assign response_data      = checked_word[63:0] ^ repair.data;
  assign response_double    = repair.uncorrectable;
  assign response_corrected = repair.corrected;
  assign response_syndrome  = syndrome;
  assign lane_response      = lane_checked;
  assign stage_response     = stage_checked;
  assign host_response      = host_checked;

  // A data bit error leaves the check bits right and a check bit error is the
  // syndrome itself, so the scrubber writes back without a second encoder.
  wire [7:0] fixed_check = checked_word[71:64]
                           ^ (((syndrome & (syndrome - 1'b1)) == '0) ? syndrome : '0);

  // Scrubber, whole library in address order. A host write to the word is seen
  // through scrub_cancel a cycle later, so the address compare stays off the move.
  // The write-back is then dropped from the hold state, never issued. The scrubber
  // moves on in the cycle after its write-back instead of with it, which keeps the
  // grant off its address register and only lengthens its ownership of the word.
  always_comb begin
    scrub_move = 1'b0;
    unique case (scrub_state)
      SCRUB_DECIDE:  scrub_move = !scrub_needed || scrub_cancel;
      SCRUB_HOLD:    scrub_move = scrub_cancel;
      SCRUB_WRITTEN: scrub_move = 1'b1;
      default:    ;
    endcase
  end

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
          if (scrub_read) begin
            scrub_state  <= SCRUB_WAIT;
            scrub_cancel <= 1'b0;
          end
        // the check result is registered before the decision, to keep the decode
        // off the scrubber's state and address
        SCRUB_WAIT:
          if (scrub_checked) begin
            scrub_state  <= SCRUB_DECIDE;
            scrub_word   <= {fixed_check, response_data};
            scrub_needed <= repair.corrected;
          end
        SCRUB_DECIDE:
          if (!scrub_move) scrub_state <= SCRUB_HOLD;
        SCRUB_HOLD:
          if (scrub_write) scrub_state <= SCRUB_WRITTEN;
        SCRUB_WRITTEN: ;
        default: scrub_state <= SCRUB_REQUEST;
      endcase
    end

endmodule
