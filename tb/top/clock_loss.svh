// Resynchronization after a side's clock returns, included in tb_top

  // returns of each side's clock at the pin
  real clock_returns [2][$];
  logic [1:0] gate_seen = 2'b11;

  always @(clock_gate) begin
    for (int side = 0; side < 2; side++)
      if (clock_gate[side] && !gate_seen[side])
        clock_returns[side].push_back($realtime);
    gate_seen = clock_gate;
  end

  // A line is clean for a side when it matched the model and carries every lane
  // of that side, without the side's lost flag.
  function automatic bit line_clean(int number, int side);
    string names, name;
    byte unsigned live;
    logic [15:0] flags;
    if (!expected_present[number] || !received[number]) return 1'b0;
    names = {expected_names[number], ","};
    name = "";
    for (int k = 0; k < names.len(); k++)
      if (names[k] == ",") begin
        if (!checks.exists(name) || failures[name] != 0) return 1'b0;
        name = "";
      end else
        name = {name, names[k]};
    live = expected[number][9];
    flags = {expected[number][10], expected[number][11]};
    return (live >> (4 * side)) % 16 == 15 && !flags[1 + side];
  endfunction

  // Every return must be followed by a clean line within the case's limit,
  // counted in interval starts after the return.
  task automatic check_resync(int side, int limit, string name);
    foreach (clock_returns[side][r]) begin
      real back;
      int count, clean;
      back = clock_returns[side][r];
      count = 0;
      clean = -1;
      for (int k = 0; k < MAX_LINES && clean < 0; k++)
        if (start_time[k] < 1.0e29 && start_time[k] > back) begin
          count++;
          if (line_clean(k, side)) clean = k;
        end
      if (clean < 0)
        note(name, 1'b0, $sformatf("side %0d has no clean line after its clock returned at %0.3f us", side,
                                   back / 1.0e6));
      else begin
        $display("side %0d clean %0d intervals after its clock returned at %0.3f us (line %0d, limit %0d)", side,
                 count, back / 1.0e6, clean, limit);
        note(name, count <= limit, $sformatf("side %0d clean %0d intervals after its return, limit %0d", side,
                                              count, limit));
      end
    end
    if (clock_returns[side].size() == 0) note(name, 1'b0, $sformatf("side %0d clock never returned", side));
  endtask

  initial begin
    int file, side, limit;
    string line, name;
    wait (streams_ready);
    file = $fopen({case_dir, "/clock_loss.txt"}, "r");
    if (file != 0) begin
      wait (script_done && required_done == required_count);
      while ($fgets(line, file) != 0) begin
        if (line.len() < 2 || line[0] == "#") continue;
        if ($sscanf(line, "resync %d %d %s", side, limit, name) != 3) $fatal(1, "tb_top: bad resync line '%s'", line);
        check_resync(side, limit, name);
      end
      $fclose(file);
    end
  end
