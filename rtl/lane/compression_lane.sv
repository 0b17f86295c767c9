// Compression lane: block floating point FFT, replica product and IFFT of one channel.
// A pass reads the window samples from the prefetch FIFO, pads them with zeros to N
// points and streams them through two radix-2^2 single-path delay feedback pipelines.
// Stages that the mode does not use act as delays, so the line leaves LANE_LATENCY
// cycles after pass_start in every mode, in natural bin order with one exponent.
module compression_lane
  import dbf_pkg::*;
  import lane_pkg::*;
#(
  parameter bit OWN_TWIDDLES = 1'b1
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       pass_start,
  input  logic [3:0]                 log2n,
  input  logic [12:0]                window,

  output logic                       sample_read,
  input  iq12_t                      sample,
  input  logic [1:0]                 sample_parity,
  input  logic                       sample_empty,

  output logic [12:0]                replica_address,
  output logic                       replica_read,
  input  logic [31:0]                replica_data,
  input  logic                       replica_error,

  output logic                       out_valid,
  output logic                       out_first,
  output logic                       out_last,
  output lane_out_t                  out,
  output logic [EXPONENT_BITS-1:0]   out_exponent,
  output logic [FLAG_BITS-1:0]       out_flags,

  // Lanes run in lockstep, so one lane's twiddle tables can serve both.
  output twiddle_bus_t               twiddle_out,
  input  twiddle_bus_t               twiddle_in
);

  localparam int LANE_LATENCY = INPUT_LATENCY + fft_total_latency() + REPLICA_LATENCY
                              + ifft_total_latency() + OUTPUT_LATENCY;

  localparam int BUS = IFFT_OUT_WIDTH + 2;

  typedef logic signed [BUS-1:0] bus_t;
  typedef logic [EXPONENT_BITS-1:0] exponent_t;

  // pass and tag
  logic active;
  logic [LOG2N_MAX:0] position;
  logic [3:0] pass_log2n;
  logic [12:0] pass_window;
  logic [12:0] consumed;
  logic [TAG_BITS-1:0] input_tag;
  logic last_position;
  logic need_sample;

  assign last_position = position == (LOG2N_MAX + 1)'((1 << pass_log2n) - 1);
  assign need_sample = active && (LOG2N_MAX + 1)'(pass_window) > position;
  assign sample_read = need_sample && !sample_empty;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      active <= 1'b0;
      position <= '0;
      pass_log2n <= 4'd13;
      pass_window <= '0;
      input_tag <= '0;
    end else if (pass_start) begin
      active <= 1'b1;
      position <= '0;
      pass_log2n <= log2n;
      pass_window <= window;
      input_tag <= input_tag + 1'b1;
    end else if (active) begin
      position <= position + 1'b1;
      if (last_position) active <= 1'b0;
    end

  // sample count, one cycle behind the reads so that no port drives the adder
  logic read_1, starved_1, last_1;
  logic input_count_error;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      read_1 <= 1'b0;
      starved_1 <= 1'b0;
      last_1 <= 1'b0;
      consumed <= '0;
    end else begin
      read_1 <= sample_read;
      starved_1 <= need_sample && sample_empty;
      last_1 <= active && last_position;
      if (pass_start) consumed <= '0;
      else if (read_1) consumed <= consumed + 1'b1;
    end

  assign input_count_error = starved_1 || (last_1 && (consumed + 13'(read_1)) != pass_window);

  // sample and parity
  lane_ctrl_t ctrl_read, ctrl_input;
  logic input_parity_error;
  bus_t input_re, input_im;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      ctrl_read <= '0;
      ctrl_input <= '0;
    end else begin
      ctrl_read <= '{first: active && position == '0, valid: active, tag: input_tag,
                     log2n: pass_log2n};
      ctrl_input <= ctrl_read;
    end

  always_ff @(posedge clk) begin
    input_re <= read_1 ? BUS'(sample.i) <<< FFT_INPUT_FRAC : '0;
    input_im <= read_1 ? BUS'(sample.q) <<< FFT_INPUT_FRAC : '0;
  end

  assign input_parity_error = read_1 && ((^sample.i ^ sample_parity[1]) || (^sample.q ^ sample_parity[0]));

  // FFT
  lane_ctrl_t fft_ctrl [STAGES + 1];
  bus_t fft_re [STAGES + 1];
  bus_t fft_im [STAGES + 1];
  exponent_t fft_exponent [STAGES + 1];

  logic [2*STAGES-1:0] parity_events;
  logic [2*STAGES-1:0][TAG_BITS-1:0] parity_tags;
  logic [4:0] bfp_events;
  logic [4:0][TAG_BITS-1:0] bfp_tags;
  logic [2*STAGES-1:0] twiddle_events;
  logic [2*STAGES-1:0][TAG_BITS-1:0] twiddle_tags;

  // twiddle tables, FFT stage s and IFFT stage 14 - s share one
  logic [STAGES:0][LOG2N_MAX-1:0] fft_twiddle_exponent, ifft_twiddle_exponent;
  logic [STAGES:0][TWIDDLE_WIDTH-1:0] fft_cosine, fft_sine, ifft_cosine, ifft_sine;
  logic [STAGES:0] fft_uncorrectable, ifft_uncorrectable;

  for (genvar stage = 1; stage <= 13; stage += 2) begin : g_no_twiddle
    assign fft_cosine[stage] = '0;
    assign fft_sine[stage] = '0;
    assign fft_uncorrectable[stage] = 1'b0;
    assign ifft_cosine[STAGES + 1 - stage] = '0;
    assign ifft_sine[STAGES + 1 - stage] = '0;
    assign ifft_uncorrectable[STAGES + 1 - stage] = 1'b0;
  end

  assign fft_cosine[0] = '0;
  assign fft_sine[0] = '0;
  assign fft_uncorrectable[0] = 1'b0;
  assign ifft_cosine[0] = '0;
  assign ifft_sine[0] = '0;
  assign ifft_uncorrectable[0] = 1'b0;

  for (genvar stage = 2; stage <= 12; stage += 2) begin : g_twiddle
    localparam int LOG2M = STAGES + 2 - stage;
    localparam int PAIR = stage / 2 - 1;

    logic [1:0][TWIDDLE_WIDTH-1:0] cosine, sine;
    logic [1:0] uncorrectable;

    if (OWN_TWIDDLES) begin : g_own
      lane_twiddle_rom #(.LOG2M(LOG2M)) rom (
        .clk,
        .exponent({ifft_twiddle_exponent[STAGES + 1 - stage][LOG2M-1:0],
                   fft_twiddle_exponent[stage][LOG2M-1:0]}),
        .cosine, .sine, .uncorrectable
      );
    end else begin : g_shared
      assign cosine = {twiddle_in.ifft_cosine[PAIR], twiddle_in.fft_cosine[PAIR]};
      assign sine = {twiddle_in.ifft_sine[PAIR], twiddle_in.fft_sine[PAIR]};
      assign uncorrectable = {twiddle_in.ifft_uncorrectable[PAIR], twiddle_in.fft_uncorrectable[PAIR]};
    end

    assign {ifft_cosine[STAGES + 1 - stage], fft_cosine[stage]} = cosine;
    assign {ifft_sine[STAGES + 1 - stage], fft_sine[stage]} = sine;
    assign {ifft_uncorrectable[STAGES + 1 - stage], fft_uncorrectable[stage]} = uncorrectable;

    assign twiddle_out.fft_cosine[PAIR] = cosine[0];
    assign twiddle_out.ifft_cosine[PAIR] = cosine[1];
    assign twiddle_out.fft_sine[PAIR] = sine[0];
    assign twiddle_out.ifft_sine[PAIR] = sine[1];
    assign twiddle_out.fft_uncorrectable[PAIR] = uncorrectable[0];
    assign twiddle_out.ifft_uncorrectable[PAIR] = uncorrectable[1];
  end

  assign fft_ctrl[0] = ctrl_input;
  assign fft_re[0] = input_re;
  assign fft_im[0] = input_im;
  assign fft_exponent[0] = '0;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_fft
    lane_ctrl_t butterfly_ctrl, rotator_ctrl;
    logic signed [FFT_WIDTH-1:0] butterfly_re, butterfly_im, rotator_re, rotator_im;
    exponent_t butterfly_exponent, rotator_exponent;

    lane_sdf_stage #(
      .INVERSE(1'b0), .STAGE(stage),
      .DATA_WIDTH(FFT_WIDTH), .STORE_WIDTH(FFT_WIDTH), .OUT_WIDTH(FFT_WIDTH),
      .SHIFT_11(fft_shift(11, stage)), .SHIFT_12(fft_shift(12, stage)), .SHIFT_13(fft_shift(13, stage))
    ) butterfly (
      .clk, .reset,
      .ctrl_in(fft_ctrl[stage - 1]),
      .re_in(FFT_WIDTH'(fft_re[stage - 1])), .im_in(FFT_WIDTH'(fft_im[stage - 1])),
      .exponent_in(fft_exponent[stage - 1]),
      .ctrl_out(butterfly_ctrl),
      .re_out(butterfly_re), .im_out(butterfly_im), .exponent_out(butterfly_exponent),
      .parity_error(parity_events[stage - 1]), .error_tag(parity_tags[stage - 1])
    );

    if (stage < STAGES) begin : g_rotate
      localparam int LOG2M = (stage % 2 == 0) ? STAGES + 2 - stage : 3;
      logic [LOG2M-1:0] twiddle_exponent;

      lane_rotator #(
        .INVERSE(1'b0), .STAGE(stage),
        .IN_WIDTH(FFT_WIDTH), .OUT_WIDTH(FFT_WIDTH), .LOG2M(LOG2M)
      ) rotator (
        .clk, .reset,
        .ctrl_in(butterfly_ctrl),
        .re_in(butterfly_re), .im_in(butterfly_im), .exponent_in(butterfly_exponent),
        .ctrl_out(rotator_ctrl),
        .re_out(rotator_re), .im_out(rotator_im), .exponent_out(rotator_exponent),
        .twiddle_exponent,
        .twiddle_cosine(fft_cosine[stage]), .twiddle_sine(fft_sine[stage]),
        .twiddle_uncorrectable(fft_uncorrectable[stage]),
        .store_error(twiddle_events[stage - 1]), .error_tag(twiddle_tags[stage - 1])
      );

      assign fft_twiddle_exponent[stage] = LOG2N_MAX'(twiddle_exponent);
    end else begin : g_last
      assign rotator_ctrl = butterfly_ctrl;
      assign rotator_re = butterfly_re;
      assign rotator_im = butterfly_im;
      assign rotator_exponent = butterfly_exponent;
      assign twiddle_events[stage - 1] = 1'b0;
      assign twiddle_tags[stage - 1] = '0;
      assign fft_twiddle_exponent[stage] = '0;
    end

    if (fft_has_bfp(stage)) begin : g_bfp
      lane_ctrl_t bfp_ctrl;
      logic signed [FFT_WIDTH-1:0] bfp_re, bfp_im;
      exponent_t bfp_exponent;

      lane_bfp #(.STAGE(stage)) bfp (
        .clk, .reset,
        .ctrl_in(rotator_ctrl),
        .re_in(rotator_re), .im_in(rotator_im), .exponent_in(rotator_exponent),
        .ctrl_out(bfp_ctrl),
        .re_out(bfp_re), .im_out(bfp_im), .exponent_out(bfp_exponent),
        .parity_error(bfp_events[stage / 2 - 2]), .error_tag(bfp_tags[stage / 2 - 2])
      );

      assign fft_ctrl[stage] = bfp_ctrl;
      assign fft_re[stage] = BUS'(bfp_re);
      assign fft_im[stage] = BUS'(bfp_im);
      assign fft_exponent[stage] = bfp_exponent;
    end else begin : g_direct
      assign fft_ctrl[stage] = rotator_ctrl;
      assign fft_re[stage] = BUS'(rotator_re);
      assign fft_im[stage] = BUS'(rotator_im);
      assign fft_exponent[stage] = rotator_exponent;
    end
  end

  assign fft_twiddle_exponent[0] = '0;
  assign ifft_twiddle_exponent[0] = '0;

  // replica product
  lane_ctrl_t replica_ctrl;
  logic signed [IFFT_IN_WIDTH-1:0] replica_re, replica_im;
  exponent_t replica_exponent;
  logic replica_event;
  logic [TAG_BITS-1:0] replica_tag;

  lane_replica replica (
    .clk, .reset,
    .ctrl_in(fft_ctrl[STAGES]),
    .re_in(FFT_WIDTH'(fft_re[STAGES])), .im_in(FFT_WIDTH'(fft_im[STAGES])),
    .exponent_in(fft_exponent[STAGES]),
    .ctrl_out(replica_ctrl),
    .re_out(replica_re), .im_out(replica_im), .exponent_out(replica_exponent),
    .replica_address, .replica_read, .replica_data, .replica_error,
    .store_error(replica_event), .error_tag(replica_tag)
  );

  // look-ahead alignment
  lane_ctrl_t align_ctrl;
  logic signed [IFFT_IN_WIDTH-1:0] align_re, align_im;
  exponent_t align_exponent;
  logic align_event;
  logic [TAG_BITS-1:0] align_tag;

  lane_align align (
    .clk, .reset,
    .ctrl_in(replica_ctrl),
    .re_in(replica_re), .im_in(replica_im), .exponent_in(replica_exponent),
    .ctrl_out(align_ctrl),
    .re_out(align_re), .im_out(align_im), .exponent_out(align_exponent),
    .parity_error(align_event), .error_tag(align_tag)
  );

  // IFFT
  lane_ctrl_t ifft_ctrl [STAGES + 1];
  bus_t ifft_re [STAGES + 1];
  bus_t ifft_im [STAGES + 1];
  exponent_t ifft_exponent [STAGES + 1];

  assign ifft_ctrl[0] = align_ctrl;
  assign ifft_re[0] = BUS'(align_re);
  assign ifft_im[0] = BUS'(align_im);
  assign ifft_exponent[0] = align_exponent;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_ifft
    localparam int IN = ifft_in(stage);
    localparam int OUT = ifft_out(stage);
    localparam int DATA = (stage == 1) ? IN : IN + 1;
    localparam int STORE = (IN > OUT) ? IN : OUT;

    lane_ctrl_t rotator_ctrl, butterfly_ctrl;
    logic signed [DATA-1:0] rotator_re, rotator_im;
    logic signed [OUT-1:0] butterfly_re, butterfly_im;
    exponent_t rotator_exponent, butterfly_exponent;

    if (stage > 1) begin : g_rotate
      localparam int LOG2M = (stage % 2 == 0) ? stage + 1 : 3;
      logic [LOG2M-1:0] twiddle_exponent;

      lane_rotator #(
        .INVERSE(1'b1), .STAGE(stage),
        .IN_WIDTH(IN), .OUT_WIDTH(DATA), .LOG2M(LOG2M)
      ) rotator (
        .clk, .reset,
        .ctrl_in(ifft_ctrl[stage - 1]),
        .re_in(IN'(ifft_re[stage - 1])), .im_in(IN'(ifft_im[stage - 1])),
        .exponent_in(ifft_exponent[stage - 1]),
        .ctrl_out(rotator_ctrl),
        .re_out(rotator_re), .im_out(rotator_im), .exponent_out(rotator_exponent),
        .twiddle_exponent,
        .twiddle_cosine(ifft_cosine[stage]), .twiddle_sine(ifft_sine[stage]),
        .twiddle_uncorrectable(ifft_uncorrectable[stage]),
        .store_error(twiddle_events[STAGES + stage - 1]),
        .error_tag(twiddle_tags[STAGES + stage - 1])
      );

      assign ifft_twiddle_exponent[stage] = LOG2N_MAX'(twiddle_exponent);
    end else begin : g_first
      assign rotator_ctrl = ifft_ctrl[0];
      assign rotator_re = DATA'(ifft_re[0]);
      assign rotator_im = DATA'(ifft_im[0]);
      assign rotator_exponent = ifft_exponent[0];
      assign twiddle_events[STAGES] = 1'b0;
      assign twiddle_tags[STAGES] = '0;
      assign ifft_twiddle_exponent[stage] = '0;
    end

    lane_sdf_stage #(
      .INVERSE(1'b1), .STAGE(stage),
      .DATA_WIDTH(DATA), .STORE_WIDTH(STORE), .OUT_WIDTH(OUT),
      .SHIFT_11(IFFT_SHIFT[stage]), .SHIFT_12(IFFT_SHIFT[stage]), .SHIFT_13(IFFT_SHIFT[stage])
    ) butterfly (
      .clk, .reset,
      .ctrl_in(rotator_ctrl),
      .re_in(rotator_re), .im_in(rotator_im), .exponent_in(rotator_exponent),
      .ctrl_out(butterfly_ctrl),
      .re_out(butterfly_re), .im_out(butterfly_im), .exponent_out(butterfly_exponent),
      .parity_error(parity_events[STAGES + stage - 1]),
      .error_tag(parity_tags[STAGES + stage - 1])
    );

    assign ifft_ctrl[stage] = butterfly_ctrl;
    assign ifft_re[stage] = BUS'(butterfly_re);
    assign ifft_im[stage] = BUS'(butterfly_im);
    assign ifft_exponent[stage] = butterfly_exponent;
  end

  // line flags by pass tag
  localparam int EVENTS = 2 * STAGES + 5 + 2;
  localparam int STORE_EVENTS = 2 * STAGES + 1;

  logic [EVENTS-1:0] parity_seen;
  logic [EVENTS-1:0][TAG_BITS-1:0] parity_seen_tag;
  logic [STORE_EVENTS-1:0] store_seen;
  logic [STORE_EVENTS-1:0][TAG_BITS-1:0] store_seen_tag;
  logic count_seen;
  logic [TAG_BITS-1:0] count_seen_tag;
  logic [FLAG_BITS-1:0] line_flags [1 << TAG_BITS];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      parity_seen <= '0;
      store_seen <= '0;
      count_seen <= 1'b0;
      parity_seen_tag <= '0;
      store_seen_tag <= '0;
      count_seen_tag <= '0;
    end else begin
      parity_seen <= {align_event, input_parity_error, bfp_events, parity_events};
      parity_seen_tag <= {align_tag, ctrl_read.tag, bfp_tags, parity_tags};
      store_seen <= {replica_event, twiddle_events};
      store_seen_tag <= {replica_tag, twiddle_tags};
      count_seen <= input_count_error;
      count_seen_tag <= ctrl_read.tag;
    end

  logic [(1 << TAG_BITS)-1:0] parity_hit, store_hit, count_hit;

  always_comb
    for (int tag = 0; tag < (1 << TAG_BITS); tag++) begin
      parity_hit[tag] = 1'b0;
      store_hit[tag] = 1'b0;
      for (int event_index = 0; event_index < EVENTS; event_index++)
        if (parity_seen[event_index] && parity_seen_tag[event_index] == TAG_BITS'(tag))
          parity_hit[tag] = 1'b1;
      for (int event_index = 0; event_index < STORE_EVENTS; event_index++)
        if (store_seen[event_index] && store_seen_tag[event_index] == TAG_BITS'(tag))
          store_hit[tag] = 1'b1;
      count_hit[tag] = count_seen && count_seen_tag == TAG_BITS'(tag);
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      for (int tag = 0; tag < (1 << TAG_BITS); tag++) line_flags[tag] <= '0;
    end else begin
      for (int tag = 0; tag < (1 << TAG_BITS); tag++)
        if (pass_start && input_tag + 1'b1 == TAG_BITS'(tag)) begin
          line_flags[tag] <= '0;
        end else begin
          if (parity_hit[tag]) line_flags[tag][FLAG_PARITY] <= 1'b1;
          if (store_hit[tag]) line_flags[tag][FLAG_STORE_DOUBLE] <= 1'b1;
          if (count_hit[tag]) line_flags[tag][FLAG_COUNT] <= 1'b1;
        end
    end

  // output
  lane_ctrl_t ctrl_1, ctrl_2;
  bus_t re_1, im_1, re_2, im_2;
  exponent_t exponent_1, exponent_2;
  logic [BIN_BITS-1:0] bin, bin_next;
  logic [3:0] line_log2n;

  assign bin_next = ctrl_2.first ? '0 : bin + 1'b1;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      ctrl_1 <= '0;
      ctrl_2 <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_flags <= '0;
      bin <= '0;
      line_log2n <= 4'd13;
    end else begin
      ctrl_1 <= ifft_ctrl[STAGES];
      ctrl_2 <= ctrl_1;
      out_valid <= ctrl_2.valid;
      out_first <= ctrl_2.first;
      bin <= bin_next;
      if (ctrl_2.first) line_log2n <= ctrl_2.log2n;
      out_last <= ctrl_2.valid
                  && bin_next == BIN_BITS'((1 << (ctrl_2.first ? ctrl_2.log2n : line_log2n)) - 1);
      out_flags <= line_flags[ctrl_2.tag];
    end

  always_ff @(posedge clk) begin
    re_1 <= ifft_re[STAGES];
    im_1 <= ifft_im[STAGES];
    exponent_1 <= ifft_exponent[STAGES];
    re_2 <= re_1;
    im_2 <= im_1;
    exponent_2 <= exponent_1;
    out.re <= IFFT_OUT_WIDTH'(re_2);
    out.im <= IFFT_OUT_WIDTH'(im_2);
    out_exponent <= exponent_2;
  end

  assign out.bin = bin;

endmodule
