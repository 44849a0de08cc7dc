// Candidate loop of the tracklet matcher, from the layer stores to tracklet words.
module match_loop
  import barwing_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  input  logic            start_valid,
  output logic            start_ready,
  input  logic            start_bank,
  input  logic [5:0]      start_count [LAYERS],  // [0] counts own records only
  input  match_settings_t start_settings,

  input  logic            store_write,
  input  logic [1:0]      store_layer,
  input  logic            store_bank,
  input  logic [5:0]      store_index,
  input  logic [13:0]     store_position,

  input  logic            bin_write,
  input  logic [1:0]      bin_layer,
  input  logic            bin_bank,
  input  logic [3:0]      bin_word,
  input  logic [23:0]     bin_data,

  output logic            release_valid,
  output logic            release_bank,

  input  logic            result_room,
  output logic            result_valid,
  output logic            result_end,
  output logic [31:0]     result_word
);

  localparam logic [1:0] KIND_PASS   = 2'd0;
  localparam logic [1:0] KIND_WINDOW = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  localparam int X0_DEPTH  = 16;
  localparam int JOB_DEPTH = 16;

  // FRAME SLOTS
  match_settings_t slot [2];
  logic [5:0]      count [2][LAYERS];
  logic            start_parity;
  logic [1:0]      frames_in_flight;
  logic            feed_active;
  logic            start;
  logic            frame_retired;

  assign start_ready = !feed_active && frames_in_flight != 2'd2;
  assign start = start_valid && start_ready;
  assign frame_retired = result_valid && result_end;

  always_ff @(posedge clk)
    if (start) begin
      slot[start_parity] <= start_settings;
      count[start_bank]  <= start_count;
    end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      start_parity     <= 1'b0;
      frames_in_flight <= 2'd0;
    end else begin
      if (start) start_parity <= ~start_parity;
      frames_in_flight <= frames_in_flight + {1'b0, start} - {1'b0, frame_retired};
    end
  end

  // X0 FEEDER
  logic       feed_parity;
  logic       feed_bank;
  logic [5:0] feed_index;
  logic [5:0] feed_total;
  logic [4:0] feed_credit;
  logic       feed_issue;
  logic       x0_pop;

  assign feed_issue = feed_active && feed_credit != 5'd0;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      feed_active <= 1'b0;
      feed_credit <= 5'(X0_DEPTH);
    end else begin
      if (start) feed_active <= 1'b1;
      else if (feed_issue && feed_index == feed_total) feed_active <= 1'b0;
      feed_credit <= feed_credit - {4'd0, feed_issue} + {4'd0, x0_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      feed_parity <= start_parity;
      feed_bank   <= start_bank;
      feed_index  <= 6'd0;
      feed_total  <= start_count[0];
    end else if (feed_issue) begin
      feed_index <= feed_index + 1'b1;
    end
  end

  // layer 0 holds own records only
  (* ram_style = "block" *) logic [13:0] x0_memory [128];
  logic [13:0] x0_read;

  always_ff @(posedge clk) begin
    if (store_write && store_layer == 2'd0) x0_memory[{store_bank, store_index}] <= store_position;
    if (feed_issue) x0_read <= x0_memory[{feed_bank, feed_index}];
  end

  logic        f1_valid, f2_valid, f3_valid, f4_valid;
  logic        f1_end, f2_end, f3_end, f4_end;
  logic        f1_parity, f2_parity, f3_parity, f4_parity;
  logic        f1_bank, f2_bank, f3_bank, f4_bank;
  logic [13:0] f2_x0, f3_x0, f4_x0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] f3_low, f4_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] f2_low;
  logic [6:0]  f2_window;
  logic [23:0] bin3_read, f4_bins;

  assign f2_window = slot[f2_parity].dx_window;
  assign f2_low    = f2_x0 + 14'd2048 - {7'd0, f2_window};

  (* ram_style = "block" *) logic [23:0] bin3_memory [32];
  always_ff @(posedge clk) begin
    if (bin_write && bin_layer == 2'd3) bin3_memory[{bin_bank, bin_word}] <= bin_data;
    bin3_read <= bin3_memory[{f2_bank, f2_low[13:10]}];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
    end else begin
      f1_valid <= feed_issue;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      f4_valid <= f3_valid;
    end
  end

  always_ff @(posedge clk) begin
    f1_end    <= feed_index == feed_total;
    f1_parity <= feed_parity;
    f1_bank   <= feed_bank;

    f2_end    <= f1_end;
    f2_parity <= f1_parity;
    f2_bank   <= f1_bank;
    f2_x0     <= x0_read;

    f3_end    <= f2_end;
    f3_parity <= f2_parity;
    f3_bank   <= f2_bank;
    f3_x0     <= f2_x0;
    f3_low    <= f2_low;

    f4_end    <= f3_end;
    f4_parity <= f3_parity;
    f4_bank   <= f3_bank;
    f4_x0     <= f3_x0;
    f4_low    <= f3_low;
    f4_bins   <= bin3_read;
  end

  // first-step flag of the x3 scan, one record past the bin start
  logic        f5_valid, f6_valid, f7_valid, f8_valid;
  logic        f5_end, f6_end, f7_end, f8_end;
  logic        f5_parity, f6_parity, f7_parity, f8_parity;
  logic        f5_bank, f6_bank, f7_bank, f8_bank;
  logic [13:0] f5_x0, f6_x0, f7_x0, f8_x0;
  logic [13:0] f5_high, f6_high, f7_high, f7_copy;
  logic [5:0]  f5_first, f6_first, f7_first, f8_first;
  logic        f6_room, f7_room, f8_more;
  logic [6:0]  f5_after;
  logic [13:0] copy3_read;
  logic [6:0]  f4_window;

  assign f4_window = slot[f4_parity].dx_window;
  assign f5_after  = {1'b0, f5_first} + 7'd1;

  (* ram_style = "block" *) logic [13:0] copy3_memory [128];
  always_ff @(posedge clk) begin
    if (store_write && store_layer == 2'd3) copy3_memory[{store_bank, store_index}] <= store_position;
    copy3_read <= copy3_memory[{f5_bank, f5_after[5:0]}];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      f5_valid <= 1'b0;
      f6_valid <= 1'b0;
      f7_valid <= 1'b0;
      f8_valid <= 1'b0;
    end else begin
      f5_valid <= f4_valid;
      f6_valid <= f5_valid;
      f7_valid <= f6_valid;
      f8_valid <= f7_valid;
    end
  end

  always_ff @(posedge clk) begin
    f5_end    <= f4_end;
    f5_parity <= f4_parity;
    f5_bank   <= f4_bank;
    f5_x0     <= f4_x0;
    f5_high   <= f4_x0 + 14'd2048 + {7'd0, f4_window};
    f5_first  <= f4_bins[6 * f4_low[9:8] +: 6];

    f6_end    <= f5_end;
    f6_parity <= f5_parity;
    f6_bank   <= f5_bank;
    f6_x0     <= f5_x0;
    f6_high   <= f5_high;
    f6_first  <= f5_first;
    f6_room   <= f5_after < {1'b0, count[f5_bank][3]};

    f7_end    <= f6_end;
    f7_parity <= f6_parity;
    f7_bank   <= f6_bank;
    f7_x0     <= f6_x0;
    f7_high   <= f6_high;
    f7_first  <= f6_first;
    f7_room   <= f6_room;
    f7_copy   <= copy3_read;

    f8_end    <= f7_end;
    f8_parity <= f7_parity;
    f8_bank   <= f7_bank;
    f8_x0     <= f7_x0;
    f8_first  <= f7_first;
    f8_more   <= f7_room && f7_copy <= f7_high;
  end

  typedef struct packed {
    logic        last;
    logic        parity;
    logic        bank;
    logic [13:0] x0;
    logic [5:0]  first;
    logic        more;
  } x0_entry_t;

  typedef struct packed {
    logic        last;
    logic        parity;
    logic        bank;
    logic [13:0] x0;
    logic [13:0] low;
    logic [13:0] high;
  } scan_entry_t;

  x0_entry_t x0_push, x0_head;
  logic      x0_head_valid;

  assign x0_push = '{last: f8_end, parity: f8_parity, bank: f8_bank, x0: f8_x0, first: f8_first,
                     more: f8_more};

  /* verilator lint_off PINCONNECTEMPTY */
  match_fifo #(.WIDTH($bits(x0_entry_t)), .DEPTH(X0_DEPTH)) x0_queue (
    .clk, .reset,
    .push(f8_valid), .push_data(x0_push),
    .pop(x0_pop), .head_valid(x0_head_valid), .head_data(x0_head),
    .used());
  /* verilator lint_on PINCONNECTEMPTY */

  // X3 SCANNER
  // The step decision uses a registered flag. The flag for the step after the next one is read
  // at index + 2 while the current record issues, so the x3 store has four banks.
  typedef struct packed {
    logic [5:0]  index;
    logic [19:0] rows;      // frame and store row per bank
    logic [3:0]  here;      // bank of index
    logic [3:0]  ahead;     // bank of index + 2
    logic        here_ok;   // index below the count
    logic        ahead_ok;  // index + 2 below the count
  } scan_cursor_t;

  function automatic scan_cursor_t scan_at(input logic [6:0] index, input logic [5:0] total,
                                           input logic frame);
    logic [6:0] ahead;
    ahead = index + 7'd2;
    scan_at.index = index[5:0];
    for (int q = 0; q < 4; q++)
      scan_at.rows[5 * q +: 5] = {frame, index[1:0] == 2'(q) ? index[5:2] : ahead[5:2]};
    scan_at.here     = 4'd1 << index[1:0];
    scan_at.ahead    = 4'd1 << ahead[1:0];
    scan_at.here_ok  = index < {1'b0, total};
    scan_at.ahead_ok = ahead < {1'b0, total};
  endfunction

  typedef struct packed {
    scan_entry_t  entry;
    scan_cursor_t here;
    scan_cursor_t next;
    logic         more;
  } scan_item_t;

  scan_item_t   x0_incoming, scan_spare, scan_next_item;
  scan_entry_t  scan;
  scan_cursor_t scan_next;
  /* verilator lint_off UNUSEDSIGNAL */
  scan_cursor_t scan_here;  // its index is not read
  /* verilator lint_on UNUSEDSIGNAL */
  logic         scan_more;
  logic [13:0]  head_base;
  logic [6:0]   head_window;
  logic         scan_valid, spare_valid, scan_advance;
  logic [4:0]   job_credit;
  logic         scan_go;
  logic [4:0]   x3_row [4];
  logic [13:0]  x3_bank [4];
  logic [13:0]  x3_here, x3_ahead;
  logic         in_range, scan_ahead, scan_done;
  logic         job_pop;

  assign head_base   = x0_head.x0 + 14'd2048;
  assign head_window = slot[x0_head.parity].dx_window;
  assign x0_incoming = '{entry: '{last: x0_head.last, parity: x0_head.parity, bank: x0_head.bank,
                                 x0: x0_head.x0, low: head_base - {7'd0, head_window},
                                 high: head_base + {7'd0, head_window}},
                         here: scan_at({1'b0, x0_head.first}, count[x0_head.bank][3],
                                       x0_head.bank),
                         next: scan_at({1'b0, x0_head.first} + 7'd1, count[x0_head.bank][3],
                                       x0_head.bank),
                         more: x0_head.more};

  for (genvar q = 0; q < 4; q++) begin : g_x3_row
    assign x3_row[q] = scan_here.rows[5 * q +: 5];
  end

  match_store #(.BANKS(4)) x3_store (
    .clk,
    .write_enable(store_write && store_layer == 2'd3), .write_frame(store_bank),
    .write_index(store_index), .write_position(store_position),
    .read_row(x3_row), .read_position(x3_bank));

  always_comb begin
    x3_here  = '0;
    x3_ahead = '0;
    for (int q = 0; q < 4; q++) begin
      x3_here  = x3_here | (x3_bank[q] & {14{scan_here.here[q]}});
      x3_ahead = x3_ahead | (x3_bank[q] & {14{scan_here.ahead[q]}});
    end
  end

  assign in_range     = scan_here.here_ok && x3_here <= scan.high;
  assign scan_ahead   = scan_here.ahead_ok && x3_ahead <= scan.high;
  assign scan_go      = scan_valid && job_credit != 5'd0;
  assign scan_done    = scan.last || !scan_more;
  assign scan_advance = !scan_valid || (scan_go && scan_done);

  // refill from registered occupancy only, so the scan decision never reaches the queue
  assign x0_pop = x0_head_valid && !(scan_valid && spare_valid);
  assign scan_next_item = spare_valid ? scan_spare : x0_incoming;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      scan_valid  <= 1'b0;
      spare_valid <= 1'b0;
      job_credit  <= 5'(JOB_DEPTH);
    end else begin
      if (scan_advance) begin
        scan_valid  <= spare_valid || x0_pop;
        spare_valid <= spare_valid && x0_pop;
      end else if (x0_pop) begin
        spare_valid <= 1'b1;
      end
      job_credit <= job_credit - {4'd0, scan_go} + {4'd0, job_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (scan_advance) begin
      scan      <= scan_next_item.entry;
      scan_here <= scan_next_item.here;
      scan_next <= scan_next_item.next;
      scan_more <= scan_next_item.more;
    end else if (scan_go) begin
      scan_here <= scan_next;
      scan_next <= scan_at({1'b0, scan_next.index} + 7'd1, count[scan.bank][3], scan.bank);
      scan_more <= scan_ahead;
    end
    if (x0_pop && (spare_valid || !scan_advance)) scan_spare <= x0_incoming;
  end

  // PROJECTIONS
  logic        j1_valid, j2_valid, j3_valid, j4_valid, j5_valid, j6_valid;
  logic [1:0]  j1_kind, j2_kind, j3_kind, j4_kind, j5_kind, j6_kind;
  logic        j1_parity, j2_parity, j3_parity, j4_parity, j5_parity, j6_parity;
  logic        j1_bank, j2_bank, j3_bank, j4_bank, j5_bank, j6_bank;
  logic [13:0] j1_x0, j2_x0, j3_x0, j4_x0, j5_x0, j6_x0;
  logic [13:0] j1_x3;
  logic [7:0]  j2_dx, j3_dx, j4_dx, j5_dx, j6_dx;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] j2_delta;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] j3_product_u, j3_product_v;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] j4_pu, j4_pv, j5_pu, j5_pv, j6_pu, j6_pv;
  logic signed [15:0] j4_low_u, j4_low_v;
  logic [14:0] j4_high_u, j4_high_v, j5_high_u, j5_high_v, j6_high_u, j6_high_v;
  logic [1:0]  j5_lane_u, j5_lane_v;
  logic [23:0] j6_bins_u, j6_bins_v, bin1_read, bin2_read;
  logic [1:0]  j6_lane_u, j6_lane_v;
  logic [5:0]  j4_bin_u, j4_bin_v;
  logic [13:0] j3_base;
  logic [11:0] j3_window;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      j1_valid <= 1'b0;
      j2_valid <= 1'b0;
      j3_valid <= 1'b0;
      j4_valid <= 1'b0;
      j5_valid <= 1'b0;
      j6_valid <= 1'b0;
    end else begin
      j1_valid <= scan_go;
      j2_valid <= j1_valid;
      j3_valid <= j2_valid;
      j4_valid <= j3_valid;
      j5_valid <= j4_valid;
      j6_valid <= j5_valid;
    end
  end

  assign j2_delta  = {1'b0, j1_x3} - {1'b0, j1_x0 + 14'd2048};
  assign j3_base   = j3_x0 + 14'd2048;
  assign j3_window = slot[j3_parity].uv_window;

  logic signed [16:0] projection_u, projection_v;
  assign projection_u = $signed({3'd0, j3_base}) + 17'($signed(j3_product_u[24:16]));
  assign projection_v = $signed({3'd0, j3_base}) + 17'($signed(j3_product_v[24:16]));
  assign j4_bin_u  = j4_low_u < 0 ? 6'd0 : j4_low_u[13:8];
  assign j4_bin_v  = j4_low_v < 0 ? 6'd0 : j4_low_v[13:8];

  (* ram_style = "block" *) logic [23:0] bin1_memory [32];
  (* ram_style = "block" *) logic [23:0] bin2_memory [32];
  always_ff @(posedge clk) begin
    if (bin_write && bin_layer == 2'd1) bin1_memory[{bin_bank, bin_word}] <= bin_data;
    if (bin_write && bin_layer == 2'd2) bin2_memory[{bin_bank, bin_word}] <= bin_data;
    bin1_read <= bin1_memory[{j4_bank, j4_bin_u[5:2]}];
    bin2_read <= bin2_memory[{j4_bank, j4_bin_v[5:2]}];
  end

  always_ff @(posedge clk) begin
    j1_kind   <= scan.last ? KIND_END : (in_range && x3_here >= scan.low) ? KIND_WINDOW : KIND_PASS;
    j1_parity <= scan.parity;
    j1_bank   <= scan.bank;
    j1_x0     <= scan.x0;
    j1_x3     <= x3_here;

    j2_kind   <= j1_kind;
    j2_parity <= j1_parity;
    j2_bank   <= j1_bank;
    j2_x0     <= j1_x0;
    j2_dx     <= j2_delta[7:0];

    j3_kind      <= j2_kind;
    j3_parity    <= j2_parity;
    j3_bank      <= j2_bank;
    j3_x0        <= j2_x0;
    j3_dx        <= j2_dx;
    j3_product_u <= $signed(j2_dx) * $signed({1'b0, slot[j2_parity].ku});
    j3_product_v <= $signed(j2_dx) * $signed({1'b0, slot[j2_parity].kv});

    j4_kind   <= j3_kind;
    j4_parity <= j3_parity;
    j4_bank   <= j3_bank;
    j4_x0     <= j3_x0;
    j4_dx     <= j3_dx;
    j4_pu     <= projection_u[13:0];
    j4_pv     <= projection_v[13:0];
    j4_low_u  <= 16'(projection_u - $signed({5'd0, j3_window}));
    j4_low_v  <= 16'(projection_v - $signed({5'd0, j3_window}));
    j4_high_u <= 15'(projection_u + $signed({5'd0, j3_window}));
    j4_high_v <= 15'(projection_v + $signed({5'd0, j3_window}));

    j5_kind   <= j4_kind;
    j5_parity <= j4_parity;
    j5_bank   <= j4_bank;
    j5_x0     <= j4_x0;
    j5_dx     <= j4_dx;
    j5_pu     <= j4_pu;
    j5_pv     <= j4_pv;
    j5_high_u <= j4_high_u;
    j5_high_v <= j4_high_v;
    j5_lane_u <= j4_bin_u[1:0];
    j5_lane_v <= j4_bin_v[1:0];

    j6_kind   <= j5_kind;
    j6_parity <= j5_parity;
    j6_bank   <= j5_bank;
    j6_x0     <= j5_x0;
    j6_dx     <= j5_dx;
    j6_pu     <= j5_pu;
    j6_pv     <= j5_pv;
    j6_high_u <= j5_high_u;
    j6_high_v <= j5_high_v;
    j6_lane_u <= j5_lane_u;
    j6_lane_v <= j5_lane_v;
    j6_bins_u <= bin1_read;
    j6_bins_v <= bin2_read;
  end

  // first-group flags, one record past the bin start
  logic        j7_valid, j8_valid, j9_valid;
  logic [1:0]  j7_kind, j8_kind, j9_kind;
  logic        j7_parity, j8_parity, j9_parity;
  logic        j7_bank, j8_bank, j9_bank;
  logic [13:0] j7_x0, j8_x0, j9_x0;
  logic [7:0]  j7_dx, j8_dx, j9_dx;
  logic [13:0] j7_pu, j7_pv, j8_pu, j8_pv, j9_pu, j9_pv;
  logic [14:0] j7_high_u, j7_high_v, j8_high_u, j8_high_v;
  logic [5:0]  j6_first_u, j6_first_v, j7_first_u, j7_first_v, j8_first_u, j8_first_v;
  logic [5:0]  j9_first_u, j9_first_v;
  logic        j7_room_u, j7_room_v, j8_room_u, j8_room_v;
  logic [13:0] j8_copy_u, j8_copy_v;
  logic        j9_more_u, j9_more_v;
  logic [6:0]  j6_after_u, j6_after_v;
  logic [13:0] copy_u_read, copy_v_read;

  assign j6_first_u = j6_bins_u[6 * j6_lane_u +: 6];
  assign j6_first_v = j6_bins_v[6 * j6_lane_v +: 6];
  assign j6_after_u = {1'b0, j6_first_u} + 7'd4;
  assign j6_after_v = {1'b0, j6_first_v} + 7'd4;

  (* ram_style = "block" *) logic [13:0] copy_u_memory [128];
  (* ram_style = "block" *) logic [13:0] copy_v_memory [128];
  always_ff @(posedge clk) begin
    if (store_write && store_layer == 2'd1) copy_u_memory[{store_bank, store_index}] <= store_position;
    if (store_write && store_layer == 2'd2) copy_v_memory[{store_bank, store_index}] <= store_position;
    copy_u_read <= copy_u_memory[{j6_bank, j6_after_u[5:0]}];
    copy_v_read <= copy_v_memory[{j6_bank, j6_after_v[5:0]}];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      j7_valid <= 1'b0;
      j8_valid <= 1'b0;
      j9_valid <= 1'b0;
    end else begin
      j7_valid <= j6_valid;
      j8_valid <= j7_valid;
      j9_valid <= j8_valid;
    end
  end

  always_ff @(posedge clk) begin
    j7_kind    <= j6_kind;
    j7_parity  <= j6_parity;
    j7_bank    <= j6_bank;
    j7_x0      <= j6_x0;
    j7_dx      <= j6_dx;
    j7_pu      <= j6_pu;
    j7_pv      <= j6_pv;
    j7_high_u  <= j6_high_u;
    j7_high_v  <= j6_high_v;
    j7_first_u <= j6_first_u;
    j7_first_v <= j6_first_v;
    j7_room_u  <= j6_after_u < {1'b0, count[j6_bank][1]};
    j7_room_v  <= j6_after_v < {1'b0, count[j6_bank][2]};

    j8_kind    <= j7_kind;
    j8_parity  <= j7_parity;
    j8_bank    <= j7_bank;
    j8_x0      <= j7_x0;
    j8_dx      <= j7_dx;
    j8_pu      <= j7_pu;
    j8_pv      <= j7_pv;
    j8_first_u <= j7_first_u;
    j8_first_v <= j7_first_v;
    j8_high_u  <= j7_high_u;
    j8_high_v  <= j7_high_v;
    j8_room_u  <= j7_room_u;
    j8_room_v  <= j7_room_v;
    j8_copy_u  <= copy_u_read;
    j8_copy_v  <= copy_v_read;

    j9_kind    <= j8_kind;
    j9_parity  <= j8_parity;
    j9_bank    <= j8_bank;
    j9_x0      <= j8_x0;
    j9_dx      <= j8_dx;
    j9_pu      <= j8_pu;
    j9_pv      <= j8_pv;
    j9_first_u <= j8_first_u;
    j9_first_v <= j8_first_v;
    j9_more_u  <= j8_room_u && {1'b0, j8_copy_u} <= j8_high_u;
    j9_more_v  <= j8_room_v && {1'b0, j8_copy_v} <= j8_high_v;
  end

  typedef struct packed {
    logic [1:0]  kind;
    logic        parity;
    logic        bank;
    logic [13:0] x0;
    logic [7:0]  dx;
    logic [13:0] pu;
    logic [13:0] pv;
    logic [5:0]  first_u;
    logic [5:0]  first_v;
    logic        more_u;
    logic        more_v;
  } job_t;

  job_t job_push, job_head;
  logic job_head_valid;

  assign job_push = '{kind: j9_kind, parity: j9_parity, bank: j9_bank, x0: j9_x0, dx: j9_dx,
                      pu: j9_pu, pv: j9_pv, first_u: j9_first_u, first_v: j9_first_v,
                      more_u: j9_more_u, more_v: j9_more_v};

  /* verilator lint_off PINCONNECTEMPTY */
  match_fifo #(.WIDTH($bits(job_t)), .DEPTH(JOB_DEPTH)) job_queue (
    .clk, .reset,
    .push(j9_valid), .push_data(job_push),
    .pop(job_pop), .head_valid(job_head_valid), .head_data(job_head),
    .used());
  /* verilator lint_on PINCONNECTEMPTY */

  // CANDIDATE ISSUE
  // A group step is decided from registered flags only. The flag for the group after the next
  // one is read from a second copy of each store at index + 8 while the current group issues.
  typedef struct packed {
    logic [5:0]  index;
    logic [31:0] rows;       // frame and store row per bank
    logic [3:0]  upper;      // lane r reads bank r + 4
    logic [3:0]  ok;         // lane index below the count
    logic [3:0]  ahead_row;  // frame and row of index + 8
    logic [7:0]  ahead_bank; // bank of index + 8
    logic        ahead_room; // index + 8 below the count
  } cursor_t;

  function automatic cursor_t cursor_at(input logic [6:0] index, input logic [5:0] total,
                                         input logic frame);
    logic [6:0] target;
    cursor_at.index = index[5:0];
    for (int q = 0; q < 8; q++)
      cursor_at.rows[4 * q +: 4] = {frame, index[5:3] + {2'd0, 3'(q) < index[2:0]}};
    for (int r = 0; r < 4; r++) begin
      target = index + {5'd0, 2'(r) - index[1:0]};
      cursor_at.upper[r] = target[2];
      cursor_at.ok[r]    = target < {1'b0, total};
    end
    cursor_at.ahead_row  = {frame, index[5:3] + 3'd1};
    cursor_at.ahead_bank = 8'd1 << index[2:0];
    cursor_at.ahead_room = index + 7'd8 < {1'b0, total};
  endfunction

  typedef struct packed {
    logic [1:0]  kind;
    logic        window;
    logic        parity;
    logic        bank;
    logic [13:0] x0;
    logic [7:0]  dx;
    logic [13:0] pu;
    logic [13:0] pv;
    logic [13:0] high_u;     // window edge, saturated to the position range
    logic [13:0] high_v;
  } issue_job_t;

  typedef struct packed {
    issue_job_t job;
    cursor_t    u0;
    cursor_t    u1;
    cursor_t    v0;
    cursor_t    v1;
    logic       more_u;
    logic       more_v;
  } issue_t;

  issue_t      job_incoming, job_spare;
  issue_job_t  job;
  cursor_t     cursor_u, cursor_u4, cursor_v, cursor_v4, restart_v, restart_v4;
  logic        restart_more_v;
  logic        hold_u, hold_v, fresh_u, fresh_v, ahead_u_q, ahead_v_q;
  logic        job_valid, job_spare_valid, job_advance;
  logic        issue_go, issue_last, more_u, more_v, ahead_u, ahead_v;
  logic [3:0]  row_u [8];
  logic [3:0]  row_v [8];
  logic [3:0]  ahead_row_u [8];
  logic [3:0]  ahead_row_v [8];
  logic [13:0] bank_u [8];
  logic [13:0] bank_v [8];
  logic [13:0] ahead_bank_u [8];
  logic [13:0] ahead_bank_v [8];
  logic [13:0] lane_u [4];
  logic [13:0] lane_v [4];
  logic [1:0]  offset_u [4];
  logic [1:0]  offset_v [4];
  logic [5:0]  count_u, count_v, head_count_u, head_count_v;
  logic [11:0] head_uv_window;

  function automatic logic [13:0] saturate(input logic [13:0] centre, input logic [11:0] window);
    logic [14:0] edge_sum;
    edge_sum = {1'b0, centre} + {3'd0, window};
    return edge_sum[14] ? 14'h3FFF : edge_sum[13:0];
  endfunction

  assign head_count_u = count[job_head.bank][1];
  assign head_count_v = count[job_head.bank][2];
  assign head_uv_window = slot[job_head.parity].uv_window;
  assign job_incoming = '{
      job: '{kind: job_head.kind, window: job_head.kind == KIND_WINDOW, parity: job_head.parity,
             bank: job_head.bank, x0: job_head.x0, dx: job_head.dx, pu: job_head.pu,
             pv: job_head.pv, high_u: saturate(job_head.pu, head_uv_window),
             high_v: saturate(job_head.pv, head_uv_window)},
      u0: cursor_at({1'b0, job_head.first_u}, head_count_u, job_head.bank),
      u1: cursor_at({1'b0, job_head.first_u} + 7'd4, head_count_u, job_head.bank),
      v0: cursor_at({1'b0, job_head.first_v}, head_count_v, job_head.bank),
      v1: cursor_at({1'b0, job_head.first_v} + 7'd4, head_count_v, job_head.bank),
      more_u: job_head.more_u, more_v: job_head.more_v};

  for (genvar q = 0; q < 8; q++) begin : g_row
    assign row_u[q]       = cursor_u.rows[4 * q +: 4];
    assign row_v[q]       = cursor_v.rows[4 * q +: 4];
    assign ahead_row_u[q] = cursor_u.ahead_row;
    assign ahead_row_v[q] = cursor_v.ahead_row;
  end

  match_store #(.BANKS(8)) u_store (
    .clk,
    .write_enable(store_write && store_layer == 2'd1), .write_frame(store_bank),
    .write_index(store_index), .write_position(store_position),
    .read_row(row_u), .read_position(bank_u));

  match_store #(.BANKS(8)) v_store (
    .clk,
    .write_enable(store_write && store_layer == 2'd2), .write_frame(store_bank),
    .write_index(store_index), .write_position(store_position),
    .read_row(row_v), .read_position(bank_v));

  match_store #(.BANKS(8)) u_ahead_store (
    .clk,
    .write_enable(store_write && store_layer == 2'd1), .write_frame(store_bank),
    .write_index(store_index), .write_position(store_position),
    .read_row(ahead_row_u), .read_position(ahead_bank_u));

  match_store #(.BANKS(8)) v_ahead_store (
    .clk,
    .write_enable(store_write && store_layer == 2'd2), .write_frame(store_bank),
    .write_index(store_index), .write_position(store_position),
    .read_row(ahead_row_v), .read_position(ahead_bank_v));

  assign count_u = count[job.bank][1];
  assign count_v = count[job.bank][2];

  // lane r takes the store index that is r modulo 4
  for (genvar r = 0; r < 4; r++) begin : g_lane
    assign offset_u[r] = 2'(r) - cursor_u.index[1:0];
    assign offset_v[r] = 2'(r) - cursor_v.index[1:0];
    assign lane_u[r]   = cursor_u.upper[r] ? bank_u[r + 4] : bank_u[r];
    assign lane_v[r]   = cursor_v.upper[r] ? bank_v[r + 4] : bank_v[r];
  end

  logic [7:0] ahead_below_u, ahead_below_v;
  for (genvar q = 0; q < 8; q++) begin : g_ahead
    assign ahead_below_u[q] = ahead_bank_u[q] <= job.high_u;
    assign ahead_below_v[q] = ahead_bank_v[q] <= job.high_v;
  end

  assign ahead_u = cursor_u.ahead_room && |(ahead_below_u & cursor_u.ahead_bank);
  assign ahead_v = cursor_v.ahead_room && |(ahead_below_v & cursor_v.ahead_bank);

  // after a step the flag comes from the lookahead registered in that cycle
  assign more_u = fresh_u ? ahead_u_q : hold_u;
  assign more_v = fresh_v ? ahead_v_q : hold_v;

  assign issue_go     = job_valid && result_room;
  assign issue_last   = !job.window || !(more_u || more_v);
  assign job_advance  = !job_valid || (issue_go && issue_last);

  // refill from registered occupancy only, so the step decision never reaches the queue
  assign job_pop = job_head_valid && !(job_valid && job_spare_valid);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      job_valid       <= 1'b0;
      job_spare_valid <= 1'b0;
    end else if (job_advance) begin
      job_valid       <= job_spare_valid || job_pop;
      job_spare_valid <= job_spare_valid && job_pop;
    end else if (job_pop) begin
      job_spare_valid <= 1'b1;
    end
  end

  issue_t job_next;
  assign job_next = job_spare_valid ? job_spare : job_incoming;

  always_ff @(posedge clk) begin
    ahead_u_q <= ahead_u;
    ahead_v_q <= ahead_v;

    if (job_advance) begin
      job            <= job_next.job;
      cursor_u       <= job_next.u0;
      cursor_u4      <= job_next.u1;
      cursor_v       <= job_next.v0;
      cursor_v4      <= job_next.v1;
      restart_v      <= job_next.v0;
      restart_v4     <= job_next.v1;
      restart_more_v <= job_next.more_v;
      hold_u         <= job_next.more_u;
      hold_v         <= job_next.more_v;
      fresh_u        <= 1'b0;
      fresh_v        <= 1'b0;
    end else if (issue_go) begin
      if (more_v) begin
        cursor_v  <= cursor_v4;
        cursor_v4 <= cursor_at({1'b0, cursor_v4.index} + 7'd4, count_v, job.bank);
        hold_u    <= more_u;
        fresh_u   <= 1'b0;
        fresh_v   <= 1'b1;
      end else begin
        cursor_u  <= cursor_u4;
        cursor_u4 <= cursor_at({1'b0, cursor_u4.index} + 7'd4, count_u, job.bank);
        cursor_v  <= restart_v;
        cursor_v4 <= restart_v4;
        hold_v    <= restart_more_v;
        fresh_u   <= 1'b1;
        fresh_v   <= 1'b0;
      end
    end else begin
      hold_u  <= more_u;
      hold_v  <= more_v;
      fresh_u <= 1'b0;
      fresh_v <= 1'b0;
    end
    if (job_pop && (job_spare_valid || !job_advance)) job_spare <= job_incoming;
  end

  logic job_first;
  always_ff @(posedge clk)
    if (job_advance) job_first <= 1'b1;
    else if (issue_go) job_first <= 1'b0;

  assign release_valid = issue_go && job.kind == KIND_END;
  assign release_bank  = job.bank;

  // CANDIDATES
  localparam int STAGES = 9;  // issue to merged candidate

  logic [STAGES:1] stage_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) stage_valid <= '0;
    else stage_valid <= {stage_valid[STAGES-1:1], issue_go};
  end

  logic [1:0]  k1_kind, k2_kind, k3_kind;
  logic        k1_first, k2_first, k3_first;
  logic        k1_last, k2_last, k3_last;
  logic        k1_parity, k2_parity, k3_parity;
  logic [13:0] k1_x0, k2_x0, k3_x0;
  logic [7:0]  k1_dx, k2_dx, k3_dx;
  logic [5:0]  k1_base_u, k2_base_u, k3_base_u;
  logic [5:0]  k1_base_v, k2_base_v, k3_base_v;
  logic [13:0] k1_pu, k1_pv;
  logic [13:0] k1_u [4];
  logic [13:0] k1_v [4];
  logic [1:0]  k1_offset_u [4], k2_offset_u [4], k3_offset_u [4];
  logic [1:0]  k1_offset_v [4], k2_offset_v [4], k3_offset_v [4];
  logic [3:0]  k1_ok_u, k1_ok_v, k2_in_u, k2_in_v, k3_in_u, k3_in_v;
  logic signed [12:0] k2_du [4];
  logic signed [12:0] k2_dv [4];
  logic signed [25:0] k3_product_u [4];
  logic signed [25:0] k3_product_v [4];

  // issue to distances
  always_ff @(posedge clk) begin
    k1_kind     <= job.kind;
    k1_first    <= job_first;
    k1_last     <= issue_last;
    k1_parity   <= job.parity;
    k1_x0       <= job.x0;
    k1_dx       <= job.dx;
    k1_pu       <= job.pu;
    k1_pv       <= job.pv;
    k1_base_u   <= cursor_u.index;
    k1_base_v   <= cursor_v.index;
    k1_u        <= lane_u;
    k1_v        <= lane_v;
    k1_offset_u <= offset_u;
    k1_offset_v <= offset_v;
    k1_ok_u     <= job.window ? cursor_u.ok : 4'd0;
    k1_ok_v     <= job.window ? cursor_v.ok : 4'd0;
  end

  logic [11:0] k1_window;
  assign k1_window = slot[k1_parity].uv_window;

  for (genvar r = 0; r < 4; r++) begin : g_distance
    logic signed [15:0] du, dv;
    assign du = $signed({2'b0, k1_u[r]}) - $signed({2'b0, k1_pu});
    assign dv = $signed({2'b0, k1_pv}) - $signed({2'b0, k1_v[r]});

    always_ff @(posedge clk) begin
      k2_du[r]   <= du[12:0];
      k2_dv[r]   <= dv[12:0];
      k2_in_u[r] <= k1_ok_u[r] && du <= $signed({4'd0, k1_window})
                    && du >= -$signed({4'd0, k1_window});
      k2_in_v[r] <= k1_ok_v[r] && dv <= $signed({4'd0, k1_window})
                    && dv >= -$signed({4'd0, k1_window});
      k3_product_u[r] <= k2_du[r] * $signed({1'b0, slot[k2_parity].su});
      k3_product_v[r] <= k2_dv[r] * $signed({1'b0, slot[k2_parity].sv});
    end
  end

  always_ff @(posedge clk) begin
    k2_kind     <= k1_kind;
    k2_first    <= k1_first;
    k2_last     <= k1_last;
    k2_parity   <= k1_parity;
    k2_x0       <= k1_x0;
    k2_dx       <= k1_dx;
    k2_base_u   <= k1_base_u;
    k2_base_v   <= k1_base_v;
    k2_offset_u <= k1_offset_u;
    k2_offset_v <= k1_offset_v;

    k3_kind     <= k2_kind;
    k3_first    <= k2_first;
    k3_last     <= k2_last;
    k3_parity   <= k2_parity;
    k3_x0       <= k2_x0;
    k3_dx       <= k2_dx;
    k3_base_u   <= k2_base_u;
    k3_base_v   <= k2_base_v;
    k3_offset_u <= k2_offset_u;
    k3_offset_v <= k2_offset_v;
    k3_in_u     <= k2_in_u;
    k3_in_v     <= k2_in_v;
  end

  // PAIR DISTANCES
  typedef struct packed {
    logic [1:0]  kind;
    logic        first;
    logic        last;
    logic        parity;
    logic [13:0] x0;
    logic [7:0]  dx;
    logic [5:0]  base_u;
    logic [5:0]  base_v;
    logic [59:0] yu;  // 15 bits per lane
    logic [59:0] yv;
  } pair_meta_t;

  // key order: invalid or beyond 4095 last, then distance, then u and v store order
  typedef struct packed {
    logic [16:0] key;
    logic [1:0]  u;
    logic [1:0]  v;
  } leaf_t;

  function automatic leaf_t better(input leaf_t left, input leaf_t right);
    return right.key < left.key ? right : left;
  endfunction

  pair_meta_t meta [5];  // K4 to K8
  leaf_t      level0 [16];
  leaf_t      level1 [8];
  leaf_t      level2 [4];
  leaf_t      level3 [2];
  leaf_t      winner;
  logic [59:0] k3_yu, k3_yv;

  for (genvar r = 0; r < 4; r++) begin : g_scale
    assign k3_yu[15 * r +: 15] = k3_product_u[r][24:10];
    assign k3_yv[15 * r +: 15] = k3_product_v[r][24:10];
  end

  for (genvar r = 0; r < 4; r++) begin : g_pair_u
    for (genvar c = 0; c < 4; c++) begin : g_pair_v
      logic signed [15:0] difference;
      logic [11:0]        magnitude;
      logic               far;
      assign difference = 16'($signed(k3_yu[15 * r +: 15])) - 16'($signed(k3_yv[15 * c +: 15]));
      assign far        = difference[15:12] != {4{difference[15]}}
                          || (difference[15] && difference[11:0] == 12'd0);
      assign magnitude  = difference[15] ? 12'd0 - difference[11:0] : difference[11:0];
      always_ff @(posedge clk)
        level0[4 * r + c] <= '{key: {!(k3_in_u[r] && k3_in_v[c]) || far, magnitude,
                                     k3_offset_u[r], k3_offset_v[c]},
                               u: 2'(r), v: 2'(c)};
    end
  end

  // one comparison level per stage
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) level1[i] <= better(level0[2 * i], level0[2 * i + 1]);
    for (int i = 0; i < 4; i++) level2[i] <= better(level1[2 * i], level1[2 * i + 1]);
    for (int i = 0; i < 2; i++) level3[i] <= better(level2[2 * i], level2[2 * i + 1]);
    winner <= better(level3[0], level3[1]);

    meta[0] <= '{kind: k3_kind, first: k3_first, last: k3_last, parity: k3_parity, x0: k3_x0,
                 dx: k3_dx, base_u: k3_base_u, base_v: k3_base_v, yu: k3_yu, yv: k3_yv};
    for (int i = 1; i < 5; i++) meta[i] <= meta[i - 1];
  end

  // ACCUMULATE OVER THE GROUPS OF ONE X3
  typedef struct packed {
    logic        invalid;
    logic [11:0] distance;
    logic [5:0]  index_u;
    logic [5:0]  index_v;
    logic [14:0] yu;
    logic [14:0] yv;
  } candidate_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [24:0] rank(input candidate_t value);
    return {value.invalid, value.distance, value.index_u, value.index_v};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  candidate_t  k9_candidate, best, merged;
  /* verilator lint_off UNUSEDSIGNAL */
  candidate_t  k10_result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  k9_kind, k10_kind;
  logic        k9_first, k9_last, k9_parity, k10_parity;
  logic [13:0] k9_x0, k10_x0;
  logic [7:0]  k9_dx, k10_dx;

  always_ff @(posedge clk) begin
    k9_kind      <= meta[4].kind;
    k9_first     <= meta[4].first;
    k9_last      <= meta[4].last;
    k9_parity    <= meta[4].parity;
    k9_x0        <= meta[4].x0;
    k9_dx        <= meta[4].dx;
    k9_candidate <= '{invalid: winner.key[16], distance: winner.key[15:4],
                      index_u: meta[4].base_u + {4'd0, winner.key[3:2]},
                      index_v: meta[4].base_v + {4'd0, winner.key[1:0]},
                      yu: meta[4].yu[15 * winner.u +: 15], yv: meta[4].yv[15 * winner.v +: 15]};
  end

  assign merged = k9_first || rank(k9_candidate) < rank(best) ? k9_candidate : best;

  always_ff @(posedge clk) begin
    if (stage_valid[9]) best <= merged;
    k10_kind   <= k9_kind;
    k10_parity <= k9_parity;
    k10_x0     <= k9_x0;
    k10_dx     <= k9_dx;
    k10_result <= merged;
  end

  // TRACKLET WORD
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0] half;
  logic [7:0]         y;
  logic               found, k10_valid;

  assign sum   = 16'($signed(k10_result.yu)) + 16'($signed(k10_result.yv));
  assign half  = sum[15:1];
  assign y     = half > 15'sd127 ? 8'd127 : half < -15'sd128 ? 8'h80 : half[7:0];
  assign found = k10_kind == KIND_WINDOW && !k10_result.invalid
                 && k10_result.distance <= slot[k10_parity].y_window;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) k10_valid <= 1'b0;
    else k10_valid <= stage_valid[9] && k9_last;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_end   <= 1'b0;
    end else begin
      result_valid <= k10_valid && (found || k10_kind == KIND_END);
      result_end   <= k10_kind == KIND_END;
    end
  end

  always_ff @(posedge clk)
    result_word <= word_tracklet(k10_x0, k10_dx, y);

endmodule
