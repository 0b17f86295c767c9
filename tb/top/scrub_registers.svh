// SCRUB_ADDRESS and SCRUB_PASSES against the scrubber's reads at the SRAM part, included in tb_top

  localparam logic [19:0] SCRUB_FIRST_WORD = 20'h10000;
  localparam logic [19:0] SCRUB_LAST_WORD  = 20'hFFFFF;

  // A register may show the scrubber as it stood up to SCRUB_LAG_PS before the last
  // address bit of the read frame, which covers the crossing into the control
  // domain, and up to SCRUB_LEAD_PS after it, while the port's synchronizer takes
  // that bit.
  localparam real SCRUB_LAG_PS   = 1.0e6;
  localparam real SCRUB_LEAD_PS  = 200.0e3;
  localparam real SCRUB_QUIET_PS = 20.0e6;
  localparam real SCRUB_KEEP_PS  = 100.0e6;

  // what the scrubber may hold from a time on: the word it reads next and its passes
  real         scrub_times [$];
  logic [19:0] scrub_words [$];
  int          scrub_counts [$];
  logic [19:0] scrub_expected = SCRUB_FIRST_WORD;
  int          scrub_wraps = 0;
  real         scrub_last_read = 0.0;
  bit          scrub_base_taken = 1'b0;
  logic [31:0] scrub_base = '0;

  initial begin
    scrub_times.push_back(0.0);
    scrub_words.push_back(SCRUB_FIRST_WORD);
    scrub_counts.push_back(0);
  end

  function automatic void scrub_record(real moment, logic [19:0] word, int count);
    while (scrub_times.size() > 2 && scrub_times[1] < moment - SCRUB_KEEP_PS) begin
      void'(scrub_times.pop_front());
      void'(scrub_words.pop_front());
      void'(scrub_counts.pop_front());
    end
    scrub_times.push_back(moment);
    scrub_words.push_back(word);
    scrub_counts.push_back(count);
  endfunction

  // The scrubber walks the library in address order, so a library read of the word
  // after its last one is its next read. Staging and host reads of other words are
  // passed over.
  always @(posedge board_clock)
    if (!board_chip_enable_n && board_write_enable_n && !board_advance_load_n && board_address == scrub_expected)
    begin
      scrub_last_read = $realtime;
      scrub_record($realtime, board_address, scrub_wraps);
      if (board_address == SCRUB_LAST_WORD) begin
        scrub_wraps++;
        $display("SRAM scrubber wraps from %05x to %05x at %0.3f us, pass %0d", SCRUB_LAST_WORD, SCRUB_FIRST_WORD,
                 $realtime / 1.0e6, scrub_wraps);
      end
      scrub_expected = board_address == SCRUB_LAST_WORD ? SCRUB_FIRST_WORD : board_address + 20'd1;
      scrub_record($realtime, scrub_expected, scrub_wraps);
    end

  // the states from the last one before low to the last one up to high
  function automatic void scrub_window(real low, real high, output logic [19:0] words [$], output int counts [$]);
    real previous;
    previous = -1.0;
    foreach (scrub_times[k])
      if (scrub_times[k] < low) previous = scrub_times[k];
    words.delete();
    counts.delete();
    foreach (scrub_times[k])
      if (scrub_times[k] >= previous && scrub_times[k] <= high) begin
        words.push_back(scrub_words[k]);
        counts.push_back(scrub_counts[k]);
      end
  endfunction

  // S <register> address|passes <check>: one read frame, judged at its last address bit
  task automatic scrub_read(string line);
    string kind, name;
    logic [15:0] address;
    logic [31:0] read;
    logic [19:0] words [$];
    int counts [$];
    real start, sample;
    bit found;
    if ($sscanf(line, "S %h %s %s", address, kind, name) != 3 || (kind != "address" && kind != "passes"))
      $fatal(1, "tb_top: bad SPI line '%s'", line);
    start = $realtime;
    spi_frame(8'h03, address, 32'h0, read);
    sample = start + 48 * SPI_HALF_PS;
    scrub_window(sample - SCRUB_LAG_PS, sample + SCRUB_LEAD_PS, words, counts);
    if (sample - scrub_last_read > SCRUB_QUIET_PS) begin
      note(name, 1'b0, $sformatf("register %04x read %08x, and the scrubber has not read at the part since %0.3f us",
                                 address, read, scrub_last_read / 1.0e6));
      return;
    end

    // Only bits 19-0 hold the word, and the count is taken from the first read on,
    // because the documents give neither the upper bits nor the count after reset.
    found = 1'b0;
    if (kind == "address") begin
      foreach (words[k]) found |= read[19:0] == words[k];
      $display("SRAM scrubber: SCRUB_ADDRESS read %08x at %0.3f us, the part saw the scrubber at %05x to %05x",
               read, sample / 1.0e6, words[0], words[$]);
      note(name, found, $sformatf("register %04x read %08x, the scrubber's word at the part was %05x to %05x from %0.3f to %0.3f us",
                                  address, read, words[0], words[$], (sample - SCRUB_LAG_PS) / 1.0e6,
                                  (sample + SCRUB_LEAD_PS) / 1.0e6));
    end else if (!scrub_base_taken) begin
      scrub_base_taken = 1'b1;
      scrub_base = read - 32'(counts[$]);
      $display("SRAM scrubber: SCRUB_PASSES read %08x at %0.3f us after %0d wraps at the part, taken as the base",
               read, sample / 1.0e6, counts[$]);
      note(name, counts[0] == counts[$], "the first SCRUB_PASSES read met a wrap at the part");
    end else begin
      foreach (counts[k]) found |= read - scrub_base == 32'(counts[k]);
      $display("SRAM scrubber: SCRUB_PASSES read %08x at %0.3f us, %0d to %0d wraps at the part from base %08x",
               read, sample / 1.0e6, counts[0], counts[$], scrub_base);
      note(name, found, $sformatf("register %04x read %08x, %0d more than its first read, and the part saw %0d to %0d wraps since",
                                  address, read, read - scrub_base, counts[0], counts[$]));
    end
  endtask

  // wait_scrub_passes <wraps> <limit_us> <check>
  task automatic scrub_wait(string line);
    string name;
    int wraps;
    longint limit_us;
    real deadline;
    if ($sscanf(line, "wait_scrub_passes %d %d %s", wraps, limit_us, name) != 3)
      $fatal(1, "tb_top: bad SPI line '%s'", line);
    deadline = $realtime + limit_us * 1.0e6;
    while (scrub_wraps < wraps && $realtime < deadline) @(posedge board_clock);
    note(name, scrub_wraps >= wraps, $sformatf("%0d of %0d scrubber wraps at the part after %0d us", scrub_wraps,
                                               wraps, limit_us));
  endtask

  // scrub_deposit <word> <check>
  //
  // The scrubber's address is set in its request state, before the grant that would
  // issue its read, so it owns no word and its next read goes to the new word. This
  // stands for the whole walk up to that word, which at the scrub rate takes tens of
  // milliseconds.
  task automatic scrub_deposit(string line);
    string name;
    logic [19:0] word;
    if ($sscanf(line, "scrub_deposit %h %s", word, name) != 2) $fatal(1, "tb_top: bad SPI line '%s'", line);
`ifdef TB_PROBES
    do @(negedge dut.sram_clock);
    while (int'(dut.corner.arbiter.scrub_state) != 0 || dut.corner.arbiter.take_scrub_read);   // SCRUB_REQUEST
    dut.corner.arbiter.scrub_address = word;
    scrub_expected = word;
    scrub_record($realtime, word, scrub_wraps);
    $display("SRAM scrubber: address set to %05x at %0.3f us", word, $realtime / 1.0e6);
`else
    note(name, 1'b0, "a netlist has no path to the scrubber's address");
`endif
  endtask
