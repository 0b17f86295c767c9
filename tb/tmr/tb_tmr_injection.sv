// Single-upset injection into the triplicated control, golden and upset units side by side
`timescale 1ns / 1ps

module tb_tmr_injection;
  import dbf_pkg::*;
  import control_pkg::*;

  // clocks
  logic control_clock = 0, processing_clock = 0, sram_clock = 0;
  logic capture_clock [2];

  initial capture_clock[0] = 0;
  initial capture_clock[1] = 0;

  always #9.091 control_clock = !control_clock;
  always #5.0   processing_clock = !processing_clock;
  always #3.333 sram_clock = !sram_clock;
  always #4.167 capture_clock[0] = !capture_clock[0];
  always #4.171 capture_clock[1] = !capture_clock[1];

  // shared stimulus
  logic                   control_reset = 1, processing_reset = 1;
  logic                   sram_reset_start = 1, sram_reset_lost = 0;
  wire                    sram_reset = sram_reset_start || sram_reset_lost;
  logic                   spi_sck = 0, spi_cs_n = 1, spi_mosi = 0;
  logic                   host_ready = 1, host_response_valid = 0, host_response_double = 0;
  logic                   host_response_corrected = 0;
  logic [63:0]            host_response_data = '0;
  logic [7:0]             host_response_syndrome = '0;
  logic                   interval_ready = 1;
  logic [1:0]             sram_events = '0;
  logic                   host_writes_issued = 0;
  logic [1:0]             processing_events = '0;
  logic [1:0]             activity_toggle;
  header_t [7:0]          header;
  logic [7:0]             header_valid, header_crc_ok, soh_toggle, trained;
  logic [1:0]             capture_reset;

  // every output of one unit, compared between the two
  typedef struct packed {
    logic                  spi_miso;
    logic [1:0]            side_lost;
    logic [1:0]            side_reset_request;
    logic                  soft_reset;
    logic                  interval_valid;
    interval_t             interval;
    logic                  host_valid;
    logic                  host_write;
    logic [19:0]           host_address;
    logic [63:0]           host_data;
    logic                  host_response_ready;
    logic [STAMP_BITS-1:0] timebase;
    logic                  pass_start;
    logic [1:0]            pass_index;
    interval_t             pass_interval;
    logic                  depart;
    interval_t             depart_interval;
  } outputs_t;

  outputs_t golden_out, upset_out;
  logic [2:0] golden_copy_reset, upset_copy_reset;

  // one reset synchronizer per copy, as in clock_reset
  for (genvar copy = 0; copy < 3; copy++) begin : golden_resets
    reset_sync sync (.clk(control_clock), .reset_in(control_reset), .reset(golden_copy_reset[copy]), .down());
  end

  for (genvar copy = 0; copy < 3; copy++) begin : upset_resets
    reset_sync sync (.clk(control_clock), .reset_in(control_reset), .reset(upset_copy_reset[copy]), .down());
  end

  // units under test
  `define CONTROL_UNIT(NAME, OUT, COPY_RESET) \
    control_unit NAME ( \
      .control_clock, .control_reset, .control_copy_reset (COPY_RESET), \
      .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso (OUT.spi_miso), \
      .side_lost (OUT.side_lost), .side_reset_request (OUT.side_reset_request), \
      .soft_reset (OUT.soft_reset), \
      .golden_image (1'b0), .scrub_address (20'h0ABCD), .scrub_passes (32'd3), \
      .interval_valid (OUT.interval_valid), .interval (OUT.interval), .interval_ready, \
      .host_valid (OUT.host_valid), .host_write (OUT.host_write), .host_address (OUT.host_address), \
      .host_data (OUT.host_data), .host_ready, .host_response_valid, .host_response_data, \
      .host_response_corrected, .host_response_double, .host_response_syndrome, \
      .host_response_ready (OUT.host_response_ready), \
      .capture_clock, .capture_reset, .activity_toggle, \
      .header, .header_valid, .header_crc_ok, .soh_toggle, .trained, \
      .sram_clock, .sram_reset, .sram_down (sram_reset), .host_writes_issued, .sram_events, \
      .processing_clock, .processing_reset, .processing_events, \
      .output_clock (processing_clock), .output_reset (processing_reset), .output_events (3'b000), \
      .timebase (OUT.timebase), .pass_start (OUT.pass_start), .pass_index (OUT.pass_index), \
      .pass_interval (OUT.pass_interval), .depart (OUT.depart), .depart_interval (OUT.depart_interval) \
    );

  `CONTROL_UNIT(golden, golden_out, golden_copy_reset)
  `CONTROL_UNIT(upset, upset_out, upset_copy_reset)

  assign capture_reset = golden_out.side_reset_request;

  // checks
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%t ERROR %s", $time, message);
    if (errors == 1000) begin
      $display("FAIL tmr injection, stopped early after %0d errors", errors);
      $finish;
    end
  endtask

  // capture sides, always running
  logic [4:0]  activity_count [2];
  logic [11:0] train_count [2];

  for (genvar side = 0; side < 2; side++) begin : sides
    initial activity_count[side] = '0;
    always @(posedge capture_clock[side]) activity_count[side] <= activity_count[side] + 1'b1;
    assign activity_toggle[side] = activity_count[side][4];

    always @(posedge capture_clock[side] or posedge capture_reset[side])
      if (capture_reset[side])                train_count[side] <= '0;
      else if (train_count[side] != 12'd2400) train_count[side] <= train_count[side] + 1'b1;

    assign trained[4*side +: 4] = {4{train_count[side] == 12'd2400}};
  end

  // lane headers
  initial begin
    soh_toggle    = '0;
    header_valid  = '0;
    header_crc_ok = '0;
    header        = '0;
  end

  // Lanes write their own bits of shared vectors with blocking assignments on the
  // falling edge, because nonblocking writes from several processes in one step can
  // overwrite each other in Verilator.
  task automatic send_header(input int lane, input header_t contents, input logic crc_good);
    int side = lane / 4;
    @(negedge capture_clock[side]);
    soh_toggle[lane] = !soh_toggle[lane];
    repeat (30) @(negedge capture_clock[side]);
    header[lane]        = contents;
    header_crc_ok[lane] = crc_good;
    header_valid[lane]  = 1'b1;
    @(negedge capture_clock[side]);
    header_valid[lane]  = 1'b0;
  endtask

  task automatic send_interval(input int count, input logic [7:0] bad_crc);
    header_t contents;
    contents             = '0;
    contents.pulse_count = 32'(count);
    contents.window      = (count % 2) ? 16'd1500 : 16'd6000;
    contents.log2n       = (count % 2) ? 8'd11 : 8'd13;
    contents.replica     = 8'(count + 1);
    contents.weight_set  = 8'(count + 2);
    for (int lane = 0; lane < 8; lane++)
      fork
        automatic int index = lane;
        begin
          #(13.0 * index);
          send_header(index, contents, !bad_crc[index]);
        end
      join_none
  endtask

  // SPI master, mode 0
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data);
    logic [55:0] frame;
    frame    = {command, address, data};
    spi_cs_n = 1'b0;
    #125;
    for (int index = 0; index < 56; index++) begin
      spi_mosi = frame[55 - index];
      #125 spi_sck = 1'b1;
      #125 spi_sck = 1'b0;
    end
    #125 spi_cs_n = 1'b1;
    #250;
  endtask

  localparam logic [15:0] SPI_ADDRESSES [12] = '{
    REG_IDENTIFICATION, REG_STATUS, REG_SRAM_CORRECTED, REG_RAM_CORRECTED, REG_FLAGGED_LINES,
    REG_LIBRARY_ADDRESS, REG_LIBRARY_DATA_LOW, REG_LIBRARY_DATA_HIGH, REG_LIBRARY_READ,
    REG_LIBRARY_READ_LOW, REG_LIBRARY_READ_HIGH, REG_LIBRARY_STATUS};

  // Host side of the library window. A read is answered six cycles after it is
  // taken, and every fourth read is overtaken by an SRAM reset instead, so that the
  // lost flag and the SRAM reset synchronizers see traffic.
  int reads_taken = 0, reads_lost = 0, answer_wait = 0;
  logic [2:0] write_wait = '0;

  always @(posedge control_clock) begin
    host_response_valid <= 1'b0;
    if (golden_out.host_valid && !golden_out.host_write && host_ready) begin
      reads_taken++;
      answer_wait <= 6;
    end else if (answer_wait > 0)
      answer_wait <= answer_wait - 1;

    if (answer_wait == 5 && reads_taken % 4 == 0) begin
      reads_lost++;
      answer_wait     <= 0;
      sram_reset_lost <= 1'b1;
    end else
      sram_reset_lost <= 1'b0;

    if (answer_wait == 1) begin
      host_response_data      <= {$urandom, $urandom};
      host_response_double    <= ($urandom % 4) == 0;
      host_response_corrected <= ($urandom % 4) == 0;
      host_response_syndrome  <= 8'($urandom);
      host_response_valid     <= 1'b1;
    end
    // a write taken is issued three cycles later
    write_wait <= {write_wait[1:0], golden_out.host_valid && golden_out.host_write && host_ready};
    if (write_wait[2]) host_writes_issued <= !host_writes_issued;

    host_ready     <= ($urandom % 8) != 0;
    interval_ready <= ($urandom % 4) != 0;
  end

  always @(posedge sram_clock) begin
    sram_events[0] <= ($urandom % 16) == 0;
    sram_events[1] <= ($urandom % 64) == 0;
  end

  always @(posedge processing_clock) processing_events <= {1'b0, ($urandom % 32) == 0};

  // output comparison, twice every control cycle and once every processing cycle
  int compares = 0;
  int injected_target = -1;

  function automatic string differing(input outputs_t golden_value, input outputs_t upset_value);
    string names;
    names = "";
    if (golden_value.spi_miso !== upset_value.spi_miso) names = {names, " spi_miso"};
    if (golden_value.side_lost !== upset_value.side_lost) names = {names, " side_lost"};
    if (golden_value.side_reset_request !== upset_value.side_reset_request) names = {names, " side_reset_request"};
    if (golden_value.soft_reset !== upset_value.soft_reset) names = {names, " soft_reset"};
    if (golden_value.interval_valid !== upset_value.interval_valid) names = {names, " interval_valid"};
    if (golden_value.interval !== upset_value.interval) names = {names, " interval"};
    if (golden_value.host_valid !== upset_value.host_valid) names = {names, " host_valid"};
    if (golden_value.host_write !== upset_value.host_write) names = {names, " host_write"};
    if (golden_value.host_address !== upset_value.host_address) names = {names, " host_address"};
    if (golden_value.host_data !== upset_value.host_data) names = {names, " host_data"};
    if (golden_value.host_response_ready !== upset_value.host_response_ready) names = {names, " host_response_ready"};
    if (golden_value.timebase !== upset_value.timebase) names = {names, " timebase"};
    if (golden_value.pass_start !== upset_value.pass_start) names = {names, " pass_start"};
    if (golden_value.pass_index !== upset_value.pass_index) names = {names, " pass_index"};
    if (golden_value.pass_interval !== upset_value.pass_interval) names = {names, " pass_interval"};
    if (golden_value.depart !== upset_value.depart) names = {names, " depart"};
    if (golden_value.depart_interval !== upset_value.depart_interval) names = {names, " depart_interval"};
    return names;
  endfunction

  task automatic compare_outputs(input string where);
    compares++;
    if (golden_out !== upset_out)
      fail($sformatf("outputs differ at %s sample after upset of %s:%s", where, describe(injected_target),
                     differing(golden_out, upset_out)));
  endtask

  // Every register that the host reads is a decode of the voted bank state, the
  // single host_status registers and the lane status, so comparing those compares
  // every register. VOTER_REPAIRS is checked against the upsets below.
  host_status_t golden_status, upset_status;

  task automatic compare_registers();
    golden_status = golden.host_status;
    upset_status  = upset.host_status;
    golden_status.counters[COUNT_VOTER_REPAIRS] = '0;
    upset_status.counters[COUNT_VOTER_REPAIRS]  = '0;
    if (golden.control.bank_voted !== upset.control.bank_voted || golden_status !== upset_status
        || golden.training !== upset.training)
      fail($sformatf("registers differ after upset of %s", describe(injected_target)));
  endtask

  always @(negedge control_clock) begin
    compare_outputs("control low");
    compare_registers();
    #6 compare_outputs("control late");
  end

  always @(negedge processing_clock) compare_outputs("processing");

  // upsets
  localparam int BANK_BITS   = $bits(bank_state_t);
  localparam int ACCEPT_BITS = $bits(accept_state_t);
  localparam int RESET_BITS  = 3;
  localparam int SYNC_BITS   = $bits(synced_t);
  localparam int SYNC_FLOPS  = 2 * SYNC_BITS;
  localparam int FEED_BITS   = $bits(feed_t);
  localparam int TARGETS     = 3 * (BANK_BITS + ACCEPT_BITS + RESET_BITS + SYNC_FLOPS + FEED_BITS);

  bank_state_t   bank_flipped;
  accept_state_t accept_flipped;
  logic [2:0]    chain_flipped;
  feed_t         feed_flipped;

  int upsets_seen = 0;

  `define FLIP(PATH, FLIPPED, MASK) begin \
      FLIPPED = PATH ^ (MASK); \
      force PATH = FLIPPED; \
      #1 upsets_seen += int'(PATH === FLIPPED && (MASK) != 0); \
      #3 release PATH; \
    end

  // target t: copy t / (TARGETS / 3), then bank bits, accept bits, reset chain bits,
  // the two stages of every synchronizer, by its bit of synced_t, and the feed register
  localparam int SYNC_FIRST = BANK_BITS + ACCEPT_BITS + RESET_BITS;
  localparam int FEED_FIRST = SYNC_FIRST + SYNC_FLOPS;

  function automatic string describe(input int target);
    int copy, bit_index;
    if (target < 0) return "none";
    copy      = target / (TARGETS / 3);
    bit_index = target % (TARGETS / 3);
    if (bit_index < BANK_BITS) return $sformatf("copy %0d bank_state bit %0d", copy, bit_index);
    if (bit_index < BANK_BITS + ACCEPT_BITS)
      return $sformatf("copy %0d accept_state bit %0d", copy, bit_index - BANK_BITS);
    if (bit_index < SYNC_FIRST)
      return $sformatf("copy %0d reset chain bit %0d", copy, bit_index - BANK_BITS - ACCEPT_BITS);
    if (bit_index < FEED_FIRST)
      return $sformatf("copy %0d synchronizer of synced bit %0d, stage %0d", copy,
                       (bit_index - SYNC_FIRST) / 2, (bit_index - SYNC_FIRST) % 2);
    return $sformatf("copy %0d feed register bit %0d", copy, bit_index - FEED_FIRST);
  endfunction

  function automatic bit is_sync_target(input int target);
    return target % (TARGETS / 3) >= SYNC_FIRST && target % (TARGETS / 3) < FEED_FIRST;
  endfunction

  // The synchronizers sit in generate blocks of the copies, so each one has its own
  // process here that flips it when its number comes up.
  int   sync_flop = -1;
  event sync_flip;

  `define SYNC_UPSET(NAME, NUMBER, CHAIN) \
    always @(sync_flip) \
      if (sync_flop / 2 == (NUMBER)) begin : NAME \
        logic [1:0] flipped; \
        flipped = CHAIN ^ 2'(1 << (sync_flop % 2)); \
        force CHAIN = flipped; \
        #1 upsets_seen += int'(CHAIN === flipped); \
        #3 release CHAIN; \
      end

  for (genvar copy = 0; copy < 3; copy++) begin : sync_targets
    `SYNC_UPSET(sram_reset, copy * SYNC_BITS + 0, upset.control.copies[copy].copy.sram_reset_sync.chain)
    `SYNC_UPSET(restart, copy * SYNC_BITS + 1, upset.control.copies[copy].copy.restart_sync.chain)
    for (genvar slot = 0; slot < 2; slot++) begin : slots
      `SYNC_UPSET(busy, copy * SYNC_BITS + 2 + slot, upset.control.copies[copy].copy.slots[slot].busy_sync.chain)
    end
    for (genvar lane = 0; lane < 8; lane++) begin : lanes
      `SYNC_UPSET(trained, copy * SYNC_BITS + 4 + lane, upset.control.copies[copy].copy.lanes[lane].trained_sync.chain)
    end
    `SYNC_UPSET(issued, copy * SYNC_BITS + 12, upset.control.copies[copy].copy.issued_sync.chain)
  end

  task automatic inject(input int target);
    int copy, bit_index;
    bank_state_t   bank_mask;
    accept_state_t accept_mask;
    copy      = target / (TARGETS / 3);
    bit_index = target % (TARGETS / 3);
    bank_mask   = '0;
    accept_mask = '0;
    if (bit_index < BANK_BITS) begin
      bank_mask[bit_index] = 1'b1;
      case (copy)
        0: `FLIP(upset.control.copies[0].copy.bank.state, bank_flipped, bank_mask)
        1: `FLIP(upset.control.copies[1].copy.bank.state, bank_flipped, bank_mask)
        default: `FLIP(upset.control.copies[2].copy.bank.state, bank_flipped, bank_mask)
      endcase
    end else if (bit_index < BANK_BITS + ACCEPT_BITS) begin
      accept_mask[bit_index - BANK_BITS] = 1'b1;
      case (copy)
        0: `FLIP(upset.control.copies[0].copy.accept.state, accept_flipped, accept_mask)
        1: `FLIP(upset.control.copies[1].copy.accept.state, accept_flipped, accept_mask)
        default: `FLIP(upset.control.copies[2].copy.accept.state, accept_flipped, accept_mask)
      endcase
    end else if (bit_index < SYNC_FIRST) begin
      case (copy)
        0: `FLIP(upset_resets[0].sync.chain, chain_flipped, 3'b1 << (bit_index - BANK_BITS - ACCEPT_BITS))
        1: `FLIP(upset_resets[1].sync.chain, chain_flipped, 3'b1 << (bit_index - BANK_BITS - ACCEPT_BITS))
        default: `FLIP(upset_resets[2].sync.chain, chain_flipped, 3'b1 << (bit_index - BANK_BITS - ACCEPT_BITS))
      endcase
    end else if (bit_index < FEED_FIRST) begin
      sync_flop = copy * SYNC_FLOPS + bit_index - SYNC_FIRST;
      ->sync_flip;
      #4;
    end else begin
      case (copy)
        0: `FLIP(upset.control.feeds[0].state, feed_flipped, FEED_BITS'(1) << (bit_index - FEED_FIRST))
        1: `FLIP(upset.control.feeds[1].state, feed_flipped, FEED_BITS'(1) << (bit_index - FEED_FIRST))
        default: `FLIP(upset.control.feeds[2].state, feed_flipped, FEED_BITS'(1) << (bit_index - FEED_FIRST))
      endcase
    end
  endtask

  // One process checks the repair of the last upset and places the next: the sweep
  // takes every target once in a shuffled order, and cycles in which a header is
  // compared, the acceptance decides or a register is accessed get an extra upset of
  // a random target.
  localparam int SETTLE_CYCLES = 6;
  localparam int SPACING       = 10;

  int  settle = 0, quiet = 0, sweep_index = 0;
  int  injections = 0, targeted = 0, checked_states = 0, reset_cycles = 0, sync_upsets = 0;
  bit  injecting = 0, sweep_done = 0;
  int  order [$];

  initial for (int target = 0; target < TARGETS; target++) order.push_back(target);

  always @(negedge control_clock) begin
    bit busy_cycle;

    // repair check
    if (upset_copy_reset !== golden_copy_reset)
      reset_cycles++;
    if (settle > 0)
      settle--;
    else if (!control_reset) begin
      checked_states++;
      for (int copy = 0; copy < 3; copy++) begin
        if (upset.control.bank_state[copy] !== golden.control.bank_voted
            || upset.control.accept_state[copy] !== golden.control.accept_voted)
          fail($sformatf("copy %0d not repaired after upset of %s", copy, describe(injected_target)));
        if (upset.control.synced[copy] !== golden.control.synced[copy])
          fail($sformatf("copy %0d synchronizers differ after upset of %s", copy, describe(injected_target)));
        if (upset.control.feed_state[copy] !== golden.control.feed_state[copy])
          fail($sformatf("copy %0d feed register differs after upset of %s", copy, describe(injected_target)));
      end
      if (upset_copy_reset !== golden_copy_reset)
        fail($sformatf("copy resets differ after upset of %s", describe(injected_target)));
      // Every upset of the state or a reset synchronizer so far counted once as a voter
      // repair, and none in the golden unit. The synchronizers are outside the parity.
      if (upset.host_status.counters[COUNT_VOTER_REPAIRS] !== 32'(injections - sync_upsets)
          || golden.host_status.counters[COUNT_VOTER_REPAIRS] !== 32'd0)
        fail($sformatf("%0d voter repairs counted for %0d upsets (golden unit %0d) after upset of %s",
                       upset.host_status.counters[COUNT_VOTER_REPAIRS], injections - sync_upsets,
                       golden.host_status.counters[COUNT_VOTER_REPAIRS], describe(injected_target)));
    end

    // next upset
    quiet++;
    busy_cycle = golden.control.accept_voted.phase inside {EVALUATE, SEARCH, SETTLE, SPACING, DECIDE, COMMIT}
                 || golden.control.accept_voted.comparing || golden.write_valid || golden.read_valid;
    if (injecting && settle == 0 && sweep_index < TARGETS && (busy_cycle || quiet >= SPACING)) begin
      if (busy_cycle) begin
        injected_target = int'($urandom % TARGETS);
        targeted++;
      end else
        injected_target = order[sweep_index++];
      injections++;
      sync_upsets += int'(is_sync_target(injected_target));
      settle = SETTLE_CYCLES;
      quiet  = 0;
      #1 inject(injected_target);
    end
    sweep_done = sweep_index == TARGETS;
  end

  // traffic: interval starts and SPI frames
  int accepted = 0, departures = 0, pass_starts = 0, host_requests = 0;

  always @(posedge control_clock) begin
    if (golden_out.interval_valid && interval_ready) begin
      accepted++;
      $display("%t accepted pulse %0d start %0d live %b flags %h", $time, golden_out.interval.pulse_count,
               golden_out.interval.start_stamp, golden_out.interval.channel_live, golden_out.interval.flags);
    end
    if (golden_out.host_valid) host_requests++;
  end

  always @(posedge processing_clock) begin
    if (golden_out.depart) departures++;
    if (golden_out.pass_start) pass_starts++;
  end

  initial begin
    #200;
    control_reset    = 0;
    processing_reset = 0;
    sram_reset_start = 0;
    #130_000;
    order.shuffle();
    injecting = 1;

    fork
      for (int count = 0; count < 4; count++) begin
        send_interval(count, count == 2 ? 8'h04 : 8'h00);
        #500_000;
      end

      for (int frame = 0; frame < 130; frame++) begin
        logic [15:0] address;
        address = SPI_ADDRESSES[$urandom % 12];
        // Every tenth frame is a library write or read, so the request path sees
        // traffic whatever the random addresses turn out to be.
        if (frame == 40) spi_frame(SPI_WRITE, REG_CONTROL, 32'h1);
        else if (frame % 10 == 3) spi_frame(SPI_WRITE, REG_LIBRARY_DATA_HIGH, $urandom);
        else if (frame % 10 == 8) spi_frame(SPI_WRITE, REG_LIBRARY_READ, 32'h0);
        else if ($urandom % 2) spi_frame(SPI_READ, address, 32'h0);
        else spi_frame(SPI_WRITE, address, $urandom);
        #($urandom % 2000);
      end

      begin
        #1_350_000;
        processing_reset = 1;
        #60;
        processing_reset = 0;
      end
    join

    wait (sweep_done);
    #1_000_000;

    $display("injections: %0d sweep (every state, reset synchronizer, synchronizer and feed bit of each copy), %0d targeted, %0d of all in synchronizers",
             injections - targeted, targeted, sync_upsets);
    $display("compares: %0d output samples, %0d state checks, %0d cycles with a copy reset by an upset",
             compares, checked_states, reset_cycles);
    $display("traffic: %0d intervals accepted, %0d pass starts, %0d departures, %0d host requests, %0d reads lost",
             accepted, pass_starts, departures, host_requests, reads_lost);
    $display("repairs: %0d counted for %0d upsets outside the synchronizers, %0d in the golden unit",
             upset.host_status.counters[COUNT_VOTER_REPAIRS], injections - sync_upsets,
             golden.host_status.counters[COUNT_VOTER_REPAIRS]);
    if (injections - targeted < TARGETS) fail("sweep incomplete");
    if (upsets_seen != injections) fail($sformatf("only %0d of %0d upsets took effect", upsets_seen, injections));
    if (reset_cycles == 0) fail("no reset synchronizer upset ever reset its copy");
    if (accepted < 3 || departures < 2 || pass_starts < 8 || host_requests < 10 || reads_lost < 2)
      fail("too little traffic to judge");
    if (errors == 0) $display("PASS tmr injection, %0d upsets", injections);
    else             $display("FAIL tmr injection, %0d errors", errors);
    $finish;
  end

  initial begin
    #10_000_000;
    $display("FAIL tmr injection: time-out");
    $finish;
  end

endmodule
