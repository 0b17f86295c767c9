// SRAM domain for the out-of-context run: both capture sides' packers and links into the corner turn
module sram_domain
  import dbf_pkg::*;
  import capture_pkg::*;
#(
  parameter int REPLICA_LATENCY = 2
) (
  input  logic                       capture_clock [2],
  input  logic                       capture_reset [2],
  input  logic [CHANNELS-1:0]        capture_valid,
  input  capture_word_t              capture_word [CHANNELS],
  output logic [CHANNELS-1:0]        capture_ready,

  input  logic                       sram_clock,
  input  logic                       sram_reset,
  input  logic                       sram_down,
  output logic [19:0]                sram_address,
  output logic                       sram_chip_enable_n,
  output logic                       sram_write_enable_n,
  output logic                       sram_advance_load_n,
  output logic [71:0]                sram_dq_out,
  output logic [71:0]                sram_dq_tristate,
  output logic                       sram_dq_enable,
  input  logic [71:0]                sram_dq_in,

  input  logic                       control_clock,
  input  logic                       control_reset,
  input  logic                       interval_valid,
  input  interval_t                  interval,
  output logic                       interval_ready,
  input  logic                       host_valid,
  input  logic                       host_write,
  input  logic [SRAM_ADDR_BITS-1:0]  host_address,
  input  logic [SRAM_DATA_BITS-1:0]  host_data,
  output logic                       host_ready,
  output logic                       host_busy,
  output logic                       host_response_valid,
  output logic [SRAM_DATA_BITS-1:0]  host_response_data,
  output logic                       host_response_corrected,
  output logic                       host_response_double,
  output logic [SRAM_CHECK_BITS-1:0] host_response_syndrome,
  input  logic                       host_response_ready,

  input  logic                       processing_clock,
  input  logic                       processing_reset,
  input  logic                       stage_valid,
  input  interval_t                  stage_interval,
  output logic                       stage_ready,
  input  logic                       weight_hold,
  input  logic                       replica_reading,
  output logic                       staged_valid,
  output interval_t                  staged_interval,
  input  logic                       staged_ready,
  output logic                       read_report_valid,
  output logic [STAMP_BITS+FLAG_BITS-1:0] read_report,
  input  logic                       read_report_ready,
  output logic [LANES-1:0]           prefetch_valid,
  output capture_word_t              prefetch_word [LANES],
  output logic [1:0]                 prefetch_error [LANES],
  input  logic [LANES-1:0]           prefetch_ready,
  input  logic                       replica_read,
  input  logic [12:0]                replica_address,
  output logic [31:0]                replica_data,
  output logic                       replica_error,
  output logic                       replica_corrected,

  output logic                       weight_write,
  output logic [11:0]                weight_address,
  output logic [35:0]                weight_data,
  output logic                       sram_corrected,
  output logic                       sram_uncorrectable,
  output logic                       host_refused,
  output logic                       host_writes_issued,
  output logic                       store_corrected,
  output logic                       store_uncorrectable,
  output logic [SRAM_ADDR_BITS-1:0]  scrub_address,
  output logic [31:0]                scrub_passes
);

  logic [1:0] side_valid, side_ready, side_held;
  link_word_t side_word [2];

  capture_sides sides (
    .capture_clock, .capture_reset, .capture_valid, .capture_word, .capture_ready,
    .clock(sram_clock), .reset(sram_reset),
    .side_valid, .side_word, .side_ready, .side_held);

  corner_turn #(.REPLICA_LATENCY(REPLICA_LATENCY)) corner (.*);

endmodule
