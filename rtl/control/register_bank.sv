// Register bank of one control copy
//
// Every writable register lives in the state vector. The next state is computed from
// the voted state, so three copies with a majority voter on their state repair an
// upset within one cycle. Reads and the library request are taken from the voted
// state outside the copies. A library strobe raises a request for one cycle, and the
// SRAM side either takes it or it is dropped and flagged in LIBRARY_STATUS. A write
// that was taken is held as pending until the SRAM side reports it issued, and it is
// flagged as dropped if the SRAM reset ends first. The status of the last read-back,
// the refused and lost flags and the scrubber's progress are kept here too.
module register_bank
  import dbf_pkg::*;
  import control_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset,

  input  bank_state_t                        voted,
  output bank_state_t                        state,

  // SPI port writes
  input  logic                               write_valid,
  input  logic [15:0]                        write_address,
  input  logic [31:0]                        write_data,

  // library window to the SRAM domain
  input  logic                               host_ready,
  input  logic                               host_response_valid,
  input  logic                               host_response_corrected,
  input  logic                               host_response_double,
  input  logic [7:0]                         host_response_syndrome,
  input  logic                               sram_resetting,
  input  logic                               writes_issued,

  // scrubber's progress from the SRAM domain
  input  logic                               scrub_valid,
  input  logic [19:0]                        scrub_address,
  input  logic [31:0]                        scrub_passes
);

  // The SRAM side refuses a request below the library region and does not answer
  // it, so the refusal is flagged here by the same rule.
  wire library_taken = voted.request && host_ready;
  wire library_below = !at_least(32'(voted.library_address), SRAM_LIBRARY_BASE);
  wire status_write  = write_valid && write_address == REG_LIBRARY_STATUS;
  wire write_taken   = library_taken && voted.request_write && !library_below;

  // A strobe is not raised while a write is pending or the SRAM domain is in reset.
  wire strobe_refused = voted.write_pending || sram_resetting;

  bank_state_t next;

  // next state
  always_comb begin
    next = voted;
    next.request = 1'b0;

    if (voted.soft_reset_count != '0)
      next.soft_reset_count = voted.soft_reset_count - 4'd1;

    // A request lives for one cycle, taken or dropped. The address step enters the
    // adder as its carry, so no multiplexer picks between the sum and the old address.
    if (voted.request && !host_ready)
      next.dropped = 1'b1;
    next.library_address = voted.library_address + 20'(voted.request && host_ready && voted.request_write);

    if (write_valid)
      case (write_address)
        REG_CONTROL:
          if (write_data[0]) next.soft_reset_count = 4'(SOFT_RESET_CYCLES - 1);
        REG_LIBRARY_ADDRESS:
          next.library_address = write_data[19:0];
        REG_LIBRARY_DATA_LOW:
          next.library_low = write_data;
        REG_LIBRARY_DATA_HIGH: begin
          next.library_high  = write_data;
          next.request       = !strobe_refused;
          next.request_write = 1'b1;
          if (strobe_refused) next.dropped = 1'b1;
        end
        REG_LIBRARY_READ: begin
          next.request       = !strobe_refused;
          next.request_write = 1'b0;
          if (strobe_refused) next.dropped = 1'b1;
        end
        REG_LIBRARY_STATUS:
          next.dropped = 1'b0;
        default: ;
      endcase

    // The SRAM side toggles writes_issued with every host write that it issues. A
    // write still pending when the SRAM reset has ended was dropped there. That
    // reset ends at least one SRAM cycle after the last issue, and the decision waits
    // one more control cycle, so that the toggle has crossed whichever synchronizer
    // resolves late.
    next.sram_resetting_seen = {voted.sram_resetting_seen[0], sram_resetting};
    if (write_taken) begin
      next.write_pending = 1'b1;
      next.write_mark    = writes_issued;
    end else if (writes_issued != voted.write_mark) begin
      next.write_pending = 1'b0;
    end else if (voted.write_pending && voted.sram_resetting_seen == 2'b10) begin
      next.write_pending = 1'b0;
      next.dropped       = 1'b1;
    end

    // read-back status, loaded with the word of a read still pending
    if (host_response_valid && voted.read_pending) begin
      next.read_syndrome      = host_response_syndrome;
      next.read_corrected     = host_response_corrected;
      next.read_uncorrectable = host_response_double;
    end

    // A read that the SRAM side has taken is lost if that domain is reset before the
    // word comes back. Refused and lost requests are held until LIBRARY_STATUS is
    // written.
    if (host_response_valid || sram_resetting)
      next.read_pending = 1'b0;
    else if (library_taken && !voted.request_write && !library_below)
      next.read_pending = 1'b1;

    if (library_taken && library_below)
      next.read_refused = 1'b1;
    else if (status_write)
      next.read_refused = 1'b0;

    if (voted.read_pending && sram_resetting && !host_response_valid)
      next.read_lost = 1'b1;
    else if (status_write)
      next.read_lost = 1'b0;

    // scrubber's progress, loaded whole from each transfer
    if (scrub_valid) begin
      next.scrub_address = scrub_address;
      next.scrub_passes  = scrub_passes;
    end

    // Registered, so the soft reset leaves the domain from one voter bit and no
    // decoding of the count can glitch it.
    next.soft_reset = next.soft_reset_count != '0;
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

endmodule
