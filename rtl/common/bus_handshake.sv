// Bus crossing by four-phase request and acknowledge with a held data register.
module bus_handshake #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;

  // SOURCE
  sync_bit acknowledge_sync (
    .clk(src_clk), .rst(src_rst), .async_in(acknowledge), .sync_out(acknowledge_seen)
  );

  assign src_ready = !src_rst && !request && !acknowledge_seen;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)                        request <= 1'b0;
    else if (src_valid && src_ready)    request <= 1'b1;
    else if (request && acknowledge_seen) request <= 1'b0;
  end

  // The held register has no reset, so a source reset in the middle of a
  // capture cannot change the bits that the destination samples.
  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) held <= src_data;
  end

  // DESTINATION
  sync_bit request_sync (
    .clk(dst_clk), .rst(dst_rst), .async_in(request), .sync_out(request_seen)
  );

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_data    <= RESET_VALUE;
    end else begin
      acknowledge <= request_seen;
      if (request_seen && !acknowledge) dst_data <= held;
    end
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_valid <= 1'b0;
    else         dst_valid <= request_seen && !acknowledge;
  end

endmodule
