// Request/acknowledge crossing of held data: handshake #(.WIDTH) u (source_* on
// source_clock, destination_* on destination_clock, valid/ready on both sides)
//
// The source register holds the word while a toggle request crosses, and the
// destination reads that held register directly, so only the two toggles are
// synchronized. A reset on either side clears both toggles, asynchronously on the
// other side too, because a toggle pair reset on one side alone would leave a false
// request or a lost acknowledge. Neither side accepts or offers a word in reset.
module handshake #(
  parameter int WIDTH = 32
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,

  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data,
  input  logic             destination_ready
);

  logic source_flush, destination_flush;
  logic destination_reset_at_source, source_reset_at_destination;
  logic request, request_at_destination;
  logic acknowledge, acknowledge_at_source;
  logic [WIDTH-1:0] held;

  // cross resets
  sync_bit #(.RESET_VALUE(1'b1)) source_side_reset (
    .clock(source_clock), .reset(destination_reset), .in(1'b0),
    .out(destination_reset_at_source));
  sync_bit #(.RESET_VALUE(1'b1)) destination_side_reset (
    .clock(destination_clock), .reset(source_reset), .in(1'b0),
    .out(source_reset_at_destination));

  assign source_flush      = source_reset | destination_reset_at_source;
  assign destination_flush = destination_reset | source_reset_at_destination;

  // source side
  sync_bit acknowledge_sync (
    .clock(source_clock), .reset(source_flush), .in(acknowledge),
    .out(acknowledge_at_source));

  // A flush holds source_open low, so that no reset net enters the ready logic.
  logic source_open;

  assign source_ready = source_open && (acknowledge_at_source == request);

  always_ff @(posedge source_clock or posedge source_flush)
    if (source_flush) source_open <= 1'b0;
    else              source_open <= 1'b1;

  always_ff @(posedge source_clock or posedge source_flush)
    if (source_flush) begin
      request <= 1'b0;
      held    <= '0;
    end else if (source_valid && source_ready) begin
      request <= !request;
      held    <= source_data;
    end

  // destination side
  sync_bit request_sync (
    .clock(destination_clock), .reset(destination_flush), .in(request),
    .out(request_at_destination));

  // both toggles are held low in a flush, so the valid needs no flush term
  assign destination_valid = request_at_destination != acknowledge;
  assign destination_data  = held;

  always_ff @(posedge destination_clock or posedge destination_flush)
    if (destination_flush)                           acknowledge <= 1'b0;
    else if (destination_valid && destination_ready) acknowledge <= !acknowledge;

endmodule
