// Shared sizes and formats of the cluster and tracklet former.
package barwing_pkg;

  // GEOMETRY
  localparam int HYBRIDS      = 24;
  localparam int SECTORS      = 6;
  localparam int LAYERS       = 4;
  localparam int LANES        = 12;
  localparam int SECTOR_SPAN  = 12288;  // sixteenths per hybrid
  localparam int FRAME_CYCLES = 200;    // wclk cycles per 2 us frame

  // LINK CHARACTERS
  localparam logic [7:0] K_IDLE  = 8'hBC;  // K28.5
  localparam logic [7:0] K_EOF   = 8'hDC;  // K28.6
  localparam logic [7:0] K_ALIGN = 8'h7C;  // K28.3, output lanes only
  localparam logic [7:0] CHIP_ID_BASE = 8'hA0;

  // CLUSTER RECORD
  localparam logic [1:0] ORIGIN_OWN   = 2'b00;
  localparam logic [1:0] ORIGIN_LEFT  = 2'b01;
  localparam logic [1:0] ORIGIN_RIGHT = 2'b10;

  typedef struct packed {
    logic [1:0]  origin;
    logic        long_flag;
    logic [13:0] position;
  } record_t;  // 17 bits

  // FRAME FLAGS, order of the end-of-frame word
  typedef struct packed {
    logic invalid_data;
    logic truncated;
    logic lost_sync;
    logic lost_lock;
    logic overflow;
  } flags_t;  // 5 bits

  // SRAM WORD
  localparam logic [1:0] CTRL_HEADER    = 2'b00;
  localparam logic [1:0] CTRL_TRAILER   = 2'b01;
  localparam logic [1:0] CTRL_RUN_START = 2'b10;
  localparam logic [1:0] CTRL_RUN_END   = 2'b11;

  localparam int QUEUE_WORDS = 349525;

  function automatic logic [35:0] sram_data(input record_t first, input logic second_valid,
                                            input record_t second);
    return {1'b0, second_valid, first, second_valid ? second : 17'd0};
  endfunction

  function automatic logic [35:0] sram_header(input logic [31:0] frame,
                                              input logic [LAYERS-1:0][5:0] count);
    return {1'b1, CTRL_HEADER, frame[31:24], 1'b0, count[3], count[2], count[1], count[0]};
  endfunction

  function automatic logic [35:0] sram_trailer(input logic [31:0] frame, input flags_t flags,
                                               input logic [3:0] missing);
    return {1'b1, CTRL_TRAILER, flags, missing, frame[23:0]};
  endfunction

  function automatic logic [35:0] sram_run_start(input logic [31:0] first);
    return {1'b1, CTRL_RUN_START, 1'b0, first};
  endfunction

  function automatic logic [35:0] sram_run_end(input flags_t flags, input logic [3:0] missing,
                                               input logic [23:0] count);
    return {1'b1, CTRL_RUN_END, flags, missing, count};
  endfunction

  // OUTPUT WORDS
  localparam logic [1:0] WORD_CLUSTER  = 2'b00;
  localparam logic [1:0] WORD_TRACKLET = 2'b01;
  localparam logic [1:0] WORD_EOF      = 2'b11;

  function automatic logic [31:0] word_cluster(input logic [2:0] sector, input logic [1:0] layer,
                                               input logic long_flag, input logic [13:0] position);
    return {WORD_CLUSTER, sector, layer, long_flag, 10'd0, position};
  endfunction

  function automatic logic [31:0] word_tracklet(input logic [13:0] x0, input logic [7:0] slope,
                                                input logic [7:0] y);
    return {WORD_TRACKLET, x0, slope, y};
  endfunction

  function automatic logic [31:0] word_eof(input logic [2:0] sector, input flags_t flags,
                                           input logic [3:0] missing, input logic [15:0] frame);
    return {WORD_EOF, sector, flags, missing, 2'b00, frame};
  endfunction

  // MATCHER OUTPUT FIFO ENTRY
  localparam logic [1:0] ENTRY_WORD   = 2'b00;
  localparam logic [1:0] ENTRY_END    = 2'b01;
  localparam logic [1:0] ENTRY_STATUS = 2'b10;

  function automatic logic [35:0] entry_status(input logic [23:0] count, input flags_t flags,
                                               input logic [3:0] missing);
    return {ENTRY_STATUS, 1'b0, count, flags, missing};
  endfunction

  // SETTINGS
  typedef struct packed {
    logic [4:0]  cluster_max;
    logic [10:0] band;
  } wclk_settings_t;

  typedef struct packed {
    logic [6:0]  dx_window;
    logic [11:0] uv_window;
    logic [11:0] y_window;
    logic [15:0] ku;
    logic [15:0] kv;
    logic [11:0] su;
    logic [11:0] sv;
  } match_settings_t;

  localparam wclk_settings_t WCLK_SETTINGS_DEFAULT = {5'd16, 11'd512};
  localparam match_settings_t MATCH_SETTINGS_DEFAULT = {
    7'd96, 12'd320, 12'd24, 16'd21845, 16'd43691, 12'd512, 12'd512};

endpackage
