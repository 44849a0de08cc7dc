// Register file behind the SPI slave, with settings commit and status crossings.
module register_bus
  import barwing_pkg::*;
(
  // REGISTER CLOCK
  input  logic                            clk,               // rclk
  input  logic                            rst,
  input  logic                            board_rst,         // board reset only, released in rclk

  input  logic                            spi_sck,
  input  logic                            spi_cs_n,
  input  logic                            spi_mosi,
  output logic                            spi_miso,
  output logic                            spi_miso_enable,

  input  logic [3:0]                      pll_lock,          // ULC, URC, LRC, LLC, not synchronised
  output logic [4:0]                      soft_reset,        // wclk, wclk_r, sclk, mclk, rclk

  output logic [4:0]                      spy_select,
  output logic [11:0]                     spy_address,
  input  logic [8:0]                      spy_data,          // at most 6 cycles behind spy_address
  input  logic [11:0]                     spy_pointer,       // selected link
  input  logic                            spy_wrapped,       // selected link
  input  logic                            spy_frozen,
  output logic                            spy_freeze_on_error,
  output logic                            spy_freeze_on_flag,
  output logic                            spy_freeze_now,    // pulse
  output logic                            spy_release,       // pulse

  // WORD CLOCK
  input  logic                            wclk,
  input  logic                            wclk_rst,
  input  logic                            wclk_board_rst,
  input  logic [31:0]                     slot_number,
  input  logic                            timer_locked,
  input  logic [HYBRIDS-1:0][31:0]        link_status,
  output logic [7:0]                      skew,
  input  logic                            wclk_all_switched,
  input  logic                            wclk_unit_late,
  output wclk_settings_t                  wclk_settings_old,
  output wclk_settings_t                  wclk_settings_new,
  output logic [HYBRIDS-1:0][11:0][2:0]   route_old,
  output logic [HYBRIDS-1:0][11:0][2:0]   route_new,
  output logic [31:0]                     wclk_switch_frame,
  output logic                            wclk_switch_pending,

  // MATCHER CLOCK
  input  logic                            mclk,
  input  logic                            mclk_board_rst,
  input  logic                            mclk_all_switched,
  input  logic                            mclk_unit_late,
  output match_settings_t                 match_settings_old,
  output match_settings_t                 match_settings_new,
  output logic [31:0]                     mclk_switch_frame,
  output logic                            mclk_switch_pending
);

  localparam logic [31:0] ID_VALUE     = 32'h4257_4331;
  localparam logic [7:0]  SKEW_DEFAULT = 8'd60;
  localparam int          ROUTE_BITS   = HYBRIDS * 12 * 3;
  localparam int          STATUS_BITS  = 32 + 1 + HYBRIDS * 32;

  // ADDRESSES
  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS_CLEAR = 16'h0002;
  localparam logic [15:0] ADDRESS_SOFT_RESET   = 16'h0003;
  localparam logic [15:0] ADDRESS_FRAME        = 16'h0004;
  localparam logic [15:0] ADDRESS_COMMIT       = 16'h0005;
  localparam logic [15:0] ADDRESS_SPY_CONTROL  = 16'h0006;
  localparam logic [15:0] ADDRESS_SPY_SELECT   = 16'h0007;
  localparam logic [15:0] ADDRESS_SPY_ADDRESS  = 16'h0008;
  localparam logic [15:0] ADDRESS_SPY_DATA     = 16'h0009;
  localparam logic [15:0] ADDRESS_SPY_STATUS   = 16'h000A;
  localparam logic [15:0] ADDRESS_SKEW         = 16'h000B;
  localparam logic [15:0] ADDRESS_CLUSTER_MAX  = 16'h0100;
  localparam logic [15:0] ADDRESS_BAND         = 16'h0101;
  localparam logic [15:0] ADDRESS_DX_WINDOW    = 16'h0110;
  localparam logic [15:0] ADDRESS_UV_WINDOW    = 16'h0111;
  localparam logic [15:0] ADDRESS_Y_WINDOW     = 16'h0112;
  localparam logic [15:0] ADDRESS_KU           = 16'h0113;
  localparam logic [15:0] ADDRESS_KV           = 16'h0114;
  localparam logic [15:0] ADDRESS_SU           = 16'h0115;
  localparam logic [15:0] ADDRESS_SV           = 16'h0116;

  logic [15:0] address;
  logic        write;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic        read_done;
  logic [15:0] read_address;

  spi_slave spi (
    .clk, .rst,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable,
    .address, .write, .write_address, .write_data,
    .read_data, .read_done, .read_address
  );

  // ROUTE ADDRESS DECODE
  function automatic logic is_route(input logic [15:0] word_address);
    return word_address[15:9] == 7'b0000_001 && word_address[8:4] < 5'(HYBRIDS)
           && word_address[3:0] < 4'd12;
  endfunction

  // Twelve entries per hybrid, written as shifts so that synthesis spends no multiplier on it.
  function automatic logic [8:0] route_index(input logic [8:0] entry);
    return {entry[8:4], 3'b000} + {1'b0, entry[8:4], 2'b00} + {5'd0, entry[3:0]};
  endfunction

  // STAGED SETTINGS
  wclk_settings_t                wclk_staged;
  match_settings_t               match_staged;
  logic [HYBRIDS*12-1:0][2:0]    route_staged;  // hybrid major, 12 entries each
  logic [31:0]                   commit_frame;
  logic [7:0]                    skew_register;
  logic [1:0]                    spy_enables;
  logic                          busy;
  logic                          staged_write;
  logic                          refused;

  assign staged_write = write && (write_address == ADDRESS_COMMIT
                                  || write_address == ADDRESS_CLUSTER_MAX
                                  || write_address == ADDRESS_BAND
                                  || (write_address >= ADDRESS_DX_WINDOW
                                      && write_address <= ADDRESS_SV)
                                  || is_route(write_address));
  assign refused = staged_write && busy;

  // Staged values, COMMIT, SKEW and the spy enables survive a register clock
  // reset, because their active copies in the data domains are unchanged by it.
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      wclk_staged   <= WCLK_SETTINGS_DEFAULT;
      match_staged  <= MATCH_SETTINGS_DEFAULT;
      route_staged  <= {(HYBRIDS * 12){3'b111}};
      commit_frame  <= '0;
      skew_register <= SKEW_DEFAULT;
      spy_enables   <= '0;
    end else if (write) begin
      if (staged_write && !busy) begin
        unique case (write_address)
          ADDRESS_COMMIT:      commit_frame            <= write_data;
          ADDRESS_CLUSTER_MAX: wclk_staged.cluster_max <= write_data[4:0];
          ADDRESS_BAND:        wclk_staged.band        <= write_data[10:0];
          ADDRESS_DX_WINDOW:   match_staged.dx_window  <= write_data[6:0];
          ADDRESS_UV_WINDOW:   match_staged.uv_window  <= write_data[11:0];
          ADDRESS_Y_WINDOW:    match_staged.y_window   <= write_data[11:0];
          ADDRESS_KU:          match_staged.ku         <= write_data[15:0];
          ADDRESS_KV:          match_staged.kv         <= write_data[15:0];
          ADDRESS_SU:          match_staged.su         <= write_data[11:0];
          ADDRESS_SV:          match_staged.sv         <= write_data[11:0];
          default:             route_staged[route_index(write_address[8:0])] <= write_data[2:0];
        endcase
      end
      if (write_address == ADDRESS_SKEW)        skew_register <= write_data[7:0];
      if (write_address == ADDRESS_SPY_CONTROL) spy_enables   <= write_data[1:0];
    end
  end

  assign spy_freeze_on_error = spy_enables[0];
  assign spy_freeze_on_flag  = spy_enables[1];

  // CONTROL AND STICKY STATUS
  logic [11:0] spy_address_register;
  logic [3:0]  domain_reset;
  logic        sticky_refused;
  logic        sticky_late;
  logic        late_event;
  logic        status_clear;
  logic        commit;
  logic        wclk_busy, wclk_done, wclk_late;
  logic        mclk_busy, mclk_done, mclk_late;

  assign busy         = wclk_busy || mclk_busy;
  assign commit       = write && write_address == ADDRESS_COMMIT && !busy;
  assign late_event   = (wclk_done && wclk_late) || (mclk_done && mclk_late);
  assign status_clear = write && write_address == ADDRESS_STATUS_CLEAR;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      domain_reset         <= '0;
      spy_select           <= '0;
      spy_address_register <= '0;
      spy_freeze_now       <= 1'b0;
      spy_release          <= 1'b0;
      sticky_refused       <= 1'b0;
      sticky_late          <= 1'b0;
    end else begin
      spy_freeze_now <= write && write_address == ADDRESS_SPY_CONTROL && write_data[2];
      spy_release    <= write && write_address == ADDRESS_SPY_CONTROL && write_data[3];

      if (write && write_address == ADDRESS_SOFT_RESET) domain_reset <= write_data[3:0];
      if (write && write_address == ADDRESS_SPY_SELECT) spy_select   <= write_data[4:0];

      if (write && write_address == ADDRESS_SPY_ADDRESS) begin
        spy_address_register <= write_data[11:0];
      end else if (read_done && read_address == ADDRESS_SPY_DATA) begin
        spy_address_register <= spy_address_register + 1'b1;
      end

      // An event in the cycle of a clear is kept.
      if (refused)           sticky_refused <= 1'b1;
      else if (status_clear) sticky_refused <= 1'b0;
      if (late_event)        sticky_late    <= 1'b1;
      else if (status_clear) sticky_late    <= 1'b0;
    end
  end

  // REGISTER CLOCK SOFT RESET
  // The stretcher runs on the board reset alone, because the reset it drives
  // clears the rest of the register clock domain.
  logic [4:0] stretch;
  logic       register_reset;

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      stretch        <= '0;
      register_reset <= 1'b0;
    end else if (write && write_address == ADDRESS_SOFT_RESET && write_data[4]) begin
      stretch        <= 5'd16;
      register_reset <= 1'b1;
    end else begin
      if (stretch != '0) stretch <= stretch - 1'b1;
      register_reset <= stretch > 5'd1;
    end
  end

  assign soft_reset = {register_reset, domain_reset};

  assign spy_address = spy_address_register;

  // SETTINGS PORTS
  settings_port #(
    .WIDTH($bits(wclk_settings_t) + ROUTE_BITS),
    .DEFAULT({{(HYBRIDS * 12){3'b111}}, WCLK_SETTINGS_DEFAULT})
  ) wclk_port (
    .src_clk(clk), .src_rst(rst),
    .staged({route_staged, wclk_staged}), .commit_frame, .commit,
    .busy(wclk_busy), .done(wclk_done), .late(wclk_late),
    .dst_clk(wclk), .dst_board_rst(wclk_board_rst),
    .all_switched(wclk_all_switched), .unit_late(wclk_unit_late),
    .bank_old({route_old, wclk_settings_old}), .bank_new({route_new, wclk_settings_new}),
    .switch_frame(wclk_switch_frame), .switch_pending(wclk_switch_pending)
  );

  settings_port #(
    .WIDTH($bits(match_settings_t)),
    .DEFAULT(MATCH_SETTINGS_DEFAULT)
  ) mclk_port (
    .src_clk(clk), .src_rst(rst),
    .staged(match_staged), .commit_frame, .commit,
    .busy(mclk_busy), .done(mclk_done), .late(mclk_late),
    .dst_clk(mclk), .dst_board_rst(mclk_board_rst),
    .all_switched(mclk_all_switched), .unit_late(mclk_unit_late),
    .bank_old(match_settings_old), .bank_new(match_settings_new),
    .switch_frame(mclk_switch_frame), .switch_pending(mclk_switch_pending)
  );

  // SKEW INTO WCLK
  // The copy in wclk is reset by the board reset only, so a word clock reset
  // keeps the value written last.
  bus_handshake #(.WIDTH(8), .RESET_VALUE(SKEW_DEFAULT)) skew_crossing (
    .src_clk(clk), .src_rst(rst), .src_valid(1'b1), .src_ready(), .src_data(skew_register),
    .dst_clk(wclk), .dst_rst(wclk_board_rst), .dst_valid(), .dst_data(skew)
  );

  // STATUS FROM WCLK
  logic [STATUS_BITS-1:0]   status_snapshot;
  logic [31:0]              slot_seen;
  logic                     locked_seen;
  logic [HYBRIDS-1:0][31:0] link_seen;
  logic [3:0]               lock_seen;

  bus_handshake #(.WIDTH(STATUS_BITS)) status_crossing (
    .src_clk(wclk), .src_rst(wclk_rst), .src_valid(1'b1), .src_ready(),
    .src_data({link_status, timer_locked, slot_number}),
    .dst_clk(clk), .dst_rst(rst), .dst_valid(), .dst_data(status_snapshot)
  );

  assign {link_seen, locked_seen, slot_seen} = status_snapshot;

  sync_bit #(.WIDTH(4)) lock_sync (
    .clk, .rst, .async_in(pll_lock), .sync_out(lock_seen)
  );

  // SPY DATA ALIGNMENT
  logic [8:0] spy_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) spy_entry <= '0;
    else     spy_entry <= spy_data;
  end

  // READ MULTIPLEXER
  logic [31:0] status_word;
  logic [4:0]  link_index;

  assign status_word = {23'd0, spy_frozen, lock_seen, sticky_late, sticky_refused, busy, locked_seen};
  assign link_index  = address[4:0] - 5'h10;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_data <= '0;
    end else begin
      unique case (address)
        ADDRESS_ID:          read_data <= ID_VALUE;
        ADDRESS_STATUS:      read_data <= status_word;
        ADDRESS_SOFT_RESET:  read_data <= {28'd0, domain_reset};
        ADDRESS_FRAME:       read_data <= slot_seen;
        ADDRESS_COMMIT:      read_data <= commit_frame;
        ADDRESS_SPY_CONTROL: read_data <= {30'd0, spy_enables};
        ADDRESS_SPY_SELECT:  read_data <= {27'd0, spy_select};
        ADDRESS_SPY_ADDRESS: read_data <= {20'd0, spy_address_register};
        ADDRESS_SPY_DATA:    read_data <= {23'd0, spy_entry};
        ADDRESS_SPY_STATUS:  read_data <= {18'd0, spy_frozen, spy_wrapped, spy_pointer};
        ADDRESS_SKEW:        read_data <= {24'd0, skew_register};
        ADDRESS_CLUSTER_MAX: read_data <= {27'd0, wclk_staged.cluster_max};
        ADDRESS_BAND:        read_data <= {21'd0, wclk_staged.band};
        ADDRESS_DX_WINDOW:   read_data <= {25'd0, match_staged.dx_window};
        ADDRESS_UV_WINDOW:   read_data <= {20'd0, match_staged.uv_window};
        ADDRESS_Y_WINDOW:    read_data <= {20'd0, match_staged.y_window};
        ADDRESS_KU:          read_data <= {16'd0, match_staged.ku};
        ADDRESS_KV:          read_data <= {16'd0, match_staged.kv};
        ADDRESS_SU:          read_data <= {20'd0, match_staged.su};
        ADDRESS_SV:          read_data <= {20'd0, match_staged.sv};
        default: begin
          if (address >= 16'h0010 && address < 16'h0010 + 16'(HYBRIDS)) begin
            read_data <= link_seen[link_index];
          end else if (is_route(address)) begin
            read_data <= {29'd0, route_staged[route_index(address[8:0])]};
          end else begin
            read_data <= '0;
          end
        end
      endcase
    end
  end

endmodule
