// Common freeze control and status readout of the spy buffers.
module spy_control
  import barwing_pkg::*;
(
  input  logic                 clk,             // wclk
  input  logic                 rst,
  input  logic [HYBRIDS-1:0]   frame_error,
  input  logic [HYBRIDS-1:0]   aligned,
  input  logic [HYBRIDS-1:0]   header_valid,
  input  logic [HYBRIDS-1:0]   header_freeze,
  input  logic [HYBRIDS-1:0]   end_valid,
  input  logic [11:0]          write_pointer [HYBRIDS],
  input  logic [HYBRIDS-1:0]   wrapped,
  output logic                 freeze,
  output logic                 restart,

  input  logic                 read_clk,        // rclk
  input  logic                 read_rst,
  input  logic                 freeze_on_error,
  input  logic                 freeze_on_flag,
  input  logic                 freeze_now,      // pulse
  input  logic                 release_now,     // pulse
  input  logic [4:0]           select,
  input  logic [8:0]           buffer_data [HYBRIDS],
  output logic [8:0]           read_data,       // one read_clk cycle after buffer_data, three after the address
  output logic                 frozen,
  output logic [11:0]          selected_pointer,
  output logic                 selected_wrapped,
  output logic                 status_valid     // pointer and wrapped belong to select
);

  // CONTROL INTO WCLK
  logic [1:0] enable;
  logic       freeze_request;
  logic       release_request;

  sync_bit #(.WIDTH(2)) enable_sync (
    .clk, .rst, .async_in({freeze_on_flag, freeze_on_error}), .sync_out(enable)
  );

  pulse_sync freeze_sync (
    .src_clk(read_clk), .src_rst(read_rst), .src_pulse(freeze_now), .src_busy(),
    .dst_clk(clk), .dst_rst(rst), .dst_pulse(freeze_request)
  );

  pulse_sync release_sync (
    .src_clk(read_clk), .src_rst(read_rst), .src_pulse(release_now), .src_busy(),
    .dst_clk(clk), .dst_rst(rst), .dst_pulse(release_request)
  );

  // FREEZE EVENTS
  logic [HYBRIDS-1:0] was_aligned;
  logic [HYBRIDS-1:0] flagged;
  logic        error_event;
  logic        flag_event;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      was_aligned <= '0;
      flagged     <= '0;
    end else begin
      was_aligned <= aligned;
      for (int link = 0; link < HYBRIDS; link++) begin
        if (header_valid[link])   flagged[link] <= header_freeze[link];
        else if (end_valid[link]) flagged[link] <= 1'b0;
      end
    end
  end

  assign error_event = |(frame_error | (was_aligned & ~aligned));
  assign flag_event  = |(end_valid & flagged);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      freeze  <= 1'b0;
      restart <= 1'b0;
    end else begin
      restart <= release_request;
      if (release_request)
        freeze <= 1'b0;
      else if (freeze_request || (enable[0] && error_event) || (enable[1] && flag_event))
        freeze <= 1'b1;
    end
  end

  // STATUS INTO RCLK
  logic [4:0]  select_seen;
  logic [17:0] status_source;
  logic [17:0] status;

  sync_bit frozen_sync (
    .clk(read_clk), .rst(read_rst), .async_in(freeze), .sync_out(frozen)
  );

  bus_handshake #(.WIDTH(5)) select_crossing (
    .src_clk(read_clk), .src_rst(read_rst), .src_valid(1'b1), .src_ready(), .src_data(select),
    .dst_clk(clk), .dst_rst(rst), .dst_valid(), .dst_data(select_seen)
  );

  always_comb begin
    status_source = {select_seen, 13'd0};
    if (select_seen < 5'(HYBRIDS))
      status_source[12:0] = {wrapped[select_seen], write_pointer[select_seen]};
  end

  bus_handshake #(.WIDTH(18)) status_crossing (
    .src_clk(clk), .src_rst(rst), .src_valid(1'b1), .src_ready(), .src_data(status_source),
    .dst_clk(read_clk), .dst_rst(read_rst), .dst_valid(), .dst_data(status)
  );

  assign selected_pointer = status[11:0];
  assign selected_wrapped = status[12];
  assign status_valid     = (status[17:13] == select);

  // READ DATA
  always_ff @(posedge read_clk) begin
    read_data <= (select < 5'(HYBRIDS)) ? buffer_data[select] : 9'd0;
  end

endmodule
