// Strip clusterer of one hybrid: runs, six-strip pieces, centroids and cluster maximum.
module clusterer (
  input  logic        clk,
  input  logic        rst,

  // HIT STREAM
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
  input  logic        cut_warning,      // the cut of that slot is in the next cycle
  input  logic [3:0]  cut_warning_frame,
  input  logic        use_new,          // bank of a header accepted now
  input  logic [4:0]  cluster_max_old,
  input  logic [4:0]  cluster_max_new,

  // CLUSTER STREAM
  output logic        cluster_valid,    // record
  output logic        cluster_long,
  output logic [13:0] cluster_position,
  output logic        cluster_end,      // frame end, after the record of the same cycle
  output logic        cluster_invalid,
  output logic        cluster_truncated,
  output logic        cluster_lost,
  output logic [4:0]  cluster_tag,      // epoch and slot of the frame header
  output logic        cluster_new,

  output logic        old_busy          // a frame on the old bank is not yet out
);

  // FRAME STATE
  logic        in_frame;
  logic        ignore_hits;
  logic [1:0]  frame_id;
  logic [4:0]  cluster_max;
  logic [4:0]  kept;
  logic        truncated;
  logic [3:0]  frame_slot;

  logic [4:0]  info_tag [4];
  logic        info_new [4];

  // OPEN PIECE
  logic        piece_valid;
  logic [9:0]  piece_start;
  logic [2:0]  piece_size;
  logic [9:0]  piece_weight;
  logic [10:0] piece_moment;
  logic [9:0]  piece_follow;     // strip that would extend the piece

  logic [6:0]  weight;
  logic [9:0]  moment_step;
  logic        adjacent;
  logic        room;

  assign weight   = hit_height[7] ? 7'd0 : hit_height[6:0];
  assign adjacent = piece_valid && hit_strip == piece_follow && piece_size != 3'd6;
  assign room     = kept != cluster_max;

  always_comb begin
    case (piece_size)
      3'd1:    moment_step = {3'd0, weight};
      3'd2:    moment_step = {2'd0, weight, 1'b0};
      3'd3:    moment_step = {2'd0, weight, 1'b0} + {3'd0, weight};
      3'd4:    moment_step = {1'd0, weight, 2'b0};
      3'd5:    moment_step = {1'd0, weight, 2'b0} + {3'd0, weight};
      default: moment_step = 10'd0;
    endcase
  end

  // TOKEN TO THE CENTROID PIPELINE
  logic        token_valid;
  logic        token_piece;
  logic        token_end;
  logic        token_invalid;
  logic        token_truncated;
  logic        token_lost;

  logic        accept;
  logic        abandon;
  logic        frame_lost;
  logic        frame_end;
  logic        piece_closed;
  logic        hit_taken;

  // A new header or a loss of alignment inside a frame abandons it. So does the cut of its
  // slot, after which it can no longer count, which bounds the life of a frame and keeps the
  // short slot tags unambiguous. A restart abandons it a cycle late, which is harmless because
  // the routers drop it by its epoch.
  assign accept       = header_valid && aligned && slot_active;
  assign frame_lost   = in_frame && (header_valid || !aligned || abandon);
  assign frame_end    = in_frame && !frame_lost && end_valid;
  assign hit_taken    = in_frame && !ignore_hits && hit_valid && !frame_error;
  assign piece_closed = in_frame && !frame_lost && piece_valid
                        && ((hit_taken && !adjacent) || end_valid);

  always_comb begin
    token_piece     = piece_closed && room;
    token_end       = frame_lost || frame_end;
    token_lost      = frame_lost || end_lost;
    token_invalid   = end_invalid;
    token_truncated = truncated || (piece_closed && !room);
    token_valid     = token_piece || token_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame    <= 1'b0;
      ignore_hits <= 1'b0;
      frame_id    <= 2'd0;
      cluster_max <= 5'd0;
      kept        <= 5'd0;
      truncated   <= 1'b0;
      piece_valid <= 1'b0;
      abandon     <= 1'b0;
    end else begin
      if (token_piece)
        kept <= kept + 5'd1;
      if (piece_closed && !room)
        truncated <= 1'b1;

      if (hit_taken) begin
        piece_follow <= hit_strip + 10'd1;
        if (adjacent) begin
          piece_size   <= piece_size + 3'd1;
          piece_weight <= piece_weight + 10'(weight);
          piece_moment <= piece_moment + 11'(moment_step);
        end else begin
          piece_valid  <= 1'b1;
          piece_start  <= hit_strip;
          piece_size   <= 3'd1;
          piece_weight <= 10'(weight);
          piece_moment <= 11'd0;
        end
      end

      // Hits stop at an error, but the open piece is still sent at the frame end.
      if (in_frame && frame_error)
        ignore_hits <= 1'b1;

      if (token_end) begin
        in_frame    <= 1'b0;
        piece_valid <= 1'b0;
      end

      abandon <= restart || (cut_warning && (accept ? cut_warning_frame == slot_number
                                                    : cut_warning_frame == frame_slot));

      if (accept) begin
        in_frame           <= 1'b1;
        ignore_hits        <= 1'b0;
        frame_slot         <= slot_number;
        frame_id           <= frame_id + 2'd1;
        info_tag[frame_id + 2'd1] <= {epoch, slot_number};
        info_new[frame_id + 2'd1] <= use_new;
        cluster_max        <= use_new ? cluster_max_new : cluster_max_old;
        kept               <= 5'd0;
        truncated          <= 1'b0;
        piece_valid        <= 1'b0;
      end
    end
  end


  // CENTROID
  logic       out_valid;
  logic       out_piece;
  logic       out_end;
  logic       out_invalid;
  logic       out_truncated;
  logic       out_lost;
  logic [1:0] out_id;

  centroid #(.PAYLOAD(7)) centroid (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (token_valid),
    .in_start     (piece_start),
    .in_size      (piece_size),
    .in_weight    (piece_weight),
    .in_moment    (piece_moment),
    .in_payload   ({token_piece, token_end, token_invalid, token_truncated, token_lost,
                    frame_id}),
    .out_valid    (out_valid),
    .out_position (cluster_position),
    .out_long     (cluster_long),
    .out_payload  ({out_piece, out_end, out_invalid, out_truncated, out_lost, out_id})
  );

  assign cluster_valid     = out_valid && out_piece;
  assign cluster_end       = out_valid && out_end;
  assign cluster_invalid   = out_invalid;
  assign cluster_truncated = out_truncated;
  assign cluster_lost      = out_lost;
  assign cluster_tag       = info_tag[out_id];
  assign cluster_new       = info_new[out_id];

  // OLD BANK FRAMES IN FLIGHT
  logic [2:0] old_frames;
  logic       old_accept;
  logic       old_done;

  assign old_accept = accept && !use_new;
  assign old_done   = cluster_end && !cluster_new;

  always_ff @(posedge clk) begin
    if (rst)
      old_frames <= 3'd0;
    else
      old_frames <= old_frames + 3'(old_accept) - 3'(old_done);
  end

  assign old_busy = old_frames != 3'd0;

endmodule
