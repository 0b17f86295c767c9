// Twiddle table upsets of the top-level testbench, included in tb_top

  // A case may come with twiddle.txt, one upset a line:
  //   single <line> <us> <stage> <word> <bit>
  //   double <line> <us> <stage> <word> <bit> <bit>
  // The upset lands <us> after the start of header of <line>'s interval, in
  // <word> of the table at FFT stage <stage> (2 for 8,192 points, 4 for 2,048
  // points). A single upset must be written back within one interval (500 us)
  // and counted in RAM_CORRECTED. A double one must stay, be counted once in
  // RAM_UNCORRECTABLE and set FLAG_STORE_DOUBLE in the trailer of its line and
  // every later line, so their expected trailers and CRCs are changed here and
  // FLAGGED_LINES grows by the lines that had no flag.
  localparam logic [15:0] TWIDDLE_RAM_CORRECTED     = 16'h0012;
  localparam logic [15:0] TWIDDLE_RAM_UNCORRECTABLE = 16'h0013;
  localparam logic [15:0] TWIDDLE_FLAGGED_LINES     = 16'h0015;
  localparam int          TWIDDLE_STORE_DOUBLE      = 9;
  localparam real         TWIDDLE_SWEEP_PS          = 500.0e6;

  int twiddle_corrected_count = 0;
  int twiddle_uncorrectable_count = 0;
  int twiddle_flagged_count = 0;

  function automatic logic [31:0] twiddle_register(logic [15:0] address, logic [31:0] value);
    case (address)
      TWIDDLE_RAM_CORRECTED:     return value + 32'(twiddle_corrected_count);
      TWIDDLE_RAM_UNCORRECTABLE: return value + 32'(twiddle_uncorrectable_count);
      TWIDDLE_FLAGGED_LINES:     return value + 32'(twiddle_flagged_count);
      default:                   return value;
    endcase
  endfunction

  // trailer flags at 10 and 9 bytes from the end, then the CRC-32
  task automatic twiddle_flag_line(int number);
    int size;
    logic [31:0] crc;
    size = expected[number].size();
    if ({expected[number][size - 10], expected[number][size - 9]} == 16'h0) twiddle_flagged_count++;
    expected[number][size - 10] |= 8'(1 << (TWIDDLE_STORE_DOUBLE - 8));
    crc = crc32(expected[number], size - 4);
    for (int k = 0; k < 4; k++) expected[number][size - 4 + k] = crc[31 - 8 * k -: 8];
  endtask

`ifdef TB_PROBES
  function automatic logic [42:0] twiddle_word(int stage, int word);
    return stage == 4 ? dut.compression_unit.g_twiddle[4].rom.g_block.table_memory[word]
                      : dut.compression_unit.g_twiddle[2].rom.g_block.table_memory[word];
  endfunction

  task automatic twiddle_flip(int stage, int word, logic [42:0] mask);
    if (stage == 4)
      dut.compression_unit.g_twiddle[4].rom.g_block.table_memory[word] = twiddle_word(stage, word) ^ mask;
    else
      dut.compression_unit.g_twiddle[2].rom.g_block.table_memory[word] = twiddle_word(stage, word) ^ mask;
  endtask
`endif

  task automatic twiddle_upset(string kind, int number, real after_us, int stage, int word, logic [42:0] mask);
    string name;
    logic [42:0] original, upset;
    name = expected_names[number];
    for (int k = 0; k < name.len(); k++)
      if (name[k] == ",") begin
        name = name.substr(0, k - 1);
        break;
      end
    wait (start_time[number] < 1.0e29);
    #(start_time[number] + after_us * 1.0e6 - $realtime);
`ifdef TB_PROBES
    original = twiddle_word(stage, word);
    twiddle_flip(stage, word, mask);
    upset = twiddle_word(stage, word);
    $display("twiddle %s upset of word %0d at stage %0d, mask %011x, at %0.3f us", kind, word, stage, mask,
             $realtime / 1.0e6);
    #(TWIDDLE_SWEEP_PS);
    if (kind == "single")
      note(name, twiddle_word(stage, word) == original,
           $sformatf("twiddle word %0d at stage %0d holds %011x one interval after the upset, expected %011x",
                     word, stage, twiddle_word(stage, word), original));
    else
      note(name, twiddle_word(stage, word) == upset,
           $sformatf("twiddle word %0d at stage %0d with a double upset was rewritten to %011x",
                     word, stage, twiddle_word(stage, word)));
`else
    note(name, 1'b0, "twiddle upsets need the RTL hierarchy of TB_PROBES");
`endif
  endtask

  initial begin
    int file, number, stage, word, first, second, fields;
    real after_us;
    string line, kind;
    wait (streams_ready);
    file = $fopen({case_dir, "/twiddle.txt"}, "r");
    if (file != 0) begin
      while ($fgets(line, file) != 0) begin
        if (line.len() < 2 || line[0] == "#") continue;
        void'($sscanf(line, "%s", kind));
        fields = 0;
        if (kind == "single")
          fields = $sscanf(line, "single %d %f %d %d %d", number, after_us, stage, word, first);
        else if (kind == "double")
          fields = $sscanf(line, "double %d %f %d %d %d %d", number, after_us, stage, word, first, second);
        if (fields != (kind == "single" ? 5 : 6)
            || number < 0 || number >= MAX_LINES || !expected_present[number] || (stage != 2 && stage != 4)
            || word < 0 || word >= (stage == 4 ? 256 : 1024))
          $fatal(1, "tb_top: bad twiddle upset '%s'", line);
        if (kind == "single") begin
          twiddle_corrected_count++;
          fork
            automatic int line_number = number, at_stage = stage, at_word = word;
            automatic real at_us = after_us;
            automatic logic [42:0] mask = 43'(1) << first;
            twiddle_upset("single", line_number, at_us, at_stage, at_word, mask);
          join_none
        end else begin
          twiddle_uncorrectable_count++;
          for (int k = number; k < MAX_LINES; k++)
            if (expected_present[k]) twiddle_flag_line(k);
          fork
            automatic int line_number = number, at_stage = stage, at_word = word;
            automatic real at_us = after_us;
            automatic logic [42:0] mask = 43'(1) << first | 43'(1) << second;
            twiddle_upset("double", line_number, at_us, at_stage, at_word, mask);
          join_none
        end
      end
      $fclose(file);
    end
  end
