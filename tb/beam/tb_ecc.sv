// SECDED check of the beam unit's codes: the column rule against secded_pkg,
// every syndrome against the reference correction, and single and double
// errors on every code width the unit uses
module tb_ecc;

  localparam int WIDTHS [3] = '{36, 50, 46};

  int failures = 0;
  int checks = 0;
  logic clock = 1'b0;

  always #5 clock = !clock;

  for (genvar index = 0; index < 3; index++) begin : g_width
    localparam int DATA_BITS  = WIDTHS[index];
    localparam int CHECK_BITS = beam_ecc_pkg::check_bits(DATA_BITS);
    localparam int CODE_BITS  = DATA_BITS + CHECK_BITS;

    typedef struct packed {
      logic [DATA_BITS-1:0] data;
      logic                 corrected;
      logic                 uncorrectable;
    } result_t;

    logic [DATA_BITS-1:0] data, decoded, checked;
    logic [CODE_BITS-1:0] code, rule_code, damaged;
    logic                 corrected, uncorrectable;
    logic                 checked_corrected, checked_uncorrectable;

    beam_ecc_encode #(.DATA_BITS(DATA_BITS)) encoder (.data, .code);
    beam_ecc_encode #(.DATA_BITS(DATA_BITS), .RULE_ONLY(1'b1)) rule_encoder (.data, .code(rule_code));
    beam_ecc_decode #(.DATA_BITS(DATA_BITS)) decoder (.code(damaged), .data(decoded), .corrected,
                                                      .uncorrectable);
    beam_ecc_check #(.DATA_BITS(DATA_BITS)) check (.clock, .code(damaged), .data(checked),
                                                   .corrected(checked_corrected),
                                                   .uncorrectable(checked_uncorrectable));

    // reference correction, straight from the rule or from secded_pkg
    function automatic result_t reference(input logic [CODE_BITS-1:0] word);
      logic [CHECK_BITS-1:0] syndrome;
      logic [DATA_BITS-1:0]  flip;
      result_t               result;
      if (DATA_BITS == 36) begin
        secded_pkg::secded_43_36_result_t expected;
        expected = secded_pkg::secded_43_36_correct(43'(word));
        return '{DATA_BITS'(expected.data), expected.corrected, expected.uncorrectable};
      end
      if (DATA_BITS == 50) begin
        secded_pkg::secded_57_50_result_t expected;
        expected = secded_pkg::secded_57_50_correct(57'(word));
        return '{DATA_BITS'(expected.data), expected.corrected, expected.uncorrectable};
      end
      syndrome = word[DATA_BITS +: CHECK_BITS];
      for (int bit_index = 0; bit_index < DATA_BITS; bit_index++)
        if (word[bit_index])
          syndrome ^= CHECK_BITS'(beam_ecc_pkg::column(CHECK_BITS, bit_index));
      for (int bit_index = 0; bit_index < DATA_BITS; bit_index++)
        flip[bit_index] = syndrome == CHECK_BITS'(beam_ecc_pkg::column(CHECK_BITS, bit_index));
      result.data          = word[DATA_BITS-1:0] ^ flip;
      result.corrected     = flip != '0 || (syndrome != '0 && (syndrome & (syndrome - 1'b1)) == '0);
      result.uncorrectable = syndrome != '0 && !result.corrected;
      return result;
    endfunction

    task automatic compare(input string what);
      result_t expected;
      expected = reference(damaged);
      checks++;
      if ({decoded, corrected, uncorrectable} != expected) begin
        $display("FAIL: %0d bits, %s, word %h: decoded %h %b %b, expected %h %b %b", DATA_BITS, what,
                 damaged, decoded, corrected, uncorrectable, expected.data, expected.corrected,
                 expected.uncorrectable);
        failures++;
      end
      @(posedge clock);
      @(posedge clock);
      #1 checks++;
      if ({checked, checked_corrected, checked_uncorrectable} != expected) begin
        $display("FAIL: %0d bits, %s, word %h: registered decoder gives %h %b %b", DATA_BITS, what,
                 damaged, checked, checked_corrected, checked_uncorrectable);
        failures++;
      end
    endtask

    initial begin
      int first, second;
      @(negedge clock);
      for (int trial = 0; trial < 200; trial++) begin
        data = DATA_BITS'({$urandom, $urandom});
        first  = $urandom_range(CODE_BITS - 1);
        second = (first + 1 + $urandom_range(CODE_BITS - 2)) % CODE_BITS;

        #1 damaged = code;
        #1 checks++;
        if (code != rule_code || decoded != data || corrected || uncorrectable) begin
          $display("FAIL: %0d bits, clean word %h: code %h, rule %h, decoded %h %b %b", DATA_BITS, data, code, rule_code, decoded, corrected, uncorrectable);
          failures++;
        end
        damaged[first] = !damaged[first];
        #1 checks++;
        if (decoded != data || !corrected || uncorrectable) begin
          $display("FAIL: %0d bits, bit %0d upset: not corrected", DATA_BITS, first);
          failures++;
        end
        damaged[second] = !damaged[second];
        #1 checks++;
        if (corrected || !uncorrectable) begin
          $display("FAIL: %0d bits, bits %0d and %0d upset: not reported", DATA_BITS, first, second);
          failures++;
        end
      end

      // every syndrome, by damaging the check bits of a clean word
      for (int syndrome = 0; syndrome < (1 << CHECK_BITS); syndrome++)
        for (int trial = 0; trial < 4; trial++) begin
          @(negedge clock);
          data = DATA_BITS'({$urandom, $urandom});
          #1 damaged = code ^ (CODE_BITS'(syndrome) << DATA_BITS);
          #1 compare($sformatf("syndrome %0h", syndrome));
        end
    end
  end

  initial begin
    #1000000;
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "SECDED check failed");
    $finish;
  end

endmodule
