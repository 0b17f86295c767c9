// Departure of the header-invalid lines against the other lines of the case

// A line marked departure_match in expected.txt must leave within
// departure_match_ns of every unmarked line, and departure_offset holds those to
// the fixed departure. Its check is departure_<interval name>.
function automatic void check_departure_match();
  int file, number, size, other;
  real tolerance_ns, worst, difference;
  string line, names;
  string marked [int];
  if (!$value$plusargs("departure_match_ns=%f", tolerance_ns)) return;

  // marked lines, by the first name of each
  file = $fopen({case_dir, "/expected.txt"}, "r");
  if (file == 0) $fatal(1, "tb_top: cannot open %s/expected.txt", case_dir);
  while ($fgets(line, file) != 0) begin
    if (line.len() < 5 || line.substr(0, 4) != "line ") continue;
    for (int k = 0; k + 15 <= line.len(); k++)
      if (line.substr(k, k + 14) == "departure_match") begin
        if ($sscanf(line, "line %d %d %s", number, size, names) != 3)
          $fatal(1, "tb_top: bad expected line '%s'", line);
        marked[number] = names;
        for (int j = 0; j < names.len(); j++)
          if (names[j] == ",") begin
            marked[number] = names.substr(0, j - 1);
            break;
          end
      end
  end
  $fclose(file);

  foreach (marked[number]) begin
    if (!received[number]) begin
      note({"departure_", marked[number]}, 1'b0, $sformatf("line %0d never arrived", number));
      continue;
    end
    worst = 0.0;
    other = -1;
    for (int k = 0; k < expected_count; k++) begin
      if (marked.exists(k) || !expected_present[k] || !received[k]) continue;
      difference = departure_offset[number] - departure_offset[k];
      if (other < 0 || (difference < 0.0 ? -difference : difference) > (worst < 0.0 ? -worst : worst)) begin
        worst = difference;
        other = k;
      end
    end
    note({"departure_", marked[number]}, other >= 0 && worst <= tolerance_ns * 1000.0 && worst >= -tolerance_ns * 1000.0,
         other < 0 ? $sformatf("line %0d has no unmarked line to compare with", number)
                   : $sformatf("line %0d left %0.1f ns from line %0d, tolerance %0.0f ns", number, worst / 1.0e3,
                               other, tolerance_ns));
    if (other >= 0)
      $display("departure line %0d: offset %0.4f us, %0.1f ns from line %0d", number,
               departure_offset[number] / 1.0e6, worst / 1.0e3, other);
  end
endfunction
