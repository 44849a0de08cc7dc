// Clusterer and router of one hybrid.
module hybrid_path
  import barwing_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // FRAME CHECKER
  input  logic        header_valid,
  input  logic        hit_valid,
  input  logic [9:0]  hit_strip,
  input  logic [7:0]  hit_height,
  input  logic        end_valid,
  input  logic        end_invalid,
  input  logic        end_lost,
  input  logic        aligned,
  input  logic        frame_error,

  // SLOT AND SETTINGS
  input  logic        slot_active,
  input  logic [3:0]  slot_number,      // low bits
  input  logic        restart,
  input  logic        epoch,
  input  logic        cut_warning,
  input  logic [3:0]  cut_warning_frame,
  input  logic        use_new,
  input  wclk_settings_t   bank_old,
  input  wclk_settings_t   bank_new,
  input  logic [11:0][2:0] route_old,
  input  logic [11:0][2:0] route_new,
  output logic        old_busy,

  // CLOSE
  input  logic        close,
  input  logic [3:0]  close_frame,      // low bits
  input  logic        close_good,

  // SOURCE READ SIDE
  output logic        settled,
  output logic        present,
  output logic        present_invalid,
  output logic        present_truncated,
  output logic [3:0]  head_index,
  output logic [4:0]  own_count,
  input  logic [7:0]  own_pair,
  input  logic        own_select,
  output logic [1:0][14:0] own_data,
  output logic [4:0]  left_count,
  output logic [4:0]  right_count,

  // COPY WRITES
  output logic        copy_left,
  output logic        copy_right,
  output logic [7:0]  copy_address,
  output logic [11:0] copy_record
);

  logic        cluster_valid;
  logic        cluster_long;
  logic [13:0] cluster_position;
  logic        cluster_end;
  logic        cluster_invalid;
  logic        cluster_truncated;
  logic        cluster_lost;
  logic [4:0]  cluster_tag;
  logic        cluster_new;

  clusterer clusterer (
    .clk               (clk),
    .rst               (rst),
    .header_valid      (header_valid),
    .hit_valid         (hit_valid),
    .hit_strip         (hit_strip),
    .hit_height        (hit_height),
    .end_valid         (end_valid),
    .end_invalid       (end_invalid),
    .end_lost          (end_lost),
    .aligned           (aligned),
    .frame_error       (frame_error),
    .slot_active       (slot_active),
    .slot_number       (slot_number),
    .restart           (restart),
    .epoch             (epoch),
    .cut_warning       (cut_warning),
    .cut_warning_frame (cut_warning_frame),
    .use_new           (use_new),
    .cluster_max_old   (bank_old.cluster_max),
    .cluster_max_new   (bank_new.cluster_max),
    .cluster_valid     (cluster_valid),
    .cluster_long      (cluster_long),
    .cluster_position  (cluster_position),
    .cluster_end       (cluster_end),
    .cluster_invalid   (cluster_invalid),
    .cluster_truncated (cluster_truncated),
    .cluster_lost      (cluster_lost),
    .cluster_tag       (cluster_tag),
    .cluster_new       (cluster_new),
    .old_busy          (old_busy)
  );

  router router (
    .clk               (clk),
    .rst               (rst),
    .cluster_valid     (cluster_valid),
    .cluster_long      (cluster_long),
    .cluster_position  (cluster_position),
    .cluster_end       (cluster_end),
    .cluster_invalid   (cluster_invalid),
    .cluster_truncated (cluster_truncated),
    .cluster_lost      (cluster_lost),
    .cluster_tag       (cluster_tag),
    .cluster_new       (cluster_new),
    .band_old          (bank_old.band),
    .band_new          (bank_new.band),
    .route_old         (route_old),
    .route_new         (route_new),
    .restart           (restart),
    .epoch             (epoch),
    .close             (close),
    .close_frame       (close_frame),
    .close_good        (close_good),
    .settled           (settled),
    .present           (present),
    .present_invalid   (present_invalid),
    .present_truncated (present_truncated),
    .head_index        (head_index),
    .own_count         (own_count),
    .own_pair          (own_pair),
    .own_select        (own_select),
    .own_data          (own_data),
    .left_count        (left_count),
    .right_count       (right_count),
    .copy_left         (copy_left),
    .copy_right        (copy_right),
    .copy_address      (copy_address),
    .copy_record       (copy_record)
  );

endmodule
