// Word-clock sector path: 24 clusterers and routers, the frame timer and six mergers.
module sector_path
  import barwing_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         board_rst,

  // FRAME CHECKERS
  input  logic [HYBRIDS-1:0]            header_valid,
  input  logic [HYBRIDS-1:0][15:0]      header_frame,
  input  logic [HYBRIDS-1:0]            hit_valid,
  input  logic [HYBRIDS-1:0][9:0]       hit_strip,
  input  logic [HYBRIDS-1:0][7:0]       hit_height,
  input  logic [HYBRIDS-1:0]            end_valid,
  input  logic [HYBRIDS-1:0]            end_invalid,
  input  logic [HYBRIDS-1:0]            end_lost,
  input  logic [HYBRIDS-1:0]            aligned,
  input  logic [HYBRIDS-1:0]            frame_error,

  // SETTINGS
  input  wclk_settings_t               bank_old,
  input  wclk_settings_t               bank_new,
  input  logic [HYBRIDS-1:0][11:0][2:0] route_old,
  input  logic [HYBRIDS-1:0][11:0][2:0] route_new,
  input  logic [31:0]                  switch_frame,
  input  logic                         switch_pending,
  output logic                         switched,
  output logic                         switch_late,   // with switched, a slot past switch_frame was first
  input  logic [7:0]                   skew,

  // SECTOR FRAME FIFOS
  output logic [SECTORS-1:0]            frame_valid,
  input  logic [SECTORS-1:0]            frame_ready,
  output logic [SECTORS-1:0][35:0]      frame_data,
  input  logic [SECTORS-1:0][9:0]       frame_space,

  // STATUS
  output logic                         locked,
  output logic [31:0]                  slot_number,
  output logic [HYBRIDS-1:0][7:0]       lost_sync_count
);

  // FRAME TIMER
  logic                      slot_active;
  logic                      slot_open;
  logic                      close;
  logic [31:0]               close_frame;
  logic [HYBRIDS-1:0]         close_missing;
  logic [3:0]                close_flags;
  logic [HYBRIDS-1:0]         done_valid;
  logic [HYBRIDS-1:0][1:0]    done_slot;
  logic [HYBRIDS-1:0]         done_truncated;
  logic [HYBRIDS-1:0]         done_dropped;

  frame_timer frame_timer (
    .clk             (clk),
    .rst             (rst),
    .board_rst       (board_rst),
    .skew            (skew),
    .header_valid    (header_valid),
    .header_frame    (header_frame),
    .end_valid       (end_valid),
    .end_invalid     (end_invalid),
    .end_lost        (end_lost),
    .aligned         (aligned),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_truncated  (done_truncated),
    .done_dropped    (done_dropped),
    .locked          (locked),
    .slot_number     (slot_number),
    .slot_active     (slot_active),
    .slot_open       (slot_open),
    .close           (close),
    .close_frame     (close_frame),
    .close_missing   (close_missing),
    .close_flags     (close_flags),
    .lost_sync_count (lost_sync_count)
  );

  // BANK SELECTION
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        switch_distance;  // sign only
  /* verilator lint_on UNUSEDSIGNAL */
  logic               use_new;
  logic [HYBRIDS-1:0] old_busy;
  logic               new_slot_opened;

  assign switch_distance = slot_number - switch_frame;
  assign use_new         = switch_pending && !switch_distance[31];

  always_ff @(posedge clk) begin
    if (rst || !switch_pending) begin
      new_slot_opened <= 1'b0;
      switched        <= 1'b0;
      switch_late     <= 1'b0;
    end else begin
      if (slot_open && use_new && !new_slot_opened) begin
        new_slot_opened <= 1'b1;
        switch_late     <= slot_number != switch_frame;
      end
      switched <= new_slot_opened && old_busy == '0;
    end
  end

  // HYBRIDS
  logic [HYBRIDS-1:0]            settled;
  logic [HYBRIDS-1:0][4:0]       own_count, left_count, right_count;
  logic [HYBRIDS-1:0][8:0]       own_base, left_base, right_base;
  logic [HYBRIDS-1:0][7:0]       own_pair, left_pair, right_pair;
  logic [HYBRIDS-1:0][1:0][14:0] own_data, left_data, right_data;
  logic [SECTORS-1:0][7:0]       source_pair;

  for (genvar h = 0; h < HYBRIDS; h++) begin : hybrid
    localparam int SECTOR = h / LAYERS;

    // Copies sent left are read by the merger of sector s - 1, copies sent right by s + 1.
    assign own_pair[h]   = source_pair[SECTOR];
    assign left_pair[h]  = source_pair[(SECTOR + SECTORS - 1) % SECTORS];
    assign right_pair[h] = source_pair[(SECTOR + 1) % SECTORS];

    hybrid_path hybrid_path (
      .clk            (clk),
      .rst            (rst),
      .header_valid   (header_valid[h]),
      .hit_valid      (hit_valid[h]),
      .hit_strip      (hit_strip[h]),
      .hit_height     (hit_height[h]),
      .end_valid      (end_valid[h]),
      .end_lost       (end_lost[h]),
      .aligned        (aligned[h]),
      .frame_error    (frame_error[h]),
      .slot_active    (slot_active),
      .slot_number    (slot_number),
      .use_new        (use_new),
      .bank_old       (bank_old),
      .bank_new       (bank_new),
      .route_old      (route_old[h]),
      .route_new      (route_new[h]),
      .old_busy       (old_busy[h]),
      .done_valid     (done_valid[h]),
      .done_slot      (done_slot[h]),
      .done_truncated (done_truncated[h]),
      .done_dropped   (done_dropped[h]),
      .close          (close),
      .close_frame    (close_frame),
      .close_missing  (close_missing[h]),
      .settled        (settled[h]),
      .own_count      (own_count[h]),
      .own_base       (own_base[h]),
      .own_pair       (own_pair[h]),
      .own_data       (own_data[h]),
      .left_count     (left_count[h]),
      .left_base      (left_base[h]),
      .left_pair      (left_pair[h]),
      .left_data      (left_data[h]),
      .right_count    (right_count[h]),
      .right_base     (right_base[h]),
      .right_pair     (right_pair[h]),
      .right_data     (right_data[h])
    );
  end

  // MERGERS
  for (genvar s = 0; s < SECTORS; s++) begin : sector
    localparam int LEFT  = (s + SECTORS - 1) % SECTORS;
    localparam int RIGHT = (s + 1) % SECTORS;

    logic [11:0]            source_settled;
    logic [11:0][4:0]       source_count;
    logic [11:0][8:0]       source_base;
    logic [11:0][1:0][14:0] source_data;

    for (genvar l = 0; l < LAYERS; l++) begin : layer
      assign source_settled[3 * l]     = settled[LAYERS * LEFT + l];
      assign source_count[3 * l]       = right_count[LAYERS * LEFT + l];
      assign source_base[3 * l]        = right_base[LAYERS * LEFT + l];
      assign source_data[3 * l]        = right_data[LAYERS * LEFT + l];
      assign source_settled[3 * l + 1] = settled[LAYERS * s + l];
      assign source_count[3 * l + 1]   = own_count[LAYERS * s + l];
      assign source_base[3 * l + 1]    = own_base[LAYERS * s + l];
      assign source_data[3 * l + 1]    = own_data[LAYERS * s + l];
      assign source_settled[3 * l + 2] = settled[LAYERS * RIGHT + l];
      assign source_count[3 * l + 2]   = left_count[LAYERS * RIGHT + l];
      assign source_base[3 * l + 2]    = left_base[LAYERS * RIGHT + l];
      assign source_data[3 * l + 2]    = left_data[LAYERS * RIGHT + l];
    end

    merger merger (
      .clk            (clk),
      .rst            (rst),
      .close          (close),
      .close_frame    (close_frame),
      .close_missing  (close_missing[LAYERS * s +: LAYERS]),
      .close_flags    (close_flags),
      .source_settled (source_settled),
      .source_count   (source_count),
      .source_base    (source_base),
      .source_pair    (source_pair[s]),
      .source_data    (source_data),
      .frame_valid    (frame_valid[s]),
      .frame_ready    (frame_ready[s]),
      .frame_data     (frame_data[s]),
      .frame_space    (frame_space[s])
    );
  end

endmodule
