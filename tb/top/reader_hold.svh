// Lane reader holds, included in tb_top

  // A hold keeps both lane readers from loading a read, as a spent bus credit does.
  // Reads already in the offers still issue, so a case starts its hold while the
  // readers are idle between intervals.
  initial begin
    int file;
    string line, name;
    longint symbol, duration_ns;
    wait (streams_ready);
    file = $fopen({case_dir, "/holds.txt"}, "r");
    if (file != 0) begin
      while ($fgets(line, file) != 0) begin
        if (line.len() < 2 || line[0] == "#") continue;
        if ($sscanf(line, "hold %d %d %s", symbol, duration_ns, name) != 3)
          $fatal(1, "tb_top: bad hold '%s'", line);
        wait (symbol_count[0] >= symbol);
`ifdef TB_PROBES
        force dut.corner.reader.paced = 1'b0;
        $display("reader hold for %s from %0.3f us", name, $realtime / 1.0e6);
        #(duration_ns * 1000);
        release dut.corner.reader.paced;
        $display("reader hold for %s released at %0.3f us", name, $realtime / 1.0e6);
        note("reader_hold", 1'b1, "");
`else
        note("reader_hold", 1'b0, "the netlist run has no reader probe");
`endif
      end
      $fclose(file);
    end
  end
