// Testbench of control_unit, one scenario a run (+scenario=NAME, +bad plants a bad input)
`timescale 1ns / 1fs

module tb_control_unit;
  import dbf_pkg::*;
  import control_pkg::*;
  import secded_pkg::*;

  // clocks
  real   processing_period = 10.0;
  logic  control_clock = 0, processing_clock = 0, sram_clock = 0, output_clock = 0;
  logic  capture_clock [2];
  logic  capture_running [2];

  initial capture_clock[0] = 0;
  initial capture_clock[1] = 0;
  initial capture_running[0] = 1;
  initial capture_running[1] = 1;

  always #9.091 control_clock = !control_clock;
  always #3.333 sram_clock = !sram_clock;
  always #5.05 output_clock = !output_clock;
  always #(processing_period / 2) processing_clock = !processing_clock;
  always #4.1667 if (capture_running[0]) capture_clock[0] = !capture_clock[0];
  always #4.1667 if (capture_running[1]) capture_clock[1] = !capture_clock[1];

  // resets
  logic control_reset = 1, processing_reset = 1, sram_reset = 1;
  logic [1:0] capture_reset;

  // design under test
  logic             spi_sck = 0, spi_cs_n = 1, spi_mosi = 0, spi_miso;
  logic [1:0]       side_lost, side_reset_request;
  logic             soft_reset;
  logic             interval_valid;
  interval_t        interval;
  logic             host_valid, host_write, host_response_ready, host_ready;
  logic [19:0]      host_address;
  logic [63:0]      host_data;
  logic             host_response_valid = 0, host_response_corrected = 0, host_response_double = 0;
  logic [1:0]       sram_events = '0, processing_events = '0;
  logic [2:0]       output_events = '0;
  logic [63:0]      host_response_data = '0;
  logic [7:0]       host_response_syndrome = '0;
  logic [19:0]      scrub_address = 20'h01234;
  logic [31:0]      scrub_passes = 32'd7;
  logic [1:0]       activity_toggle;
  header_t [7:0]    header;
  logic [7:0]       header_valid, header_crc_ok, soh_toggle, trained;
  logic [STAMP_BITS-1:0] timebase;
  logic             pass_start, depart;
  logic [1:0]       pass_index;
  interval_t        pass_interval, depart_interval;

  control_unit dut (
    .control_clock, .control_reset, .control_copy_reset({3{control_reset}}),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .side_lost, .side_reset_request, .soft_reset,
    .golden_image (1'b0),
    .interval_valid, .interval, .interval_ready (1'b1),
    .host_valid, .host_write, .host_address, .host_data, .host_ready,
    .host_response_valid, .host_response_data, .host_response_corrected, .host_response_double,
    .host_response_syndrome, .host_response_ready,
    .capture_clock, .capture_reset, .activity_toggle,
    .header, .header_valid, .header_crc_ok, .soh_toggle, .trained,
    .sram_clock, .sram_reset, .sram_down (sram_reset), .host_writes_issued,
    .sram_events, .scrub_address, .scrub_passes,
    .processing_clock, .processing_reset, .processing_events,
    .timebase, .pass_start, .pass_index, .pass_interval, .depart, .depart_interval,
    .output_clock, .output_reset (processing_reset), .output_events
  );

  // checks, and the scenario of this run
  int    errors = 0;
  string scenario;
  bit    bad;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $time, message);
  endtask

  // capture sides: activity, reset and training
  logic [4:0]  activity_count [2];
  logic [11:0] train_count [2];

  for (genvar side = 0; side < 2; side++) begin : sides
    initial activity_count[side] = '0;
    always @(posedge capture_clock[side]) activity_count[side] <= activity_count[side] + 1'b1;
    assign activity_toggle[side] = activity_count[side][4];
    assign capture_reset[side] = side_reset_request[side];

    // a side trains 20 us after its reset ends
    always @(posedge capture_clock[side] or posedge capture_reset[side])
      if (capture_reset[side])            train_count[side] <= '0;
      else if (train_count[side] != 12'd2400) train_count[side] <= train_count[side] + 1'b1;

    assign trained[4*side +: 4] = {4{train_count[side] == 12'd2400}};
  end

  // lane transmitter model
  header_t next_header [8];
  logic    next_crc [8];

  initial begin
    soh_toggle    = '0;
    header_valid  = '0;
    header_crc_ok = '0;
    header        = '0;
  end

  task automatic send_header(input int lane, input header_t contents, input logic crc_good);
    int side = lane / 4;
    if (!capture_running[side] || !trained[lane]) return;
    @(posedge capture_clock[side]);
    soh_toggle[lane] <= !soh_toggle[lane];
    // 12 header symbols at 48 Msymbol/s
    repeat (30) begin
      @(posedge capture_clock[side]);
      if (!capture_running[side]) return;
    end
    header[lane]        <= contents;
    header_crc_ok[lane] <= crc_good;
    header_valid[lane]  <= 1'b1;
    @(posedge capture_clock[side]);
    header_valid[lane]  <= 1'b0;
  endtask

  function automatic header_t interval_header(input int count);
    header_t contents;
    contents             = '0;
    contents.pulse_count = 32'(count);
    contents.window      = 16'd6000;
    contents.log2n       = 8'd13;
    contents.replica     = 8'd1;
    contents.weight_set  = 8'd2;
    return contents;
  endfunction

  // Start of header of every lane, with the given skew in ns per lane
  task automatic send_interval(input int count, input real skew [8], input logic [7:0] lanes);
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane])
        fork
          automatic int index = lane;
          begin
            #(skew[index]);
            send_header(index, interval_header(count), 1'b1);
          end
        join_none
  endtask

  // accepted descriptors
  interval_t accepted [$];

  always @(posedge control_clock)
    if (interval_valid) begin
      accepted.push_back(interval);
      $display("%t accepted pulse %0d start %0d live %b flags %h half %0d", $time,
               interval.pulse_count, interval.start_stamp, interval.channel_live, interval.flags,
               interval.half);
    end

  // schedule: every event at its fixed offset from the start
  int passes_seen = 0, departures_seen = 0;

  always @(posedge processing_clock)
    if (!processing_reset) begin
      if (pass_start) begin
        passes_seen++;
        if (timebase - pass_interval.start_stamp != STAMP_BITS'(START_COMPRESS + pass_index * PASS_SPACING + 1))
          fail($sformatf("pass %0d at offset %0d", pass_index, timebase - pass_interval.start_stamp));
      end
      if (depart) begin
        departures_seen++;
        if (timebase - depart_interval.start_stamp != STAMP_BITS'(START_DEPART + 1))
          fail($sformatf("departure at offset %0d", timebase - depart_interval.start_stamp));
      end
    end

  // SPI master, mode 0
  real sck_half = 125.0;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                           input logic [31:0] data_out, output logic [31:0] data_in,
                           input int bits = 56);
    logic [55:0] frame;
    frame   = {command, address, data_out};
    data_in = '0;
    spi_cs_n = 1'b0;
    #(sck_half);
    for (int index = 0; index < bits; index++) begin
      spi_mosi = frame[55 - index];
      #(sck_half);
      spi_sck = 1'b1;
      if (index >= 24) data_in = {data_in[30:0], spi_miso};
      #(sck_half);
      spi_sck = 1'b0;
    end
    #(sck_half);
    spi_cs_n = 1'b1;
    #(2 * sck_half);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_frame(SPI_WRITE, address, value, ignored);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    spi_frame(SPI_READ, address, 32'h0, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    else
      $display("%t register %h = %h", $time, address, value);
  endtask

  // library requests seen by the SRAM side
  int          library_writes = 0;
  logic [19:0] last_library_address;
  logic [63:0] last_library_data;

  always @(posedge control_clock)
    if (host_valid && host_write) begin
      library_writes++;
      last_library_address = host_address;
      last_library_data    = host_data;
    end

  // SRAM side of the library window. It takes a request when ready and stays busy
  // until it has answered, like the crossing, and answers a read after read_delay
  // with the word decoded as the arbiter does. With +bad it answers from the next
  // address. host_held_off stands for an SRAM domain that takes nothing. Like the
  // arbiter it refuses a request below the library without an answer, and like the
  // crossing it takes nothing in reset and drops an answer that the reset overtakes.
  logic [71:0] library_words [logic [19:0]];
  logic        host_held_off = 0, model_busy = 0, host_writes_issued = 0;
  int          library_reads = 0;
  real         read_delay = 200.0;

  // A write is issued write_delay after it is taken, and only if no SRAM reset comes
  // first, which drops it. reset_after_issue resets the SRAM side 5 ns after an issue.
  real         write_delay = 0.0;
  bit          reset_after_issue = 0;

  assign host_ready = !host_held_off && !model_busy && !sram_reset;

  function automatic logic [71:0] stored_word(input logic [19:0] address);
    return library_words.exists(address) ? library_words[address] : secded_72_64_encode('0);
  endfunction

  initial forever begin
    @(posedge control_clock);
    if (host_valid && host_ready) begin
      automatic logic [19:0] address = host_address;
      automatic logic [63:0] data    = host_data;
      model_busy <= 1'b1;
      if (address < 20'h10000) begin
        #(100);
      end else if (host_write) begin
        automatic bit overtaken = 1'b0;
        for (real waited = 0.0; waited < write_delay; waited += 10.0) begin
          #(10.0);
          overtaken |= sram_reset;
        end
        if (!overtaken && !sram_reset) begin
          library_words[address] = secded_72_64_encode(data);
          host_writes_issued = !host_writes_issued;
          if (reset_after_issue)
            fork
              begin
                #(5);
                sram_reset = 1;
                #(1_000);
                sram_reset = 0;
              end
            join_none
        end
        #(100);
      end else begin
        automatic secded_72_64_result_t result;
        automatic bit overtaken = 1'b0;
        library_reads++;
        for (real waited = 0.0; waited < read_delay; waited += 10.0) begin
          #(10.0);
          overtaken |= sram_reset;
        end
        result = secded_72_64_correct(stored_word(bad && scenario == "library" ? address + 20'd1 : address));
        @(posedge control_clock);
        if (!overtaken && !sram_reset) host_response_valid <= 1'b1;
        host_response_data      <= result.data;
        host_response_syndrome  <= result.syndrome;
        host_response_corrected <= result.corrected;
        host_response_double    <= result.uncorrectable;
        @(posedge control_clock);
        host_response_valid     <= 1'b0;
      end
      @(negedge control_clock);
      model_busy = 1'b0;
    end
  end

  // LIBRARY_STATUS as the last read of this stored word leaves it
  function automatic logic [31:0] read_status(input logic [71:0] stored, input logic dropped);
    secded_72_64_result_t result;
    result = secded_72_64_correct(stored);
    return {16'd0, result.syndrome, 4'd0, dropped, result.uncorrectable, result.corrected, 1'b0};
  endfunction

  // one LIBRARY_READ of address, checked against the stored word
  task automatic library_read_check(input logic [19:0] address, input logic dropped);
    logic [71:0] stored;
    logic [63:0] data;
    stored = stored_word(address);
    data   = secded_72_64_correct(stored).data;
    spi_write(REG_LIBRARY_ADDRESS, {12'd0, address});
    spi_write(REG_LIBRARY_READ, 32'h0);
    expect_register(REG_LIBRARY_READ_LOW, data[31:0]);
    expect_register(REG_LIBRARY_READ_HIGH, data[63:32]);
    expect_register(REG_LIBRARY_STATUS, read_status(stored, dropped));
    expect_register(REG_LIBRARY_ADDRESS, {12'd0, address});
  endtask

  // start spacing and offsets
  task automatic check_spacing(input int first, input int last, input int tolerance);
    for (int index = first + 1; index <= last && index < accepted.size(); index++) begin
      int spacing = int'(accepted[index].start_stamp - accepted[index - 1].start_stamp);
      int nominal = $rtoi(500_000.0 / processing_period + 0.5);
      if (spacing - nominal > tolerance || nominal - spacing > tolerance)
        fail($sformatf("start %0d is %0d cycles after the previous, expected %0d", index, spacing, nominal));
    end
  endtask

  // scenarios
  int    ppm;
  real   skew [8];
  real   period;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "drift";
    bad = $test$plusargs("bad");
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 0;
    processing_period = 10.0 * (1.0 + ppm * 1.0e-6);
    period = 500_000.0;
    for (int lane = 0; lane < 8; lane++) skew[lane] = 15.0 * lane;

    #200;
    control_reset = 0;
    processing_reset = 0;
    sram_reset = 0;
    // the supervisor holds the capture resets for 100 us, then the lanes train
    #130_000;

    case (scenario)
      "drift": begin
        // bad: starts 494 us apart, inside the minimum spacing
        if (bad) period = 494_000.0;
        for (int count = 0; count < 6; count++) begin
          send_interval(count, skew, 8'hFF);
          #(period);
        end
        #1_000_000;
        if (accepted.size() != 6) fail($sformatf("%0d of 6 starts accepted", accepted.size()));
        check_spacing(0, 5, 2);
        if (passes_seen != 4 * accepted.size() || departures_seen != accepted.size())
          fail($sformatf("%0d passes and %0d departures for %0d intervals", passes_seen, departures_seen,
                         accepted.size()));
        foreach (accepted[index])
          if (accepted[index].half != index[0] || accepted[index].channel_live != 8'hFF
              || accepted[index].flags != '0)
            fail($sformatf("interval %0d has half %0d live %b flags %h", index, accepted[index].half,
                           accepted[index].channel_live, accepted[index].flags));
      end

      "false_soh": begin
        for (int count = 0; count < 4; count++) begin
          send_interval(count, skew, 8'hFF);
          if (count == 1) begin
            // a bit error makes a start of header on lane 2 in the gap
            #(period / 2);
            fork send_header(2, interval_header(99), 1'b0); join_none
            // and one on lane 5, with a good CRC, 4 us before the next start
            #(period / 2 - 4_000.0);
            fork send_header(5, interval_header(1), 1'b1); join_none
            // bad: four lanes agree on a false header and the next start is 34 us late
            if (bad) begin
              for (int lane = 0; lane < 4; lane++)
                fork
                  automatic int index = lane;
                  send_header(index, interval_header(98), 1'b1);
                join_none
              #30_000;
            end
            #4_000;
          end else
            #(period);
        end
        #1_000_000;
        if (accepted.size() != 4) fail($sformatf("%0d of 4 starts accepted", accepted.size()));
        foreach (accepted[index])
          if (accepted[index].pulse_count != 32'(index))
            fail($sformatf("accepted start %0d carries pulse %0d", index, accepted[index].pulse_count));
        check_spacing(0, 3, 2);
      end

      "side_loss": begin
        // the right side leads the left by 400 ns, so it sets the start
        for (int lane = 0; lane < 8; lane++) skew[lane] = (lane < 4) ? 400.0 + 15.0 * lane : 15.0 * (lane - 4);
        for (int count = 0; count < 12; count++) begin
          send_interval(count, skew, 8'hFF);
          if (count == 3) begin
            // right clock stops 100 ns into its header
            #100;
            capture_running[1] = 0;
            // bad: one left lane misses its header, so only three agree
            if (bad) capture_running[0] = 0;
            #2_000;
            if (bad) capture_running[0] = 1;
            #(period - 2_100);
          end else if (count == 6) begin
            capture_running[1] = 1;
            #(period);
          end else
            #(period);
        end
        #1_000_000;
        if (accepted.size() != 12) fail($sformatf("%0d of 12 starts accepted", accepted.size()));
        check_spacing(0, 11, 2);
        for (int index = 3; index < accepted.size() && index < 6; index++)
          if (accepted[index].channel_live != 8'h0F || !accepted[index].flags[FLAG_RIGHT_LOST])
            fail($sformatf("interval %0d with the right side lost has live %b flags %h", index,
                           accepted[index].channel_live, accepted[index].flags));
        // the side must be back within ten intervals of its clock's return
        if (accepted.size() == 12 && accepted[11].channel_live != 8'hFF)
          fail("right side has not rejoined");
      end

      "wrap": begin
        // The second start falls on a wrap of the copies' short stamps, with lane 0
        // just before it and lane 7 just after, and the third comes 1.61 ms later,
        // when the short stamps alone would alias. bad: the second start is 494 us
        // after the first.
        localparam int WRAP = 1 << SHORT_STAMP_BITS;
        if (bad) period = 494_000.0;
        do @(posedge processing_clock);
        while (timebase[SHORT_STAMP_BITS-1:0] != SHORT_STAMP_BITS'(WRAP - 50_000 - 8));
        send_interval(0, skew, 8'hFF);
        #(period);
        send_interval(1, skew, 8'hFF);
        #1_610_000;
        send_interval(2, skew, 8'hFF);
        #1_000_000;
        if (accepted.size() != 3) fail($sformatf("%0d of 3 starts accepted", accepted.size()));
        check_spacing(0, 1, 2);
        if (accepted.size() > 1) begin
          logic [SHORT_STAMP_BITS-1:0] distance;
          distance = accepted[1].start_stamp[SHORT_STAMP_BITS-1:0] + SHORT_STAMP_BITS'(20);
          if (distance > SHORT_STAMP_BITS'(40))
            fail($sformatf("second start %0d is not at a short stamp wrap", accepted[1].start_stamp));
        end
        if (passes_seen != 4 * accepted.size() || departures_seen != accepted.size())
          fail($sformatf("%0d passes and %0d departures for %0d intervals", passes_seen, departures_seen,
                         accepted.size()));
      end

      "header_faults": begin
        // window and log2 N of each interval, the header fault expected and the
        // descriptor's window. The descriptor must carry the whole log2 N byte. bad:
        // the W = 2,049 header is sent as W = 2,048.
        localparam int CASES = 15;
        int window [CASES] = '{6000, 3000, 2048, 2049, 4096, 4097, 6600, 6601, 0, 100, 100, 8197, 200, 100, 2500};
        int log2n [CASES]  = '{13, 11, 11, 11, 12, 12, 13, 13, 13, 10, 14, 13, 11, 16, 27};
        bit invalid [CASES] = '{0, 1, 0, 1, 0, 1, 0, 1, 1, 1, 1, 1, 0, 1, 1};
        int kept [CASES]   = '{6000, 3000, 2048, 2049, 4096, 4097, 6600, 6601, 0, 100, 100, 8191, 200, 100, 2500};
        if (bad) window[3] = 2048;
        for (int count = 0; count < CASES; count++) begin
          header_t contents;
          contents        = interval_header(count);
          contents.window = 16'(window[count]);
          contents.log2n  = 8'(log2n[count]);
          for (int lane = 0; lane < 8; lane++)
            fork
              automatic int index = lane;
              automatic header_t sent = contents;
              begin
                #(skew[index]);
                send_header(index, sent, 1'b1);
              end
            join_none
          #(period);
        end
        #1_000_000;
        if (accepted.size() != CASES) fail($sformatf("%0d of %0d starts accepted", accepted.size(), CASES));
        foreach (accepted[index])
          if (accepted[index].flags[FLAG_HEADER_INVALID] != invalid[index]
              || accepted[index].window != 13'(kept[index]) || accepted[index].log2n != 8'(log2n[index]))
            fail($sformatf("W = %0d, log2 N = %0d gives header invalid %b, window %0d and log2 N %0d",
                           window[index], log2n[index], accepted[index].flags[FLAG_HEADER_INVALID],
                           accepted[index].window, accepted[index].log2n));
      end

      "spi": begin
        if (bad) sck_half = 25.0;   // 20 MHz, beyond the port
        expect_register(REG_IDENTIFICATION, IDENTIFICATION);
        spi_write(REG_LIBRARY_ADDRESS, 32'h0001_2345);
        expect_register(REG_LIBRARY_ADDRESS, 32'h0001_2345);
        spi_write(REG_LIBRARY_DATA_LOW, 32'hDEAD_BEEF);
        spi_write(REG_LIBRARY_DATA_HIGH, 32'h0BAD_F00D);
        expect_register(REG_LIBRARY_DATA_LOW, 32'hDEAD_BEEF);
        if (library_writes != 1 || last_library_address != 20'h12345
            || last_library_data != 64'h0BAD_F00D_DEAD_BEEF)
          fail($sformatf("%0d library writes, last %h at %h", library_writes, last_library_data,
                         last_library_address));
        expect_register(REG_LIBRARY_ADDRESS, 32'h0001_2346);
        // a frame cut short by CS# changes nothing
        begin
          logic [31:0] ignored;
          spi_frame(SPI_WRITE, REG_LIBRARY_ADDRESS, 32'h0000_0777, ignored, 40);
        end
        expect_register(REG_LIBRARY_ADDRESS, 32'h0001_2346);
        // scrubber progress across its crossing, then at the end of the last pass
        // and as it wraps
        expect_register(REG_SCRUB_ADDRESS, 32'h0000_1234);
        expect_register(REG_SCRUB_PASSES, 32'd7);
        @(posedge sram_clock) {scrub_passes, scrub_address} <= {32'hFFFF_FFFF, 20'hFFFFF};
        #1_000;
        expect_register(REG_SCRUB_ADDRESS, 32'h000F_FFFF);
        expect_register(REG_SCRUB_PASSES, 32'hFFFF_FFFF);
        @(posedge sram_clock) {scrub_passes, scrub_address} <= {32'd0, 20'h10000};
        #1_000;
        expect_register(REG_SCRUB_ADDRESS, 32'h0001_0000);
        expect_register(REG_SCRUB_PASSES, 32'd0);
        expect_register(REG_STATUS, 32'hAAAA_0000);
        // a library write that the SRAM side cannot take is dropped
        host_held_off = 1'b1;
        spi_write(REG_LIBRARY_DATA_HIGH, 32'h0000_0001);
        host_held_off = 1'b0;
        expect_register(REG_LIBRARY_STATUS, 32'h0000_0008);
        expect_register(REG_LIBRARY_ADDRESS, 32'h0001_2346);
        spi_write(REG_LIBRARY_STATUS, 32'h0);
        expect_register(REG_LIBRARY_STATUS, 32'h0000_0000);
        // five corrected SRAM words, counted across the crossing, then cleared
        repeat (5) begin
          @(posedge sram_clock) sram_events <= 2'b01;
          @(posedge sram_clock) sram_events <= 2'b00;
        end
        #1_000;
        expect_register(REG_SRAM_CORRECTED, 32'd5);
        spi_write(REG_SRAM_CORRECTED, 32'h0);
        expect_register(REG_SRAM_CORRECTED, 32'd0);
        // Output FIFO doubles in three consecutive output cycles add to the
        // processing domain's uncorrectable words, and flagged lines come from the
        // output domain alone. Two output FIFO singles add to a processing
        // domain's corrected word.
        @(posedge processing_clock) processing_events <= 2'b11;
        @(posedge processing_clock) processing_events <= 2'b00;
        @(posedge output_clock) output_events <= 3'b111;
        repeat (2) @(posedge output_clock) output_events <= 3'b001;
        @(posedge output_clock) output_events <= 3'b110;
        @(posedge output_clock) output_events <= 3'b000;
        #1_000;
        expect_register(REG_RAM_UNCORRECTABLE, 32'd4);
        expect_register(REG_FLAGGED_LINES, 32'd2);
        expect_register(REG_RAM_CORRECTED, 32'd3);
        spi_write(REG_RAM_UNCORRECTABLE, 32'h0);
        spi_write(REG_FLAGGED_LINES, 32'h0);
        spi_write(REG_RAM_CORRECTED, 32'h0);
        expect_register(REG_RAM_UNCORRECTABLE, 32'd0);
        expect_register(REG_FLAGGED_LINES, 32'd0);
        expect_register(REG_RAM_CORRECTED, 32'd0);
        // one upset in one copy is one voter repair, and the count clears like the others
        expect_register(REG_VOTER_REPAIRS, 32'd0);
        begin
          bank_state_t flipped;
          @(negedge control_clock);
          flipped = dut.control.copies[1].copy.bank.state ^ bank_state_t'(1 << 40);
          force dut.control.copies[1].copy.bank.state = flipped;
          #1 release dut.control.copies[1].copy.bank.state;
        end
        #1_000;
        expect_register(REG_VOTER_REPAIRS, 32'd1);
        expect_register(REG_LIBRARY_DATA_LOW, 32'hDEAD_BEEF);
        spi_write(REG_VOTER_REPAIRS, 32'h0);
        expect_register(REG_VOTER_REPAIRS, 32'd0);
      end

      "library": begin
        logic [71:0] word;
        // a clean word, then the same word right after a write to it
        library_words[20'h10400] = secded_72_64_encode(64'h0123_4567_89AB_CDEF);
        library_read_check(20'h10400, 1'b0);
        spi_write(REG_LIBRARY_DATA_LOW, 32'h7654_3210);
        spi_write(REG_LIBRARY_DATA_HIGH, 32'hFEDC_BA98);
        expect_register(REG_LIBRARY_ADDRESS, 32'h0001_0401);
        library_read_check(20'h10400, 1'b0);
        if (library_reads != 2 || library_writes != 1)
          fail($sformatf("%0d reads and %0d writes reached the SRAM side", library_reads, library_writes));
        // planted errors: a data bit, a check bit and two data bits
        for (int plant = 0; plant < 3; plant++) begin
          automatic logic [19:0] address = 20'h10500 + 20'(plant);
          word = secded_72_64_encode(64'hA5A5_0000_0000_0000 + 64'(plant));
          case (plant)
            0: word[37] = !word[37];
            1: word[66] = !word[66];
            default: word = word ^ ((72'h1 << 4) | (72'h1 << 61));
          endcase
          library_words[address] = word;
          library_read_check(address, 1'b0);
        end
        // A strobe while the previous read is pending is dropped and sets bit 3, and
        // the read-back keeps the word of the read that was taken. The SRAM side
        // answers 40 us late, so the second strobe comes while it is busy.
        word = stored_word(20'h10400);
        read_delay = 40_000.0;
        spi_write(REG_LIBRARY_ADDRESS, 32'h0001_0400);
        spi_write(REG_LIBRARY_READ, 32'h0);
        spi_write(REG_LIBRARY_ADDRESS, 32'h0001_0500);
        spi_write(REG_LIBRARY_READ, 32'h0);
        #30_000;
        read_delay = 200.0;
        expect_register(REG_LIBRARY_READ_LOW, 32'h7654_3210);
        expect_register(REG_LIBRARY_READ_HIGH, 32'hFEDC_BA98);
        expect_register(REG_LIBRARY_STATUS, read_status(word, 1'b1));
        if (library_reads != 6) fail($sformatf("%0d reads reached the SRAM side, expected 6", library_reads));
        spi_write(REG_LIBRARY_STATUS, 32'h0);
        expect_register(REG_LIBRARY_STATUS, read_status(word, 1'b0));
        library_read_check(20'h10500, 1'b0);
      end

      "library_writes": begin
        // Every library write either lands with bit 3 clear or is dropped with bit 3
        // set and its word unchanged. bad: the bank never sees a write issued.
        logic [71:0] old_word;
        if (bad) force host_writes_issued = 1'b0;
        old_word = secded_72_64_encode(64'h0000_1111_2222_3333);
        for (int word = 0; word < 5; word++)
          library_words[20'h10700 + 20'(word)] = old_word;

        // issued at once
        spi_write(REG_LIBRARY_ADDRESS, 32'h0001_0700);
        spi_write(REG_LIBRARY_DATA_LOW, 32'h0000_0001);
        spi_write(REG_LIBRARY_DATA_HIGH, 32'hAAAA_0000);
        expect_register(REG_LIBRARY_ADDRESS, 32'h0001_0701);
        expect_register(REG_LIBRARY_STATUS, 32'h0);

        // strobed while the SRAM side is in reset: dropped, the address stays
        sram_reset = 1;
        spi_write(REG_LIBRARY_DATA_LOW, 32'h0000_0002);
        spi_write(REG_LIBRARY_DATA_HIGH, 32'hAAAA_0000);
        sram_reset = 0;
        #2_000;
        expect_register(REG_LIBRARY_ADDRESS, 32'h0001_0701);
        expect_register(REG_LIBRARY_STATUS, 32'h8);
        spi_write(REG_LIBRARY_STATUS, 32'h0);

        // taken, then overtaken by an SRAM reset before its issue: dropped
        write_delay = 3_000.0;
        spi_write(REG_LIBRARY_DATA_LOW, 32'h0000_0003);
        spi_write(REG_LIBRARY_DATA_HIGH, 32'hAAAA_0000);
        #500;
        sram_reset = 1;
        #1_000;
        sram_reset = 0;
        #3_000;
        expect_register(REG_LIBRARY_ADDRESS, 32'h0001_0702);
        expect_register(REG_LIBRARY_STATUS, 32'h8);
        spi_write(REG_LIBRARY_STATUS, 32'h0);

        // issued 5 ns before an SRAM reset: lands, bit 3 stays clear
        write_delay = 300.0;
        reset_after_issue = 1;
        spi_write(REG_LIBRARY_DATA_LOW, 32'h0000_0004);
        spi_write(REG_LIBRARY_DATA_HIGH, 32'hAAAA_0000);
        #3_000;
        reset_after_issue = 0;
        expect_register(REG_LIBRARY_ADDRESS, 32'h0001_0703);
        expect_register(REG_LIBRARY_STATUS, 32'h0);

        // a strobe while a write waits for its issue is dropped, the first lands
        write_delay = 40_000.0;
        spi_write(REG_LIBRARY_DATA_LOW, 32'h0000_0005);
        spi_write(REG_LIBRARY_DATA_HIGH, 32'hAAAA_0000);
        spi_write(REG_LIBRARY_DATA_LOW, 32'h0000_0006);
        spi_write(REG_LIBRARY_DATA_HIGH, 32'hAAAA_0000);
        #45_000;
        write_delay = 0.0;
        expect_register(REG_LIBRARY_ADDRESS, 32'h0001_0704);
        expect_register(REG_LIBRARY_STATUS, 32'h8);
        spi_write(REG_LIBRARY_STATUS, 32'h0);

        if (stored_word(20'h10700) !== secded_72_64_encode(64'hAAAA_0000_0000_0001))
          fail("the write issued at once did not land");
        if (stored_word(20'h10701) !== old_word)
          fail("a dropped write reached 0x10701");
        if (stored_word(20'h10702) !== secded_72_64_encode(64'hAAAA_0000_0000_0004))
          fail("the write issued before the reset did not land");
        if (stored_word(20'h10703) !== secded_72_64_encode(64'hAAAA_0000_0000_0005))
          fail("the write that waited did not land");
        if (stored_word(20'h10704) !== old_word)
          fail("the strobe dropped while a write waited reached 0x10704");
      end

      "library_status": begin
        // A request below the library is refused and a read overtaken by an SRAM reset
        // is lost. Each sets its bit until LIBRARY_STATUS is written, and the read-back
        // keeps the last word returned. bad: the requests go to the first library word
        // and the SRAM reset comes after the answer, so neither bit may be set.
        logic [71:0] kept;
        logic [19:0] below;
        below = bad ? 20'h10000 : 20'h0FFFF;
        library_words[20'h10400] = secded_72_64_encode(64'h0123_4567_89AB_CDEF);
        library_words[20'h10600] = secded_72_64_encode(64'h1111_2222_3333_4444);
        kept = stored_word(20'h10400);
        library_read_check(20'h10400, 1'b0);

        spi_write(REG_LIBRARY_ADDRESS, {12'd0, below});
        spi_write(REG_LIBRARY_READ, 32'h0);
        expect_register(REG_LIBRARY_READ_LOW, 32'h89AB_CDEF);
        expect_register(REG_LIBRARY_READ_HIGH, 32'h0123_4567);
        expect_register(REG_LIBRARY_STATUS, read_status(kept, 1'b0) | 32'h10);
        if (library_reads != 1) fail($sformatf("%0d reads reached the SRAM side, expected 1", library_reads));
        spi_write(REG_LIBRARY_STATUS, 32'h0);
        expect_register(REG_LIBRARY_STATUS, read_status(kept, 1'b0));

        spi_write(REG_LIBRARY_ADDRESS, {12'd0, below});
        spi_write(REG_LIBRARY_DATA_HIGH, 32'h5555_AAAA);
        expect_register(REG_LIBRARY_STATUS, read_status(kept, 1'b0) | 32'h10);
        spi_write(REG_LIBRARY_STATUS, 32'h0);

        // the SRAM side takes 3 us to answer and is reset 0.5 us after the strobe
        read_delay = 3_000.0;
        spi_write(REG_LIBRARY_ADDRESS, 32'h0001_0600);
        spi_write(REG_LIBRARY_READ, 32'h0);
        #(bad ? 4_000 : 500);
        sram_reset = 1;
        #1_000;
        sram_reset = 0;
        #(bad ? 0 : 3_000);
        read_delay = 200.0;
        expect_register(REG_LIBRARY_READ_LOW, 32'h89AB_CDEF);
        expect_register(REG_LIBRARY_READ_HIGH, 32'h0123_4567);
        expect_register(REG_LIBRARY_STATUS, read_status(kept, 1'b0) | 32'h20);

        // the next read returns its word and leaves the bit set until it is cleared
        spi_write(REG_LIBRARY_READ, 32'h0);
        expect_register(REG_LIBRARY_READ_LOW, 32'h3333_4444);
        expect_register(REG_LIBRARY_STATUS, read_status(stored_word(20'h10600), 1'b0) | 32'h20);
        spi_write(REG_LIBRARY_STATUS, 32'h0);
        expect_register(REG_LIBRARY_STATUS, read_status(stored_word(20'h10600), 1'b0));
      end

      "reset_half": begin
        // A control reset 200 us into interval 0 restarts the copies' half at 0. The
        // next interval must take half 1, because interval 0 holds half 0 until it
        // departs, and interval 0 must keep its passes and departure. bad: the copies
        // do not see the schedule's busy slots.
        if (bad) force dut.control.slot_busy = 2'b00;
        send_interval(0, skew, 8'hFF);
        #200_000;
        control_reset = 1;
        #100;
        control_reset = 0;
        #(period - 200_100);
        for (int count = 1; count < 3; count++) begin
          send_interval(count, skew, 8'hFF);
          #(period);
        end
        #1_000_000;
        if (accepted.size() != 3) fail($sformatf("%0d of 3 starts accepted", accepted.size()));
        foreach (accepted[index])
          if (accepted[index].half != ((index == 1) ? 1'b1 : 1'b0))
            fail($sformatf("interval %0d has half %0d", index, accepted[index].half));
        if (passes_seen != 4 * accepted.size() || departures_seen != accepted.size())
          fail($sformatf("%0d passes and %0d departures for %0d intervals", passes_seen, departures_seen,
                         accepted.size()));
      end

      "resets": begin
        // control reset in the middle of an SPI frame, then a frame right after
        fork
          begin
            logic [31:0] ignored;
            spi_frame(SPI_WRITE, REG_LIBRARY_ADDRESS, 32'h0000_0055, ignored);
          end
          begin
            #3_000;
            control_reset = 1;
            #100;
            control_reset = 0;
          end
        join
        expect_register(REG_LIBRARY_ADDRESS, 32'h0000_0000);
        spi_write(REG_LIBRARY_ADDRESS, 32'h0000_0066);
        expect_register(REG_LIBRARY_ADDRESS, 32'h0000_0066);
        // the control reset also restarted the side supervision
        #130_000;
        // processing reset alone in mid-interval, starts accepted again after it
        send_interval(0, skew, 8'hFF);
        #(period / 2);
        processing_reset = 1;
        #100;
        processing_reset = 0;
        #(period / 2);
        for (int count = 1; count < 3; count++) begin
          send_interval(count, skew, 8'hFF);
          #(period);
        end
        #1_000_000;
        if (accepted.size() != 3) fail($sformatf("%0d of 3 starts accepted around a processing reset",
                                                 accepted.size()));
      end

      default: fail({"unknown scenario ", scenario});
    endcase

    if (bad) scenario = {scenario, " with bad input"};
    if (errors == 0) $display("PASS %s", scenario);
    else             $display("FAIL %s, %0d errors", scenario, errors);
    $finish;
  end

  // time-out
  initial begin
    #20_000_000;
    $display("FAIL %s: time-out", scenario);
    $finish;
  end

endmodule
