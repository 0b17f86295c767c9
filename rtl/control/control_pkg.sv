// Register map and timing constants of the control unit
package control_pkg;

  import dbf_pkg::*;

  // SPI frame
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ  = 8'h03;

  // register addresses
  localparam logic [15:0] REG_IDENTIFICATION     = 16'h0000;
  localparam logic [15:0] REG_VERSION            = 16'h0001;
  localparam logic [15:0] REG_CONTROL            = 16'h0002;
  localparam logic [15:0] REG_STATUS             = 16'h0003;
  localparam logic [15:0] REG_SRAM_CORRECTED     = 16'h0010;
  localparam logic [15:0] REG_SRAM_UNCORRECTABLE = 16'h0011;
  localparam logic [15:0] REG_RAM_CORRECTED      = 16'h0012;
  localparam logic [15:0] REG_RAM_UNCORRECTABLE  = 16'h0013;
  localparam logic [15:0] REG_VOTER_REPAIRS      = 16'h0014;
  localparam logic [15:0] REG_FLAGGED_LINES      = 16'h0015;
  localparam logic [15:0] REG_LIBRARY_ADDRESS    = 16'h0020;
  localparam logic [15:0] REG_LIBRARY_DATA_LOW   = 16'h0021;
  localparam logic [15:0] REG_LIBRARY_DATA_HIGH  = 16'h0022;
  localparam logic [15:0] REG_LIBRARY_READ       = 16'h0023;
  localparam logic [15:0] REG_LIBRARY_READ_LOW   = 16'h0024;
  localparam logic [15:0] REG_LIBRARY_READ_HIGH  = 16'h0025;
  localparam logic [15:0] REG_LIBRARY_STATUS     = 16'h0026;
  localparam logic [15:0] REG_SCRUB_ADDRESS      = 16'h0030;
  localparam logic [15:0] REG_SCRUB_PASSES       = 16'h0031;

  localparam logic [31:0] IDENTIFICATION = 32'h4442_4631;
  localparam logic [31:0] VERSION        = 32'h0001_0000;

  // counters, in register order from REG_SRAM_CORRECTED
  localparam int COUNTERS            = 6;
  localparam int COUNT_SRAM_CORRECTED     = 0;
  localparam int COUNT_SRAM_UNCORRECTABLE = 1;
  localparam int COUNT_RAM_CORRECTED      = 2;
  localparam int COUNT_RAM_UNCORRECTABLE  = 3;
  localparam int COUNT_VOTER_REPAIRS      = 4;
  localparam int COUNT_FLAGGED_LINES      = 5;
  localparam int EVENT_BITS          = 8;

  // LIBRARY_STATUS bits
  localparam int LIBRARY_CORRECTED     = 1;
  localparam int LIBRARY_UNCORRECTABLE = 2;
  localparam int LIBRARY_DROPPED       = 3;
  localparam int LIBRARY_REFUSED       = 4;
  localparam int LIBRARY_LOST          = 5;
  localparam int LIBRARY_SYNDROME      = 8;

  // control clock cycles, 55 MHz
  localparam int SOFT_RESET_CYCLES   = 16;
  localparam int COLLECT_CYCLES      = 1_100;     // 20 us for every lane's header
  localparam int LOSS_CYCLES         = 64;        // 1.16 us without a clock toggle
  localparam int RETURN_CYCLES       = 5_500;     // 100 us of clean clock before release

  // The copies keep the low 17 bits of a stamp, which wrap every 1.31 ms. A start is
  // compared with the last one only while since_start has not saturated (596 us), and
  // the full start stamp is rebuilt from the epoch, the upper timebase bits sent with
  // every start of header.
  localparam int SHORT_STAMP_BITS    = 17;
  localparam int EPOCH_BITS          = STAMP_BITS - SHORT_STAMP_BITS + 2;
  localparam int SINCE_START_BITS    = 15;

  // State of the register bank, one copy, with every LIBRARY_STATUS bit. The upset
  // counters and the library read-back word are held once outside the copies, because
  // an upset there changes only the value that the host reads. Fields added later go
  // on top, so that the bit numbers of the upset tables keep their fields.
  typedef struct packed {
    logic                       write_pending;
    logic                       write_mark;
    logic [1:0]                 sram_resetting_seen;
    logic [31:0]                scrub_passes;
    logic [19:0]                scrub_address;
    logic                       read_pending;
    logic [7:0]                 read_syndrome;
    logic                       read_corrected;
    logic                       read_uncorrectable;
    logic                       read_refused;
    logic                       read_lost;
    logic [19:0]                library_address;
    logic [31:0]                library_low;
    logic [31:0]                library_high;
    logic                       dropped;
    logic                       request;
    logic                       request_write;
    logic [3:0]                 soft_reset_count;
    logic                       soft_reset;
  } bank_state_t;

  // registers held once, outside the copies
  typedef struct packed {
    logic [COUNTERS-1:0][31:0]  counters;
    logic [63:0]                read_word;
  } host_status_t;

  // Header byte and lane stamp on their way into the copies. They load anew every
  // cycle, so three registers beside the feeder's multiplexers and a voter protect
  // them without feedback.
  typedef struct packed {
    logic [7:0]                  header_byte;
    logic                        offered_valid;
    logic [SHORT_STAMP_BITS-1:0] offered_stamp;
  } feed_t;

  // Inputs from other clock domains that every copy synchronizes on its own. They
  // are voted like the state but left out of the parity, because the three
  // synchronizers may see an edge a cycle apart.
  typedef struct packed {
    logic [7:0]                 trained;
    logic [1:0]                 slot_busy;
    logic                       timebase_restart;
    logic                       sram_resetting;
    logic                       host_writes_issued;
  } synced_t;

  // Value at least a constant, taken bit by bit from the bottom. Synthesis turns a
  // relational operator into a carry chain, whereas this folds into a few LUTs once
  // the limit is a constant.
  function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
    logic result;
    result = 1'b1;
    for (int position = 0; position < 32; position++)
      result = (value[position] & ~limit[position]) | (~(value[position] ^ limit[position]) & result);
    return result;
  endfunction

  // Register read from the voted bank state. Every register sits below 0x40, so the
  // word comes from a table of 64 picked by the low six address bits, in groups of
  // sixteen. That maps to a smaller multiplexer than a compare of the whole address
  // for every register.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] read_register(input bank_state_t bank, input host_status_t host,
                                                input logic [15:0] address,
                                                input logic [1:0] side_lost, input logic [7:0][1:0] training,
                                                input logic golden_image);
    logic [31:0]      status, library_status;
    logic [64*32-1:0] words;
    logic [16*32-1:0] group;
    status = '0;
    status[1:0] = side_lost;
    for (int lane = 0; lane < 8; lane++)
      status[16 + 2*lane +: 2] = training[lane];
    library_status = '0;
    library_status[LIBRARY_CORRECTED]     = bank.read_corrected;
    library_status[LIBRARY_UNCORRECTABLE] = bank.read_uncorrectable;
    library_status[LIBRARY_DROPPED]       = bank.dropped;
    library_status[LIBRARY_REFUSED]       = bank.read_refused;
    library_status[LIBRARY_LOST]          = bank.read_lost;
    library_status[LIBRARY_SYNDROME +: 8] = bank.read_syndrome;

    words = '0;
    words[32*REG_IDENTIFICATION[5:0] +: 32]     = IDENTIFICATION;
    words[32*REG_VERSION[5:0] +: 32]            = VERSION;
    words[32*REG_CONTROL[5:0] +: 32]            = {23'd0, golden_image, 8'd0};
    words[32*REG_STATUS[5:0] +: 32]             = status;
    words[32*REG_SRAM_CORRECTED[5:0] +: 32]     = host.counters[COUNT_SRAM_CORRECTED];
    words[32*REG_SRAM_UNCORRECTABLE[5:0] +: 32] = host.counters[COUNT_SRAM_UNCORRECTABLE];
    words[32*REG_RAM_CORRECTED[5:0] +: 32]      = host.counters[COUNT_RAM_CORRECTED];
    words[32*REG_RAM_UNCORRECTABLE[5:0] +: 32]  = host.counters[COUNT_RAM_UNCORRECTABLE];
    words[32*REG_VOTER_REPAIRS[5:0] +: 32]      = host.counters[COUNT_VOTER_REPAIRS];
    words[32*REG_FLAGGED_LINES[5:0] +: 32]      = host.counters[COUNT_FLAGGED_LINES];
    words[32*REG_LIBRARY_ADDRESS[5:0] +: 32]    = {12'd0, bank.library_address};
    words[32*REG_LIBRARY_DATA_LOW[5:0] +: 32]   = bank.library_low;
    words[32*REG_LIBRARY_DATA_HIGH[5:0] +: 32]  = bank.library_high;
    words[32*REG_LIBRARY_READ_LOW[5:0] +: 32]   = host.read_word[31:0];
    words[32*REG_LIBRARY_READ_HIGH[5:0] +: 32]  = host.read_word[63:32];
    words[32*REG_LIBRARY_STATUS[5:0] +: 32]     = library_status;
    words[32*REG_SCRUB_ADDRESS[5:0] +: 32]      = {12'd0, bank.scrub_address};
    words[32*REG_SCRUB_PASSES[5:0] +: 32]       = bank.scrub_passes;

    group = words[16*32*address[5:4] +: 16*32];
    return address[15:6] == '0 ? group[32*address[3:0] +: 32] : '0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // state of the start acceptance, one copy
  typedef enum logic [2:0] {WAIT_HEADER, COLLECT, EVALUATE, SEARCH, SETTLE, SPACING, DECIDE, COMMIT} accept_phase_e;

  // accepted interval, the descriptor fields that start acceptance fills
  typedef struct packed {
    logic [31:0]           pulse_count;
    logic [12:0]           window;
    logic [3:0]            log2n;
    logic [7:0]            replica;
    logic [7:0]            weight_set;
    logic [7:0]            channel_live;
    logic                  left_lost;
    logic                  right_lost;
    logic                  lane_disagree;
    logic                  header_invalid;
    logic                  half;
    logic [STAMP_BITS-1:0] start_stamp;
  } accepted_t;

  // Lanes that carry the same header share one of HEADER_SLOTS slots. A set that
  // outnumbers the other good lanes meets at most three other distinct headers, so
  // four slots always hold it.
  localparam int HEADER_SLOTS = 4;

  // Every slot turns by one header byte a cycle, so byte `rotation` of each slot sits
  // in its low byte. An arriving header is compared and filed one byte a cycle in
  // step with the turn, and the slots need no hold multiplexer. The lane stamps turn
  // the same way, one lane a cycle, with lane `stamp_turn` in stamps[0].
  localparam int SLOT_BYTES = $bits(header_t) / 8;

  // Fields added later go on top, as in bank_state_t, so bits 7-4 of the accepted
  // log2 N byte sit here and bits 3-0 in accepted.
  typedef struct packed {
    logic [3:0]                        candidate_count;
    logic                              collected;
    logic [3:0]                        log2n_upper;
    logic [7:0]                        counted;
    logic                              header_busy;
    logic                              header_active;
    logic                              header_ok;
    logic [7:0]                        header_lanes;
    logic                              header_counted;
    header_t [HEADER_SLOTS-1:0]        slot_header;
    logic [HEADER_SLOTS-1:0]           slot_used;
    logic [3:0]                        rotation;
    logic                              comparing;
    logic [HEADER_SLOTS-1:0]           matching;
    logic [1:0]                        fill_slot;
    logic                              fill_free;
    logic [7:0][1:0]                   lane_slot;
    logic [7:0]                        slotted;
    logic [7:0][SHORT_STAMP_BITS-1:0]  stamps;
    logic [2:0]                        stamp_turn;
    logic [EPOCH_BITS-1:0]             epoch;
    logic [7:0]                        header_valid;
    logic [7:0]                        crc_ok;
    logic [7:0]                        seen;
    accept_phase_e                     phase;
    logic [10:0]                       window_count;
    logic [2:0]                        candidate;
    logic [7:0]                        candidate_mask;
    logic [7:0]                        best_mask;
    logic [3:0]                        best_count;
    logic [1:0]                        best_slot;
    logic [7:0]                        searched_mask;
    logic [1:0]                        found;
    logic [SHORT_STAMP_BITS-1:0]       left_start;
    logic [SHORT_STAMP_BITS-1:0]       right_start;
    logic [SHORT_STAMP_BITS-1:0]       start;
    logic                              spacing_ok;
    logic                              commit_accept;
    logic                              commit_disagree;
    logic                              have_last;
    logic [SINCE_START_BITS-1:0]       since_start;
    logic [SHORT_STAMP_BITS-1:0]       offset;
    logic                              offset_valid;
    logic                              half;
    accepted_t                         accepted;
    logic [1:0]                        pending;
  } accept_state_t;

endpackage
