`timescale 1ns / 1ps
// Every 10-bit code at both running disparities against the lane model's decoder
module dec8b10b_tb;

  // {disparity in, code, code error, disparity error, control, data, disparity out, 0}
  logic [23:0] vectors [0:2047];
  logic        clock = 1'b0;
  logic [9:0]  code;
  logic        disparity_in;
  logic [7:0]  data;
  logic        control;
  logic        code_error;
  logic        disparity_error;
  logic        disparity_out;
  int          misses;
  int          checked;

  dec8b10b decoder (.*);

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/capture/dec8b10b_vectors.hex";
    for (int index = 0; index < 2048; index++)
      vectors[index] = 'x;
    $readmemh(path, vectors);
    misses = 0;
    checked = 0;
    for (int index = 0; index < 2048; index++) begin
      logic [23:0] vector;
      vector = vectors[index];
      if ($isunknown(vector)) begin
        $display("MISS vector %0d missing from %s", index, path);
        misses++;
        continue;
      end
      // the code takes the lookup cycle, the disparity joins in the check cycle
      code = vector[22:13];
      #1 clock = 1'b1;
      #1 clock = 1'b0;
      disparity_in = vector[23];
      #1;
      checked++;
      if (code_error !== vector[12] || disparity_error !== vector[11] || disparity_out !== vector[1] ||
          (!vector[12] && (control !== vector[10] || data !== vector[9:2]))) begin
        if (misses < 10)
          $display("MISS code %03x rd %0d: got err %0d%0d k %0d data %02x rd %0d, want err %0d%0d k %0d data %02x rd %0d",
                   code, disparity_in, code_error, disparity_error, control, data, disparity_out,
                   vector[12], vector[11], vector[10], vector[9:2], vector[1]);
        misses++;
      end
    end
    $display("dec8b10b: %0d codes checked, %0d misses", checked, misses);
    if (misses != 0 || checked != 2048)
      $display("FAIL dec8b10b");
    else
      $display("PASS dec8b10b");
    $finish;
  end

endmodule
