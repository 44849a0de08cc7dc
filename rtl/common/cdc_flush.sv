// One side of the crossing FIFO flush handshake.
module cdc_flush (
  input  logic clk,
  input  logic rst,
  input  logic own_zero,                  // own pointer is zero
  input  logic other_zero,                // synchronised partner pointer is zero
  input  logic other_request,             // partner flags, not synchronised
  input  logic other_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic clear,                     // hold own pointer at zero
  output logic active,
  output logic flushed                    // first active cycle after a flush
);

  logic request_seen;
  logic acknowledge_seen;
  logic was_active;

  sync_bit #(.WIDTH(2)) flag_sync (
    .clk(clk), .rst(rst),
    .async_in({other_request, other_acknowledge}),
    .sync_out({request_seen, acknowledge_seen})
  );

  // The own pointer is cleared only once the partner shows a flag, because the
  // partner has stopped reading it by then.
  assign clear  = request_seen || acknowledge_seen;
  assign active = !request && !acknowledge && !request_seen && !acknowledge_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request     <= 1'b1;
      acknowledge <= 1'b0;
      was_active  <= 1'b0;
    end else begin
      if (request && acknowledge_seen && own_zero && other_zero) request <= 1'b0;

      if (request_seen)                  acknowledge <= 1'b1;
      else if (acknowledge && other_zero) acknowledge <= 1'b0;

      was_active <= active;
    end
  end

  assign flushed = active && !was_active;

endmodule
