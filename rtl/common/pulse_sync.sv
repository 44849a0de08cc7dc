// Pulse crossing by four-phase request and acknowledge.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  output logic src_busy,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic pending;
  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  // SOURCE
  sync_bit acknowledge_sync (
    .clk(src_clk), .rst(src_rst), .async_in(acknowledge), .sync_out(acknowledge_seen)
  );

  // Pulses that arrive while a crossing is under way merge into the next one.
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (src_pulse) pending <= 1'b1;
      if (!request && !acknowledge_seen && (pending || src_pulse)) begin
        request <= 1'b1;
        pending <= 1'b0;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  assign src_busy = pending || request || acknowledge_seen;

  // DESTINATION
  sync_bit request_sync (
    .clk(dst_clk), .rst(dst_rst), .async_in(request), .sync_out(request_seen)
  );

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) acknowledge <= 1'b0;
    else         acknowledge <= request_seen;
  end

  assign dst_pulse = request_seen && !acknowledge;

endmodule
