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
  logic                      restart;
  logic                      epoch;
  logic                      close;
  logic [31:0]               close_frame;
  logic [HYBRIDS-1:0]         close_good;
  logic [HYBRIDS-1:0]         close_bad;
  logic                      cut_warning;
  logic [3:0]                cut_warning_frame;

  frame_timer frame_timer (
    .clk               (clk),
    .rst               (rst),
    .board_rst         (board_rst),
    .skew              (skew),
    .header_valid      (header_valid),
    .header_frame      (header_frame),
    .aligned           (aligned),
    .locked            (locked),
    .slot_number       (slot_number),
    .slot_active       (slot_active),
    .slot_open         (slot_open),
    .restart           (restart),
    .epoch             (epoch),
    .cut_warning       (cut_warning),
    .cut_warning_frame (cut_warning_frame),
    .close             (close),
    .close_frame       (close_frame),
    .close_good        (close_good),
    .close_bad         (close_bad),
    .lost_sync_count   (lost_sync_count)
  );

  // BANK SELECTION
  // Registered for the slot now and the slot after it, because every clusterer takes the bank
  // in the cycle it accepts a header, which can be the first cycle of a new slot.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        distance_now, distance_after;   // sign only
  /* verilator lint_on UNUSEDSIGNAL */
  logic               new_now, new_after;
  logic               use_new;
  logic [HYBRIDS-1:0] old_busy;
  logic               new_slot_opened;

  assign distance_now   = slot_number - switch_frame;
  assign distance_after = slot_number + 32'd1 - switch_frame;

  always_ff @(posedge clk) begin
    new_now   <= !distance_now[31];
    new_after <= !distance_after[31];
  end

  assign use_new = switch_pending && (slot_open ? new_after : new_now);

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
  logic [HYBRIDS-1:0]            present, present_invalid, present_truncated;
  logic [HYBRIDS-1:0][4:0]       own_count, left_count, right_count;
  logic [HYBRIDS-1:0][3:0]       head_index;
  logic [HYBRIDS-1:0][7:0]       own_pair;
  logic [HYBRIDS-1:0][1:0][14:0] own_data;
  logic [HYBRIDS-1:0]            copy_left, copy_right;
  logic [HYBRIDS-1:0][7:0]       copy_address;
  logic [HYBRIDS-1:0][11:0]      copy_record;
  logic [SECTORS-1:0][7:0]       source_pair;
  logic [HYBRIDS-1:0]            own_select;
  logic [SECTORS-1:0][3:0]       layer_select;

  for (genvar h = 0; h < HYBRIDS; h++) begin : hybrid
    localparam int SECTOR = h / LAYERS;

    assign own_pair[h]   = source_pair[SECTOR];
    assign own_select[h] = layer_select[SECTOR][h % LAYERS];

    hybrid_path hybrid_path (
      .clk               (clk),
      .rst               (rst),
      .header_valid      (header_valid[h]),
      .hit_valid         (hit_valid[h]),
      .hit_strip         (hit_strip[h]),
      .hit_height        (hit_height[h]),
      .end_valid         (end_valid[h]),
      .end_invalid       (end_invalid[h]),
      .end_lost          (end_lost[h]),
      .aligned           (aligned[h]),
      .frame_error       (frame_error[h]),
      .slot_active       (slot_active),
      .slot_number       (slot_number[3:0]),
      .restart           (restart),
      .epoch             (epoch),
      .cut_warning       (cut_warning),
      .cut_warning_frame (cut_warning_frame),
      .use_new           (use_new),
      .bank_old          (bank_old),
      .bank_new          (bank_new),
      .route_old         (route_old[h]),
      .route_new         (route_new[h]),
      .old_busy          (old_busy[h]),
      .close             (close),
      .close_frame       (close_frame[3:0]),
      .close_good        (close_good[h]),
      .settled           (settled[h]),
      .present           (present[h]),
      .present_invalid   (present_invalid[h]),
      .present_truncated (present_truncated[h]),
      .head_index        (head_index[h]),
      .own_count         (own_count[h]),
      .own_pair          (own_pair[h]),
      .own_select        (own_select[h]),
      .own_data          (own_data[h]),
      .left_count        (left_count[h]),
      .right_count       (right_count[h]),
      .copy_left         (copy_left[h]),
      .copy_right        (copy_right[h]),
      .copy_address      (copy_address[h]),
      .copy_record       (copy_record[h])
    );
  end

  // FRAME OUTCOME
  // Every router shows the new close two cycles after it, so the close clears the settled
  // register. Once it is set, the heads have not moved for two cycles and the registered
  // flags below already describe the closed frame.
  logic               all_settled;
  logic [HYBRIDS-1:0] closed_bad;
  logic [3:0]         frame_flags;

  always_ff @(posedge clk) begin
    if (rst)
      all_settled <= 1'b0;
    else
      all_settled <= !close && &settled;
    if (close)
      closed_bad <= close_bad;
    frame_flags <= {|present_invalid, |present_truncated, |closed_bad, |(~present & ~closed_bad)};
  end

  // MERGERS
  for (genvar s = 0; s < SECTORS; s++) begin : sector
    localparam int LEFT  = (s + SECTORS - 1) % SECTORS;
    localparam int RIGHT = (s + 1) % SECTORS;

    logic [11:0][4:0]       source_count;
    logic [11:0][3:0]       source_index;
    logic [3:0][1:0][14:0]  layer_data;
    logic [3:0]             from_left_write, from_right_write;
    logic [3:0][7:0]        from_left_address, from_right_address;
    logic [3:0][11:0]       from_left_record, from_right_record;

    // Copies sent right by the left neighbour arrive with origin left, those sent left by the
    // right neighbour with origin right.
    for (genvar l = 0; l < LAYERS; l++) begin : layer
      assign source_count[3 * l]       = right_count[LAYERS * LEFT + l];
      assign source_index[3 * l]       = head_index[LAYERS * LEFT + l];
      assign source_count[3 * l + 1]   = own_count[LAYERS * s + l];
      assign source_index[3 * l + 1]   = head_index[LAYERS * s + l];
      assign source_count[3 * l + 2]   = left_count[LAYERS * RIGHT + l];
      assign source_index[3 * l + 2]   = head_index[LAYERS * RIGHT + l];
      assign layer_data[l]             = own_data[LAYERS * s + l];

      assign from_left_write[l]    = copy_right[LAYERS * LEFT + l];
      assign from_left_address[l]  = copy_address[LAYERS * LEFT + l];
      assign from_left_record[l]   = copy_record[LAYERS * LEFT + l];
      assign from_right_write[l]   = copy_left[LAYERS * RIGHT + l];
      assign from_right_address[l] = copy_address[LAYERS * RIGHT + l];
      assign from_right_record[l]  = copy_record[LAYERS * RIGHT + l];
    end

    merger merger (
      .clk                (clk),
      .rst                (rst),
      .close              (close),
      .close_frame        (close_frame),
      .settled            (all_settled),
      .layer_present      (present[LAYERS * s +: LAYERS]),
      .frame_flags        (frame_flags),
      .source_count       (source_count),
      .source_index       (source_index),
      .source_pair        (source_pair[s]),
      .own_select         (layer_select[s]),
      .own_data           (layer_data),
      .from_left_write    (from_left_write),
      .from_left_address  (from_left_address),
      .from_left_record   (from_left_record),
      .from_right_write   (from_right_write),
      .from_right_address (from_right_address),
      .from_right_record  (from_right_record),
      .frame_valid        (frame_valid[s]),
      .frame_ready        (frame_ready[s]),
      .frame_data         (frame_data[s]),
      .frame_space        (frame_space[s])
    );
  end

endmodule
