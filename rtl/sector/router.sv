// Sector router of one hybrid: routing table, boundary copies, own records and frame counts.
module router
  import barwing_pkg::*;
#(
  parameter int COUNT_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,

  // CLUSTER STREAM
  input  logic        cluster_valid,
  input  logic        cluster_long,
  input  logic [13:0] cluster_position,
  input  logic        cluster_end,
  input  logic        cluster_invalid,
  input  logic        cluster_truncated,
  input  logic        cluster_lost,
  input  logic [4:0]  cluster_tag,      // epoch and low slot bits
  input  logic        cluster_new,

  // SETTINGS
  input  logic [10:0]      band_old,
  input  logic [10:0]      band_new,
  input  logic [11:0][2:0] route_old,
  input  logic [11:0][2:0] route_new,

  // CLOSE
  input  logic        restart,
  input  logic        epoch,
  input  logic        close,
  input  logic [3:0]  close_frame,      // low bits
  input  logic        close_good,

  // SOURCE READ SIDE, data are zero unless selected
  output logic        settled,
  output logic        present,
  output logic        present_invalid,
  output logic        present_truncated,
  output logic [3:0]  head_index,      // block of the head frame in the own RAM and copy stores
  output logic [4:0]  own_count,
  input  logic [7:0]  own_pair,
  input  logic        own_select,
  output logic [1:0][14:0] own_data,
  output logic [4:0]  left_count,
  output logic [4:0]  right_count,

  // COPY WRITES TO THE NEIGHBOURS' COPY STORES
  output logic        copy_left,       // write in this cycle, odd cycles only
  output logic        copy_right,      // write in this cycle, even cycles only
  output logic [7:0]  copy_address,
  output logic [11:0] copy_record
);

  localparam int COUNT_BITS = $clog2(COUNT_DEPTH);
  localparam int COPY_LIMIT = 16;
  localparam int OWN_BLOCK  = 32;     // records of one frame, at most 31

  // STREAM REGISTER
  // The clusterer can be placed far away, so its stream is registered before any logic.
  logic        take_valid;
  logic        take_long;
  logic [13:0] take_position;
  logic        take_end;
  logic        take_invalid;
  logic        take_truncated;
  logic        take_lost;
  logic [4:0]  take_tag;
  logic        take_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
      take_end   <= 1'b0;
    end else begin
      take_valid <= cluster_valid;
      take_end   <= cluster_end;
    end
    take_long      <= cluster_long;
    take_position  <= cluster_position;
    take_invalid   <= cluster_invalid;
    take_truncated <= cluster_truncated;
    take_lost      <= cluster_lost;
    take_tag       <= cluster_tag;
    take_new       <= cluster_new;
  end

  // INPUT REGISTER WITH ROUTE LOOKUP
  // Copies sent right are stored as pos - 10240, so the copy stores keep 11-bit positions.
  // The band is below 2048, so a copy to the right has pos[13:11] = 101 and one to the left
  // has pos[13:11] = 000, and both compares need only the low eleven bits.
  logic        in_valid;
  logic        in_long;
  logic [13:0] in_position;
  logic        in_end;
  logic        in_invalid;
  logic        in_truncated;
  logic        in_lost;
  logic [4:0]  in_tag;
  logic [2:0]  in_route;      // own, to left and to right, band already applied

  logic [10:0] band;
  logic [2:0]  route_bits;

  assign band = take_new ? band_new : band_old;

  always_comb begin
    route_bits = 3'b000;
    for (int bin = 0; bin < 12; bin++)
      if (take_position[13:10] == 4'(bin))
        route_bits = take_new ? route_new[bin] : route_old[bin];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_end   <= 1'b0;
    end else begin
      in_valid <= take_valid;
      in_end   <= take_end;
    end
    in_long      <= take_long;
    in_position  <= take_position;
    in_invalid   <= take_invalid;
    in_truncated <= take_truncated;
    in_lost      <= take_lost;
    in_tag       <= take_tag;
    in_route     <= {route_bits[2] && take_position[13:11] == 3'b101
                                   && take_position[10:0] > ~band,
                     route_bits[1] && take_position[13:11] == 3'b000
                                   && take_position[10:0] < band,
                     route_bits[0]};
  end

  // COUNT POINTERS
  // Every frame owns the block of its count entry in the own RAM and in the copy stores, so
  // only the count FIFO can run out of space. Space is registered, so it keeps one more entry
  // free than a frame can use.
  logic [COUNT_BITS:0] count_write, count_read;
  logic [COUNT_BITS-1:0] block;
  logic                space;

  assign block = count_write[COUNT_BITS-1:0];

  always_ff @(posedge clk)
    space <= (count_write - count_read) < (COUNT_BITS + 1)'(COUNT_DEPTH - 1);

  // FRAME STATE
  // A frame is accepted or dropped at its first token. Only this frame writes until its end,
  // so the space checked there covers every record and the count entry.
  logic       active;
  logic       dropped;
  logic [4:0] own_frame, left_frame, right_frame;
  logic       copy_truncated;

  logic       first;
  logic       accepted;
  logic       own_take, left_take, right_take;
  logic       left_full, right_full;
  logic       left_overflow, right_overflow;

  assign first    = !active;
  assign accepted = first ? space : !dropped;

  always_comb begin
    left_full      = left_frame == 5'(COPY_LIMIT);
    right_full     = right_frame == 5'(COPY_LIMIT);
    own_take       = in_valid && accepted && in_route[0];
    left_take      = in_valid && accepted && in_route[1] && !left_full;
    right_take     = in_valid && accepted && in_route[2] && !right_full;
    left_overflow  = in_valid && accepted && in_route[1] && left_full;
    right_overflow = in_valid && accepted && in_route[2] && right_full;
  end

  logic [4:0] own_final, left_final, right_final;
  logic       truncated_final;
  assign own_final       = own_frame + 5'(own_take);
  assign left_final      = left_frame + 5'(left_take);
  assign right_final     = right_frame + 5'(right_take);
  assign truncated_final = in_truncated || copy_truncated || left_overflow || right_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      active         <= 1'b0;
      dropped        <= 1'b0;
      own_frame      <= 5'd0;
      left_frame     <= 5'd0;
      right_frame    <= 5'd0;
      copy_truncated <= 1'b0;
    end else if (in_end) begin
      active         <= 1'b0;
      dropped        <= 1'b0;
      own_frame      <= 5'd0;
      left_frame     <= 5'd0;
      right_frame    <= 5'd0;
      copy_truncated <= 1'b0;
    end else if (in_valid) begin
      active         <= 1'b1;
      dropped        <= !accepted;
      own_frame      <= own_final;
      left_frame     <= left_final;
      right_frame    <= right_final;
      copy_truncated <= copy_truncated || left_overflow || right_overflow;
    end
  end

  // OWN RAM, two records per block RAM word
  // A frame is read only after its end and its block is written again only after its entry
  // has left, so a read never meets a write to its word and the collision logic is left out.
  (* no_rw_check *)
  logic [1:0][17:0] own_ram [COUNT_DEPTH * OWN_BLOCK / 2];
  logic [17:0]      own_entry;

  assign own_entry = {3'd0, in_long, in_position};

  always_ff @(posedge clk)
    if (own_take)
      own_ram[{block, own_frame[4:1]}][own_frame[0]] <= own_entry;

  // OWN READ SIDE
  // The block RAM output register is cleared unless the merger selected this router, so the
  // second register needs no gating and the mergers gather their sources with an OR.
  logic [1:0][14:0] own_word;

  always_ff @(posedge clk) begin
    if (!own_select)
      own_word <= '0;
    else begin
      own_word[0] <= own_ram[own_pair][0][14:0];
      own_word[1] <= own_ram[own_pair][1][14:0];
    end
    own_data <= own_word;
  end

  // COPY WRITES
  // The copy stores of a sector layer take copies sent right in even cycles and copies sent
  // left in odd cycles, so its two writers share one port. A copy waits in the write register
  // for its cycle, and a second copy that comes meanwhile waits behind it. Copies come at most
  // once in two cycles except for a piece closed by the end of frame right after a hit, which
  // is followed by a long gap, so two registers never overflow.
  typedef struct packed {
    logic        right;
    logic [7:0]  address;
    logic [11:0] record;
  } copy_t;

  logic  phase;                 // even cycle while low
  logic  write_valid, hold_valid;
  copy_t write_copy, hold_copy, taken_copy;
  logic  copy_take;
  logic  written;

  assign copy_take  = left_take || right_take;
  assign taken_copy = {right_take,
                       block, right_take ? right_frame[3:0] : left_frame[3:0],
                       in_long, in_position[10:0]};
  assign written    = write_valid && (write_copy.right ? !phase : phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= 1'b0;
      write_valid <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      phase <= !phase;
      if (!write_valid || written) begin
        write_valid <= hold_valid || copy_take;
        write_copy  <= hold_valid ? hold_copy : taken_copy;
        hold_valid  <= hold_valid && copy_take;
        hold_copy   <= taken_copy;
      end else if (copy_take) begin
        hold_valid <= 1'b1;
        hold_copy  <= taken_copy;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && copy_take && hold_valid && write_valid && !written)
      $error("router copy registers overflow");
`endif

  assign copy_left    = write_valid && !write_copy.right && phase;
  assign copy_right   = write_valid && write_copy.right && !phase;
  assign copy_address = write_copy.address;
  assign copy_record  = write_copy.record;

  // COUNT FIFO
  typedef struct packed {
    logic [4:0]  tag;
    logic        discard;
    logic        invalid;
    logic        truncated;
    logic [4:0]  own;
    logic [4:0]  left;
    logic [4:0]  right;
  } count_entry_t;

  count_entry_t count_ram [COUNT_DEPTH];
  count_entry_t head;
  logic         count_push;

  // A lost frame still gets an entry so that its block stays reserved. A frame that was
  // still open at the cut of its slot arrives here lost, so an entry kept is one in time.
  assign count_push = in_end && accepted;

  always_ff @(posedge clk) begin
    if (count_push)
      count_ram[count_write[COUNT_BITS-1:0]] <= {in_tag, in_lost, in_invalid, truncated_final,
                                                 own_final, left_final, right_final};
  end

  assign head = count_ram[count_read[COUNT_BITS-1:0]];

  // CLEANER
  // Entries older than the frame last closed, or from before a restart, are popped one per
  // cycle. The entry of the closed frame stays at the head while the mergers read it and goes
  // at the next close. Four slot bits are enough because no frame lives longer than three
  // slots and a restart changes the epoch.
  logic        closed_seen;
  logic [3:0]  closed_frame;
  logic        closed_good;
  logic        head_valid;
  logic        head_old;
  logic [3:0]  head_age;
  logic        stale;
  logic        current;

  assign head_valid = count_read != count_write;
  assign head_old   = head.tag[4] != epoch;
  assign head_age   = head.tag[3:0] - closed_frame;
  assign stale      = head_valid && (head_old || (closed_seen && head_age[3]));
  assign current    = closed_seen && head_valid && !head_old && head_age == 4'd0
                      && !head.discard && closed_good;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      closed_seen    <= 1'b0;
      closed_frame   <= 4'd0;
      closed_good    <= 1'b0;
    end else if (close) begin
      closed_seen    <= 1'b1;
      closed_frame   <= close_frame;
      closed_good    <= close_good;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_write <= '0;
      count_read  <= '0;
    end else begin
      if (count_push)
        count_write <= count_write + 1'b1;
      if (stale)
        count_read <= count_read + 1'b1;
    end
  end

  // HEAD TO THE MERGERS
  // Registered, because the mergers sit across the die. Settled drops for the cycle after a
  // close, so the registered view of the old close is never taken for the new one. While no
  // entry is stale nothing is popped, so the head these registers show stays valid.
  always_ff @(posedge clk) begin
    if (rst)
      settled <= 1'b0;
    else
      settled <= !stale && !close;
    present           <= current;
    present_invalid   <= current && head.invalid;
    present_truncated <= current && head.truncated;
    own_count   <= current ? head.own : 5'd0;
    left_count  <= current ? head.left : 5'd0;
    right_count <= current ? head.right : 5'd0;
    head_index  <= count_read[COUNT_BITS-1:0];
  end

endmodule
