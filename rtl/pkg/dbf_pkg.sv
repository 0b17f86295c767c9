// Shared sizes, stream formats and descriptors of the beamformer
package dbf_pkg;

  // channels and sizes
  localparam int CHANNELS      = 8;
  localparam int LANES         = 2;
  localparam int PASSES        = 4;
  localparam int SAMPLE_BITS   = 12;
  localparam int WINDOW_MAX    = 6600;
  localparam int LOG2N_MAX     = 13;
  localparam int N_MAX         = 1 << LOG2N_MAX;
  localparam int BIN_BITS      = LOG2N_MAX;

  // processing clock schedule, in 100 MHz cycles from the interval start
  localparam int PROC_HZ             = 100_000_000;
  localparam int START_COMPRESS      = 42_500;
  localparam int PASS_SPACING        = 9_000;
  localparam int START_DEPART        = 95_000;
  localparam int MIN_START_SPACING   = 49_500;
  localparam int STAMP_BITS          = 32;

  // lane framing, 8b/10b control and data characters
  localparam logic [7:0] SYM_IDLE    = 8'hBC;   // K28.5
  localparam logic [7:0] SYM_SOH     = 8'hFB;   // K27.7
  localparam logic [7:0] SYM_SOD     = 8'h5C;   // K28.2
  localparam logic [7:0] SYM_EOF     = 8'hFD;   // K29.7
  localparam logic [7:0] SYM_TRAIN   = 8'hB5;   // D21.5
  localparam int HEADER_BYTES        = 12;
  localparam int TRAIN_SYMBOLS_MIN   = 64;
  localparam int IDLE_SYMBOLS_MIN    = 8;

  typedef struct packed {
    logic [31:0] pulse_count;
    logic [15:0] window;
    logic [7:0]  log2n;
    logic [7:0]  replica;
    logic [7:0]  weight_set;
    logic [7:0]  reserved;
  } header_t;

  typedef struct packed {
    logic signed [SAMPLE_BITS-1:0] i;
    logic signed [SAMPLE_BITS-1:0] q;
  } iq12_t;

  // capture to corner turn, capture clock
  typedef struct packed {
    logic        first;
    logic        last;
    logic [1:0]  parity;     // even parity, bit 1 of i and bit 0 of q
    iq12_t       sample;
  } capture_word_t;

  // SRAM map, 72-bit words of 64 data and 8 check bits
  localparam int SRAM_ADDR_BITS      = 20;
  localparam int SRAM_DATA_BITS      = 64;
  localparam int SRAM_CHECK_BITS     = 8;
  localparam int SRAM_HALF_WORDS     = 32'h8000;
  localparam int SRAM_CHANNEL_WORDS  = 32'h1000;
  localparam int SRAM_LIBRARY_BASE   = 32'h10000;
  localparam int SRAM_INDEX_BASE     = 32'h10000;   // replica index, 256 entries
  localparam int SRAM_WEIGHT_INDEX   = 32'h10100;   // weight set index, 256 entries
  localparam int SRAM_MODE_TABLE     = 32'h10200;   // mode table, 16 entries
  localparam int SRAM_LIBRARY_DATA   = 32'h10400;
  localparam int GROUP_SAMPLES       = 8;
  localparam int GROUP_WORDS         = 3;

  // replica index entry, one 64-bit word
  typedef struct packed {
    logic [7:0]         reserved;
    logic [3:0]         log2n;
    logic signed [7:0]  norm_exponent;
    logic [13:0]        length;
    logic [19:0]        address;
    logic [9:0]         reserved_low;
  } replica_entry_t;

  // weight set entry, one 64-bit word
  typedef struct packed {
    logic [27:0]        reserved;
    logic [3:0]         spacing_log2;
    logic [11:0]        breakpoints;
    logic [19:0]        address;
  } weight_entry_t;

  // compression lane arithmetic
  localparam bit ROUND_HALF_EVEN     = 1'b1;   // every rounding, ties to even
  localparam int FFT_WIDTH           = 19;
  localparam int FFT_INPUT_FRAC      = 3;
  localparam int TWIDDLE_WIDTH       = 18;
  localparam int TWIDDLE_FRAC        = 16;
  localparam int BFP_TARGET          = 15;
  localparam int REPLICA_WIDTH       = 16;
  localparam int REPLICA_SHIFT       = 14;
  localparam int EXPONENT_BITS       = 6;
  localparam int IFFT_IN_WIDTH       = 20;

  // IFFT input: samples aligned to one exponent per block of this many
  localparam int ALIGN_BLOCK         = 1024;

  // The per-stage tables are constant functions of the stage (1..13), not array
  // parameters, because Icarus cannot read unpacked array parameters.

  // FFT right shift after the butterfly, 8,192-point mode only
  function automatic int fft_shift_8192(input int stage);
    case (stage)
      4:       return 1;
      default: return 0;
    endcase
  endfunction

  // IFFT output width and right shift after the butterfly
  function automatic int ifft_width(input int stage);
    case (stage)
      1, 2:    return 21;
      3, 4:    return 22;
      5, 6:    return 23;
      7, 8:    return 24;
      default: return 25;
    endcase
  endfunction

  function automatic int ifft_shift(input int stage);
    case (stage)
      1, 3, 5, 7, 9: return 0;
      default:       return 1;
    endcase
  endfunction

  localparam int IFFT_OUT_WIDTH      = 25;

  // normalizer, weights and beam
  localparam int WEIGHT_WIDTH        = 18;
  localparam int WEIGHT_FRAC         = 16;
  localparam int NORM_WIDTH          = 24;
  localparam int BEAM_FRAC           = 8;
  localparam int BEAM_WIDTH          = 16 + 1 + BEAM_FRAC;
  localparam int OUTPUT_BITS         = 16;

  // compression lane output, processing clock
  typedef struct packed {
    logic [BIN_BITS-1:0]               bin;
    logic signed [IFFT_OUT_WIDTH-1:0]  re;
    logic signed [IFFT_OUT_WIDTH-1:0]  im;
  } lane_out_t;

  // line flags, header and trailer
  typedef enum int unsigned {
    FLAG_WRAP            = 0,   // W + L - 1 > N
    FLAG_LEFT_LOST       = 1,
    FLAG_RIGHT_LOST      = 2,
    FLAG_LANE_DISAGREE   = 3,
    FLAG_NOT_STAGED      = 4,
    FLAG_SRAM_DOUBLE     = 5,
    FLAG_PARITY          = 6,
    FLAG_COUNT           = 7,   // FIFO not empty or count wrong at pass end
    FLAG_LINE_DOUBLE     = 8,
    FLAG_STORE_DOUBLE    = 9,
    FLAG_SATURATED       = 10,
    FLAG_HEADER_INVALID  = 11
  } flag_bit_e;
  localparam int FLAG_BITS = 16;

  // interval descriptor, control to processing and SRAM domains
  typedef struct packed {
    logic [31:0]             pulse_count;
    logic [12:0]             window;
    logic [7:0]              log2n;
    logic [7:0]              replica;
    logic [7:0]              weight_set;
    logic [13:0]             replica_length;
    logic signed [7:0]       norm_exponent;
    logic [19:0]             replica_address;
    logic [19:0]             weight_address;
    logic [3:0]              weight_spacing_log2;
    logic [CHANNELS-1:0]     channel_live;
    logic [FLAG_BITS-1:0]    flags;
    logic                    half;
    logic [STAMP_BITS-1:0]   start_stamp;
  } interval_t;

  // XNOR LFSR timers of up to 16 bits, shifting up, with the taps as a mask. A
  // narrower timer keeps the low bits. Zero is a legal state, so a timer starts there.
  function automatic logic [15:0] lfsr_step(input logic [15:0] state, input logic [15:0] taps);
    return {state[14:0], ~^(state & taps)};
  endfunction

  // The steps run in blocks of 256, because the Verilator constant evaluator gives
  // up on a loop of more than about 16,000 passes.
  function automatic logic [15:0] lfsr_state(input logic [15:0] taps, input int steps);
    logic [15:0] state;
    state = '0;
    for (int block = 0; block < steps / 256; block++)
      for (int step = 0; step < 256; step++)
        state = lfsr_step(state, taps);
    for (int step = 0; step < steps % 256; step++)
      state = lfsr_step(state, taps);
    return state;
  endfunction

  // A count that one event raises and another lowers in the same cycle, chosen
  // between its two neighbours, so that neither event enters a carry chain.
  function automatic logic [15:0] up_down(input logic [15:0] value, input logic up, input logic down);
    if (up && !down) return value + 16'd1;
    if (down && !up) return value - 16'd1;
    return value;
  endfunction

endpackage
