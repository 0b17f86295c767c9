// SRAM arbiter directed tests, one per protocol counterexample in tests/cases/sram
`timescale 1ns/1ps
module tb_sram_arbiter;
  import dbf_pkg::*;
  import secded_pkg::*;

  localparam logic [19:0] A = 20'h10400;
  localparam logic [19:0] B = 20'h10401;
  localparam logic [63:0] D0 = 64'h0D0D_0000_1111_2222, D1 = 64'hD1D1_3333_4444_5555;
  localparam logic [63:0] E0 = 64'hE0E0_6666_7777_8888, E1 = 64'hE1E1_9999_AAAA_BBBB;

  logic clock = 0, reset = 1;
  always #3.333 clock = !clock;

  logic host_valid = 0, host_write = 1;
  logic host_ready, host_pending, host_refused, host_response, host_writes_issued;
  logic [19:0] host_address = '0;
  logic [63:0] host_data = '0;

  // requesters as in the RTL: two offers each, loaded from what the requester wants
  logic capture_request = 0, lane_want = 0, stage_want = 0;
  logic [19:0] capture_want_address = '0, lane_want_address = '0, stage_next_address = '0;
  logic [71:0] capture_want_word = '0;
  logic [1:0]  capture_offer, stage_offer;
  logic [1:0]  lane_offer [2];
  logic [19:0] capture_address, stage_address;
  logic [19:0] lane_address [2];
  logic [71:0] capture_word;
  logic        capture_take, stage_take;
  logic [1:0]  lane_take;
  logic        capture_load, lane_load, stage_load;

  offer_stage #(.WIDTH(92)) capture_offers (
    .clock, .reset, .clear(1'b0), .want(capture_request),
    .want_data({capture_want_address, capture_want_word}), .load(capture_load),
    .offer(capture_offer), .offer_data({capture_address, capture_word}), .take(capture_take));
  offer_stage #(.WIDTH(20)) lane_offers (
    .clock, .reset, .clear(1'b0), .want(lane_want), .want_data(lane_want_address),
    .load(lane_load), .offer(lane_offer[0]), .offer_data(lane_address[0]), .take(lane_take[0]));

  // lane 1 stays idle
  assign lane_offer[1]   = '0;
  assign lane_address[1] = '0;
  offer_stage #(.WIDTH(20)) stage_offers (
    .clock, .reset, .clear(1'b0), .want(stage_want), .want_data(stage_next_address),
    .load(stage_load), .offer(stage_offer), .offer_data(stage_address), .take(stage_take));
  logic [1:0] lane_response;
  logic stage_response, response_double, response_corrected, corrected, uncorrectable;
  logic [63:0] response_data;
  logic [7:0] response_syndrome;
  logic command_valid, command_write, read_valid;
  logic [19:0] command_address;
  logic [71:0] command_data, read_data;
  logic [19:0] sram_address;
  logic sram_chip_enable_n, sram_write_enable_n, sram_advance_load_n, sram_dq_enable;
  logic [71:0] sram_dq_out, sram_dq_in, model_dq_out;
  logic model_dq_drive;
  logic [19:0] scrub_next_read;
  logic [31:0] scrub_passes;

  // The scrubber takes the first cycle after a reset, before any offer can be seen,
  // so its walk starts one word below A and it then waits at A.
  localparam logic [19:0] SCRUB_START = A - 1'b1;
  localparam logic [19:0] SCRUB_END = 20'h10403;
  sram_arbiter #(.SCRUB_FIRST(SCRUB_START), .SCRUB_LAST(SCRUB_END)) dut (.*);

  sram_phy phy (
    .clock, .reset,
    .command_valid, .command_write, .command_address, .command_data,
    .read_valid, .read_data,
    .sram_address, .sram_chip_enable_n, .sram_write_enable_n, .sram_advance_load_n,
    .sram_dq_out, .sram_dq_tristate (), .sram_dq_enable, .sram_dq_in);

  zbt_sram sram (
    .clock, .address(sram_address), .chip_enable_n(sram_chip_enable_n),
    .write_enable_n(sram_write_enable_n), .advance_load_n(sram_advance_load_n),
    .dq_in(sram_dq_out), .dq_out(model_dq_out), .dq_drive(model_dq_drive));

  `include "part_response.svh"

  // Host requests as the crossing delivers them: each is held until the arbiter's
  // ready register takes it.
  typedef struct {
    logic        write;
    logic [19:0] address;
    logic [63:0] data;
  } host_request_t;
  host_request_t host_requests [$];

  function automatic void host_show();
    host_valid = host_requests.size() != 0;
    if (host_valid) begin
      host_write   = host_requests[0].write;
      host_address = host_requests[0].address;
      host_data    = host_requests[0].data;
    end
  endfunction

  function automatic void host_push(input logic write, input logic [19:0] address,
                                    input logic [63:0] data);
    host_requests.push_back('{write, address, data});
    host_show();
  endfunction

  always @(posedge clock) begin
    if (host_valid && host_ready) begin
      #0.5;
      void'(host_requests.pop_front());
      host_show();
    end
  end

  // bus log: source and address of the command chosen in each cycle
  typedef struct {
    int          cycle;
    int          source;
    logic [19:0] address;
  } issue_t;
  issue_t issues [$];
  int cycle = 0;
  int singles = 0, doubles = 0, stage_reads = 0, host_reads = 0;
  logic [63:0] stage_word, host_word;
  logic        stage_flag, host_corrected, host_double;
  logic [7:0]  host_syndrome;

  always @(posedge clock) cycle <= cycle + 1;

  int source;
  int grants_without_offer = 0;
  int scrub_reads = 0;
  logic [19:0] expected_next_read;
  logic [31:0] expected_passes;
  int refusals = 0;
  // cycles in which a requester was granted, for the offer_shift case
  int scrub_grants [$];

  always @(negedge clock) begin
    #1;
    // source codes: 1 capture, 2 lane, 3 stage, 4 host write, 5 scrub write, 6 scrub
    // read, and 7 for a host read
    source = dut.capture_issue ? 1 : dut.lane_issue ? 2 : dut.stage_issue ? 3
           : dut.host_write_issue ? 4 : dut.scrub_write_issue ? 5 : dut.scrub_read_issue ? 6
           : dut.host_read_issue ? 7 : 0;
    if (int'(dut.capture_take) + int'(dut.lane_take[0]) + int'(dut.lane_take[1]) + int'(dut.stage_take)
        + int'(dut.take_host) + int'(dut.take_scrub_write) + int'(dut.take_scrub_read) > 1) begin
      $display("ERROR %0t: two grants in one cycle", $time);
      errors++;
    end
    // G1: a grant always finds the offer it was decided for
    if ((dut.capture_take && !capture_offer[0]) || (dut.lane_take[0] && !lane_offer[0][0])
        || (dut.lane_take[1] && !lane_offer[1][0])
        || (dut.stage_take && !stage_offer[0]) || (dut.take_host && !dut.head_valid)
        || (dut.take_scrub_write && !dut.scrub_write_issue)
        || (dut.take_scrub_read && !dut.scrub_read_issue)) begin
      $display("ERROR %0t: grant without an offer", $time);
      grants_without_offer++;
      errors++;
    end
    if (dut.take_scrub_write || dut.take_scrub_read) scrub_grants.push_back(cycle);
    if (host_refused) refusals++;
    if (host_ready && (dut.host_tail ? dut.entry_valid[1] : dut.entry_valid[0])) fail("host ready while full");
    if (source != 0) begin
      automatic logic [19:0] address;
      case (source)
        1:       address = capture_address;
        2:       address = lane_address[0];
        3:       address = stage_address;
        4, 7:    address = dut.entry_address[dut.host_head];
        default: address = dut.scrub_address;
      endcase
      issues.push_back('{cycle, source, address});
    end
    // the progress outputs against the scrub reads on the bus
    if (reset) begin
      expected_next_read = SCRUB_START;
      expected_passes    = 0;
    end else begin
      if (scrub_next_read !== expected_next_read || scrub_passes !== expected_passes)
        fail($sformatf("scrub progress: next read %h after %0d passes, expected %h after %0d",
                       scrub_next_read, scrub_passes, expected_next_read, expected_passes));
      if (source == 6) begin
        expected_passes    += 32'(dut.scrub_address == SCRUB_END);
        expected_next_read  = dut.scrub_address == SCRUB_END ? SCRUB_START : dut.scrub_address + 1'b1;
        scrub_reads++;
      end
    end
    if (corrected) singles++;
    if (uncorrectable) doubles++;
    if (stage_response) begin
      stage_reads++;
      stage_word = response_data;
      stage_flag = response_double;
    end
    if (host_response) begin
      host_reads++;
      host_word      = response_data;
      host_corrected = response_corrected;
      host_double    = response_double;
      host_syndrome  = response_syndrome;
    end
  end

  function automatic string source_name(input int source);
    case (source)
      1: return "capture";
      2: return "lane";
      3: return "stage";
      4: return "host";
      5: return "scrub write";
      6: return "scrub read";
      7: return "host read";
      default: return "none";
    endcase
  endfunction

  // first cycle at or after from with this source and address, or -1
  function automatic int find(input int from, input int source, input logic [19:0] address);
    foreach (issues[index])
      if (issues[index].cycle >= from && issues[index].source == source
          && issues[index].address == address)
        return issues[index].cycle;
    return -1;
  endfunction

  task automatic show(input int from, input int to);
    foreach (issues[index])
      if (issues[index].cycle >= from && issues[index].cycle <= to)
        $display("  c+%0d %s %h", issues[index].cycle - from, source_name(issues[index].source),
                 issues[index].address);
  endtask

  // all inputs change between edges
  task automatic step();
    @(negedge clock);
  endtask

  task automatic restart(input logic [63:0] a_word, input logic [71:0] a_flip);
    step();
    reset = 1;
    capture_request = 0; lane_want = 0; stage_want = 0;
    host_requests.delete();
    host_show();
    sram.poke(A, secded_72_64_encode(a_word) ^ a_flip);
    sram.poke(B, secded_72_64_encode(E0));
    sram.poke(SCRUB_START, secded_72_64_encode('0));
    repeat (3) step();
    // Lanes keep the bus so that the scrubber waits at A. Their first offer is seen
    // a cycle after it loads, so capture offers two words to cover those cycles.
    reset = 0;
    lane_want = 1;
    lane_want_address = 20'h08000;
    capture_request = 1; capture_want_address = 20'h00000; capture_want_word = secded_72_64_encode('0);
    repeat (2) step();
    capture_request = 0;
    repeat (4) step();
    issues.delete();
    scrub_grants.delete();
    singles = 0;
    doubles = 0;
    stage_reads = 0;
    host_reads = 0;
  endtask

  // The scrubber reads A in the first cycle that the lanes leave free. Their last two
  // offers are still issued after they stop wanting the bus. We return in the cycle
  // that decides the scrub read, so that a host request entered now is seen from the
  // cycle of the read, and c is the cycle of the read.
  task automatic free_bus_for_scrub(output int c);
    lane_want = 0;
    forever begin
      #1;
      if (dut.scrub_seen && !dut.writeback_seen && !dut.bus_seen) break;
      step();
    end
    c = cycle + 1;
  endtask

  int c, when, last, scrub_delay;

  // one host read entered now, with the check of its response after 40 cycles
  task automatic host_read_check(input string name, input logic [19:0] address, input logic [63:0] data,
                                 input logic [71:0] stored);
    logic [7:0] syndrome;
    logic       single, double;
    syndrome = secded_72_64_syndrome(stored);
    double   = syndrome != 0 && !secded_72_64_correct(stored).corrected;
    single   = syndrome != 0 && !double;
    host_push(1'b0, address, '0);
    repeat (41) step();
    if (host_reads != 1) fail($sformatf("%s: %0d host read responses", name, host_reads));
    if (!double && host_word !== data) fail($sformatf("%s: host read returned %h", name, host_word));
    if (host_corrected !== single || host_double !== double || host_syndrome !== syndrome)
      fail($sformatf("%s: corrected %b double %b syndrome %h, expected %b %b %h", name, host_corrected,
                     host_double, host_syndrome, single, double, syndrome));
    if (sram.peek(address) !== stored) fail($sformatf("%s: the read rewrote the word", name));
    $display("%s: %h, corrected %b, uncorrectable %b, syndrome %h", name, host_word, host_corrected,
             host_double, host_syndrome);
  endtask

  // one staging read, loaded into the offers at the next edge
  task automatic stage_read(input logic [19:0] address);
    stage_want = 1;
    stage_next_address = address;
    step();
    stage_want = 0;
    #1;
    while (!(stage_take && stage_offer[0])) begin
      step();
      #1;
    end
    step();
  endtask

  initial begin
    // read_hold: host write A at c, staging read of A requested from c+1
    for (int variant = 0; variant < 2; variant++) begin
      restart(D0, '0);
      // the host write waits behind the lanes and takes the first free cycle
      host_push(1'b1, A, D1);
      lane_want = 0;
      step();
      // taken at the end of this cycle, seen in the next and issued after it
      c = cycle + 2;
      step();
      if (variant == 1) sram.flip(A, 72'h1 << 9);
      stage_read(A);
      repeat (30) step();
      when = find(c, 4, A);
      if (when != c) fail($sformatf("read_hold: host write of A at c+%0d", when - c));
      when = find(c, 3, A);
      if (when != c + 3) fail($sformatf("read_hold: staging read of A at c+%0d, expected c+3", when - c));
      when = find(c, 6, A);
      if (when >= 0 && when < c + 3) fail("read_hold: scrub read of A inside the hold");
      if (find(c, 5, A) >= 0) fail("read_hold: scrub write-back of a clean word");
      if (stage_word !== D1 || stage_flag) fail($sformatf("read_hold: staging got %h", stage_word));
      if (sram.peek(A) !== secded_72_64_encode(D1)) fail("read_hold: A does not hold D1");
      $display("read_hold variant %0d: host c+0, staging read c+%0d", variant, find(c, 3, A) - c);
      show(c, c + 8);
    end

    // scrub_cancel_in_flight: host write A at c+k during the scrub read of A, up to
    // the cycle in which the check result reaches the scrubber
    restart(D0, 72'h1 << 30);
    lane_want = 0;
    last = cycle;
    free_bus_for_scrub(c);
    scrub_delay = c - last;
    for (int k = 1; k <= 10; k++) begin
      restart(D0, 72'h1 << 30);
      // the scrub read follows the lanes' stop by the same delay every time, and a
      // request pushed in cycle c+k-3 is issued in c+k
      lane_want = 0;
      c = cycle + scrub_delay;
      while (cycle < c + k - 3) step();
      host_push(1'b1, A, D1);
      host_push(1'b1, B, E1);
      repeat (40) step();
      if (find(c, 6, A) != c) fail($sformatf("in_flight k=%0d: scrub read of A at c+%0d", k, find(c, 6, A) - c));
      if (find(c, 4, A) != c + k) fail($sformatf("in_flight k=%0d: host write A at c+%0d", k, find(c, 4, A) - c));
      if (find(c, 4, B) != c + k + 2) fail($sformatf("in_flight k=%0d: host write B at c+%0d", k, find(c, 4, B) - c));
      if (find(c, 5, A) >= 0) fail($sformatf("in_flight k=%0d: scrub write-back of A issued", k));
      if (find(c, 6, B) < 0) fail($sformatf("in_flight k=%0d: scrubber did not move on to B", k));
      if (sram.peek(A) !== secded_72_64_encode(D1)) fail($sformatf("in_flight k=%0d: A lost D1", k));
      if (sram.peek(B) !== secded_72_64_encode(E1)) fail($sformatf("in_flight k=%0d: B lost E1", k));
      if (singles != 1 || doubles != 0) fail($sformatf("in_flight k=%0d: counts %0d %0d", k, singles, doubles));
      $display("scrub_cancel_in_flight k=%0d: scrub read of B at c+%0d", k, find(c, 6, B) - c);
      if (k == 1) show(c, c + 8);
    end

    // scrub_cancel_held_writeback: capture holds the bus while the write-back waits
    restart(D0, 72'h1 << 44);
    free_bus_for_scrub(c);
    repeat (2) step();
    capture_request = 1; capture_want_address = 20'h00010; capture_want_word = secded_72_64_encode(64'h5);
    repeat (3) step();
    host_push(1'b1, A, D1);
    while (cycle < c + 30) step();
    capture_request = 0;
    repeat (40) step();
    when = find(c, 4, A);
    if (when != c + 23) fail($sformatf("held_writeback: host write of A at c+%0d, expected c+23", when - c));
    if (find(c, 5, A) >= 0) fail("held_writeback: scrub write-back of A issued");
    if (sram.peek(A) !== secded_72_64_encode(D1)) fail("held_writeback: A does not hold D1");
    if (singles != 1 || doubles != 0) fail($sformatf("held_writeback: counts %0d %0d", singles, doubles));
    stage_reads = 0;
    stage_read(A);
    repeat (12) step();
    if (stage_reads != 1) fail("held_writeback: no staging read returned");
    if (stage_word !== D1 || stage_flag) fail($sformatf("held_writeback: staging got %h", stage_word));
    $display("scrub_cancel_held_writeback: host write of A at c+%0d", when - c);

    // a clean single error is written back, a double is only reported
    restart(D0, 72'h1 << 3);
    sram.flip(B, (72'h1 << 1) | (72'h1 << 50));
    free_bus_for_scrub(c);
    repeat (40) step();
    if (find(c, 5, A) < 0 || sram.peek(A) !== secded_72_64_encode(D0)) fail("scrub: A not written back");
    if (find(c, 5, B) >= 0) fail("scrub: double error written back");
    if (singles < 1 || doubles < 1) fail($sformatf("scrub: counts %0d %0d", singles, doubles));

    // a host write below the library is refused
    step();
    last = refusals;
    host_push(1'b1, 20'h0FFFF, '1);
    repeat (5) step();
    if (refusals != last + 1) fail("host write below the library not refused");
    if (find(c, 4, 20'h0FFFF) >= 0) fail("refused host write issued");

    // host_read_hold and hold_two_cycles: a host read right behind a host write is
    // held as a staging read would be, whatever its word
    for (int variant = 0; variant < 2; variant++) begin
      automatic logic [19:0] read_address = variant == 0 ? A : B;
      restart(D0, '0);
      host_push(1'b1, A, D1);
      host_push(1'b0, read_address, '0);
      lane_want = 0;
      repeat (30) step();
      when = find(0, 4, A);
      last = find(0, 7, read_address);
      if (when < 0 || last != when + 3)
        fail($sformatf("host read after write, variant %0d: write at %0d, read at %0d", variant, when, last));
      if (host_reads != 1 || host_word !== (variant == 0 ? D1 : E0) || host_corrected || host_double)
        fail($sformatf("host read after write, variant %0d: %0d responses, last %h", variant, host_reads,
                       host_word));
      $display("host read after write, variant %0d: write c+0, read c+%0d", variant, last - when);
      show(when, when + 6);
    end

    // Reads of a clean word and of a single and a double error. The lanes keep the
    // bus, so every read waits for its promotion and the scrubber never runs.
    restart(D0, '0);
    host_read_check("host read", B, E0, secded_72_64_encode(E0));
    if (find(0, 7, B) < 0) fail("host read: no read of B issued");
    restart(D0, '0);
    sram.flip(B, 72'h1 << 21);
    host_read_check("host read single", B, E0, secded_72_64_encode(E0) ^ (72'h1 << 21));
    if (singles != 1 || doubles != 0) fail($sformatf("host read single: counts %0d %0d", singles, doubles));
    restart(D0, '0);
    sram.flip(B, 72'h1 << 68);
    host_read_check("host read check bit", B, E0, secded_72_64_encode(E0) ^ (72'h1 << 68));
    restart(D0, '0);
    sram.flip(B, (72'h1 << 1) | (72'h1 << 50));
    host_read_check("host read double", B, E0, secded_72_64_encode(E0) ^ ((72'h1 << 1) | (72'h1 << 50)));
    if (singles != 0 || doubles != 1) fail($sformatf("host read double: counts %0d %0d", singles, doubles));
    if (find(0, 5, B) >= 0) fail("host read: scrub write-back of B");

    // a host read is not a write, so it leaves the scrubber's write-back alone (S3)
    restart(D0, 72'h1 << 30);
    free_bus_for_scrub(c);
    host_push(1'b0, A, '0);
    repeat (40) step();
    if (find(c, 6, A) != c || find(c, 7, A) < 0)
      fail($sformatf("host read in flight: scrub read at c+%0d, host read at c+%0d", find(c, 6, A) - c,
                     find(c, 7, A) - c));
    if (find(c, 5, A) < 0 || sram.peek(A) !== secded_72_64_encode(D0))
      fail("host read in flight: scrub write-back of A cancelled");
    if (host_reads != 1 || host_word !== D0) fail($sformatf("host read in flight: got %h", host_word));
    $display("host read in flight: scrub read c+0, host read c+%0d, write-back c+%0d", find(c, 7, A) - c,
             find(c, 5, A) - c);

    // A full queue is not ready, so a third request waits in the crossing (checked
    // every cycle above). Reads and writes leave it in arrival order.
    restart(D0, '0);
    host_push(1'b0, A, '0);
    host_push(1'b1, A, D1);
    host_push(1'b0, B, '0);
    repeat (100) step();
    when = find(0, 7, A);
    last = find(0, 4, A);
    if (when < 0 || last <= when) fail($sformatf("host queue order: read at %0d, write at %0d", when, last));
    if (host_reads != 2 || host_word !== E0) fail($sformatf("host queue order: %0d reads, last %h", host_reads, host_word));
    if (find(0, 7, B) <= last) fail("host queue order: the third request overtook the second");

    // a host read below the library is refused like a write
    step();
    last = refusals;
    host_push(1'b0, 20'h0FFFF, '0);
    repeat (10) step();
    if (refusals != last + 1) fail("host read below the library not refused");
    if (find(0, 7, 20'h0FFFF) >= 0 || host_reads != 2) fail("refused host read issued");

    // hold_two_cycles: a staging read of the other word waits out the host write too
    restart(D0, '0);
    host_push(1'b1, A, D1);
    lane_want = 0;
    // loaded as the write issues, so that it is not granted ahead of it
    repeat (3) step();
    stage_want = 1; stage_next_address = B;
    step();
    stage_want = 0;
    repeat (30) step();
    when = find(0, 4, A);
    last = find(0, 3, B);
    if (when < 0 || last != when + 3)
      fail($sformatf("hold_two_cycles: host write of A at %0d, staging read of B at %0d", when, last));
    if (stage_word !== E0 || stage_flag) fail($sformatf("hold_two_cycles: staging got %h", stage_word));
    $display("hold_two_cycles: host write of A c+0, staging read of B c+%0d", last - when);

    // offer_shift: one lane read, then a second once the first has left, then two
    // staging reads loaded back to back. Each is issued two cycles after it loads,
    // and the grant never finds an empty offer (checked every cycle above).
    restart(D0, '0);
    lane_want = 0;
    repeat (20) step();
    issues.delete();
    lane_want = 1; lane_want_address = 20'h08010;
    c = cycle;
    step();
    lane_want = 0;
    #1;
    while (!(lane_take[0] && lane_offer[0][0])) begin
      step();
      #1;
    end
    lane_want = 1; lane_want_address = 20'h08011;
    step();
    lane_want = 0;
    stage_want = 1; stage_next_address = B;
    step();
    stage_next_address = A;
    step();
    stage_want = 0;
    repeat (12) step();
    when = find(c, 2, 20'h08010);
    last = find(c, 2, 20'h08011);
    if (when != c + 2 || last != when + 2)
      fail($sformatf("offer_shift: lane reads at c+%0d and c+%0d, expected c+2 and c+4", when - c, last - c));
    when = find(c, 3, B);
    last = find(c, 3, A);
    if (when < 0 || last != when + 1)
      fail($sformatf("offer_shift: staging reads at c+%0d and c+%0d, not back to back", when - c, last - c));
    $display("offer_shift: lane reads c+%0d and c+%0d, staging reads c+%0d and c+%0d",
             find(c, 2, 20'h08010) - c, find(c, 2, 20'h08011) - c, when - c, last - c);
    show(c, c + 10);

    // writeback_after_host: a host write issued in the first cycle that the
    // write-back could have had keeps the scrubber off the next cycle
    for (int variant = 0; variant < 2; variant++) begin
      automatic logic [19:0] target = variant == 0 ? A : B;
      automatic int h;
      restart(D0, 72'h1 << 17);
      free_bus_for_scrub(c);
      // pushed as the check result arrives, so seen as the scrubber reaches its hold state
      while (!dut.scrub_response) begin
        step();
        #1;
      end
      host_push(1'b1, target, variant == 0 ? D1 : E1);
      repeat (30) step();
      h = find(c, 4, target);
      if (h < 0) fail($sformatf("writeback_after_host %0d: no host write", variant));
      foreach (scrub_grants[index])
        if (scrub_grants[index] == h + 1)
          fail($sformatf("writeback_after_host %0d: scrubber granted the cycle after the host write", variant));
      if (variant == 0) begin
        if (find(c, 5, A) >= 0) fail("writeback_after_host 0: write-back of A issued");
        if (sram.peek(A) !== secded_72_64_encode(D1)) fail("writeback_after_host 0: A does not hold D1");
      end else begin
        if (find(c, 5, A) != h + 2)
          fail($sformatf("writeback_after_host 1: write-back of A at h+%0d, expected h+2", find(c, 5, A) - h));
        if (sram.peek(A) !== secded_72_64_encode(D0)) fail("writeback_after_host 1: A not corrected");
        if (sram.peek(B) !== secded_72_64_encode(E1)) fail("writeback_after_host 1: B does not hold E1");
      end
      $display("writeback_after_host %0d: scrub read c+0, host write c+%0d, write-back of A c+%0d", variant,
               h - c, find(c, 5, A) - c);
    end

    // scrub_progress: with the bus free the scrubber walks its range several times,
    // and the outputs follow every read (checked every cycle above)
    restart(D0, '0);
    lane_want = 0;
    last = scrub_reads;
    c = cycle;
    while (scrub_passes < 3 && scrub_reads < last + 100) step();
    when = cycle;
    repeat (5) step();
    if (scrub_passes < 3) fail($sformatf("scrub_progress: %0d passes after %0d reads", scrub_passes,
                                         scrub_reads - last));
    $display("scrub_progress: %0d passes in %0d reads and %0d cycles, next read %h", scrub_passes,
             scrub_reads - last, when - c, scrub_next_read);

    if (grants_without_offer != 0) fail($sformatf("%0d grants without an offer", grants_without_offer));
    if (errors == 0) $display("PASS tb_sram_arbiter");
    else             $display("FAIL tb_sram_arbiter: %0d errors", errors);
    $finish;
  end

endmodule
