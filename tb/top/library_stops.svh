// Library writes across a stop of clk_ref, included in tb_top

  localparam logic [15:0] LIBRARY_ADDRESS_REGISTER = 16'h0020;
  localparam logic [15:0] LIBRARY_STATUS_REGISTER  = 16'h0026;
  localparam logic [31:0] LIBRARY_DROPPED = 32'h0000_0008;
  // corrected, uncorrectable, refused, read lost and the syndrome
  localparam logic [31:0] LIBRARY_OTHER_BITS = 32'h0000_FF36;
  // the port may still be taking the last address bit through its synchronizer
  localparam real LIBRARY_SAMPLE_SLACK_PS = 200.0e3;

  // reference stop armed for the next SPI frame
  bit     reference_armed = 1'b0;
  longint reference_offset_ns, reference_duration_ns;
  longint reference_stop_ps;
  event   reference_request;

  // stop_reference <offset_ns> <duration_ns>
  task automatic reference_arm(string line);
    if ($sscanf(line, "stop_reference %d %d", reference_offset_ns, reference_duration_ns) != 2
        || reference_offset_ns * 1000 <= -longint'(110 * SPI_HALF_PS) || reference_duration_ns <= 0)
      $fatal(1, "tb_top: bad SPI line '%s'", line);
    reference_armed = 1'b1;
  endtask

  // Called as CS# is about to fall. The frame starts up to one reference period late,
  // so that a rising edge of clk_ref comes exactly at the offset from the frame's last
  // rising SCLK edge. The reference stops in the low phase after that edge, and PLL 0
  // drops its lock three reference periods after it.
  task automatic reference_align();
    longint last_sclk, target, shift;
    if (!reference_armed) return;
    reference_armed = 1'b0;
    last_sclk = longint'($realtime) + longint'(112 * SPI_HALF_PS);
    target = last_sclk + reference_offset_ns * 1000;
    shift = ((REF_FIRST_RISE_PS - target) % REF_PERIOD_PS + REF_PERIOD_PS) % REF_PERIOD_PS;
    #(shift);
    reference_stop_ps = target + shift + REF_PERIOD_PS * 3 / 4;
    $display("reference stop armed: last rising edge of clk_ref at %0.3f us, %0d ns from the last SCLK edge at %0.3f us",
             real'(target + shift) / 1.0e6, reference_offset_ns, real'(last_sclk + shift) / 1.0e6);
    -> reference_request;
  endtask

  // The stop lasts whole reference periods, so clk_ref starts again in a low phase.
  initial forever begin
    longint periods;
    @(reference_request);
    #(reference_stop_ps - longint'($realtime));
    reference_on = 1'b0;
    $display("reference clk_ref stopped at %0.3f us", $realtime / 1.0e6);
    periods = (reference_duration_ns * 1000 + REF_PERIOD_PS - 1) / REF_PERIOD_PS;
    #(periods * REF_PERIOD_PS);
    reference_on = 1'b1;
    $display("reference clk_ref back at %0.3f us", $realtime / 1.0e6);
  end

  // Writes at the part, each taken at the edge on which the model stores its data.
  // The pending write is picked up on the falling edge before, clear of the model's
  // own update, and a stopped SRAM clock always rests low.
  bit          write_pending = 1'b0;
  logic [19:0] write_pending_address;
  real         word_written [int];
  int          word_writes [int];

  always @(negedge board_clock) begin
    write_pending = sram.stage_active[1] && sram.stage_write[1];
    write_pending_address = sram.stage_address[1];
  end

  always @(posedge board_clock)
    if (write_pending) begin
      word_written[int'(write_pending_address)] = $realtime;
      if (!word_writes.exists(int'(write_pending_address))) word_writes[int'(write_pending_address)] = 0;
      word_writes[int'(write_pending_address)]++;
    end

  // outcome of each write as the registers report it: 1 dropped, 2 landed
  int          library_outcomes [int];
  real         library_status_read [int];
  logic [71:0] library_kept [int];

  // library_outcome <word> either|dropped|landed <check>
  //
  // Reads LIBRARY_STATUS and then LIBRARY_ADDRESS. A write that is not dropped must
  // have stepped the address on. A dropped write may have been taken before it was
  // dropped, so either address goes, unless the rule is "dropped", where the strobe
  // came while the SRAM domain was in reset and was never taken. A write strobed
  // with every clock running must land ("landed").
  task automatic library_outcome(string line);
    string rule, name;
    logic [19:0] word;
    logic [31:0] status, address;
    real start;
    bit dropped;
    if ($sscanf(line, "library_outcome %h %s %s", word, rule, name) != 3 || !(rule inside {"either", "dropped", "landed"}))
      $fatal(1, "tb_top: bad SPI line '%s'", line);
    start = $realtime;
    spi_frame(8'h03, LIBRARY_STATUS_REGISTER, 32'h0, status);
    spi_frame(8'h03, LIBRARY_ADDRESS_REGISTER, 32'h0, address);
    dropped = (status & LIBRARY_DROPPED) != 0;
    library_outcomes[int'(word)] = dropped ? 1 : 2;
    library_status_read[int'(word)] = start + 48 * SPI_HALF_PS + LIBRARY_SAMPLE_SLACK_PS;
    $display("library write to %05x: LIBRARY_STATUS %08x, LIBRARY_ADDRESS %08x", word, status, address);
    note(name, (status & LIBRARY_OTHER_BITS) == 0,
         $sformatf("LIBRARY_STATUS read %08x, with bits other than dropped", status));
    if (rule == "dropped")
      note(name, dropped && address[19:0] == word,
           $sformatf("a strobe while PLL 0 was unlocked read LIBRARY_STATUS %08x and LIBRARY_ADDRESS %08x, expected bit 3 and %05x",
                     status, address, word));
    else if (rule == "landed")
      note(name, !dropped && address[19:0] == word + 20'd1,
           $sformatf("a write with every clock running read LIBRARY_STATUS %08x and LIBRARY_ADDRESS %08x, expected %05x",
                     status, address, word + 20'd1));
    else if (dropped)
      note(name, address[19:0] == word || address[19:0] == word + 20'd1,
           $sformatf("a dropped write to %05x left LIBRARY_ADDRESS at %08x", word, address));
    else
      note(name, address[19:0] == word + 20'd1,
           $sformatf("a write to %05x not reported dropped left LIBRARY_ADDRESS at %08x", word, address));
  endtask

  // library_word <word> <old> <new> <check>: old data whole if dropped, new data whole if not
  function automatic void library_word_check(logic [19:0] word, string name);
    logic [71:0] stored;
    real written;
    stored = sram.peek(word);
    written = word_written.exists(int'(word)) ? word_written[int'(word)] : -1.0;
    if (library_outcomes[int'(word)] == 1) begin
      note(name, stored == library_kept[int'(word)],
           $sformatf("SRAM word %05x holds %018x after a dropped write, expected its old %018x", word, stored,
                     library_kept[int'(word)]));
      note(name, written < library_status_read[int'(word)],
           $sformatf("SRAM word %05x written at %0.3f us, after LIBRARY_STATUS reported the write dropped at %0.3f us",
                     word, written / 1.0e6, library_status_read[int'(word)] / 1.0e6));
    end else
      note(name, stored == library_kept[int'(word)],
           $sformatf("SRAM word %05x holds %018x after a write not reported dropped, expected the new %018x", word,
                     stored, library_kept[int'(word)]));
  endfunction

  task automatic library_word(string line);
    string name;
    logic [19:0] word;
    logic [71:0] old_word, new_word;
    if ($sscanf(line, "library_word %h %h %h %s", word, old_word, new_word, name) != 4)
      $fatal(1, "tb_top: bad SPI line '%s'", line);
    if (!library_outcomes.exists(int'(word))) $fatal(1, "tb_top: library_word %05x before its outcome", word);
    library_kept[int'(word)] = library_outcomes[int'(word)] == 1 ? old_word : new_word;
    $display("library word %05x holds %018x (old %018x, new %018x), %0d writes at the part", word, sram.peek(word),
             old_word, new_word, word_writes.exists(int'(word)) ? word_writes[int'(word)] : 0);
    library_word_check(word, name);
  endtask

  // library_final <check>: every word still as judged, and no write elsewhere
  task automatic library_final(string line);
    string name;
    int strays;
    if ($sscanf(line, "library_final %s", name) != 1) $fatal(1, "tb_top: bad SPI line '%s'", line);
    foreach (library_kept[word]) library_word_check(20'(word), name);
    strays = 0;
    foreach (word_writes[word])
      if (!library_outcomes.exists(word)) begin
        strays++;
        note(name, 1'b0, $sformatf("SRAM word %05x written %0d times, last at %0.3f us, and no library write went there",
                                   word, word_writes[word], word_written[word] / 1.0e6));
      end
    note(name, library_kept.size() > 0, "no library word was judged");
    $display("library words judged: %0d, words written at the part: %0d, elsewhere: %0d", library_kept.size(),
             word_writes.size(), strays);
  endtask
