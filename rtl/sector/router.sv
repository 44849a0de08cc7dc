// Sector router of one hybrid: routing table, boundary copies and the three source FIFOs.
module router
  import barwing_pkg::*;
#(
  parameter int OWN_DEPTH   = 512,
  parameter int COPY_DEPTH  = 64,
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
  output logic [4:0]  own_count,
  output logic [8:0]  own_base,
  input  logic [7:0]  own_pair,
  input  logic        own_select,
  output logic [1:0][14:0] own_data,
  output logic [4:0]  left_count,
  output logic [8:0]  left_base,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  left_pair,       // copy FIFOs use the low bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        left_select,
  output logic [1:0][14:0] left_data,
  output logic [4:0]  right_count,
  output logic [8:0]  right_base,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  right_pair,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        right_select,
  output logic [1:0][14:0] right_data
);

  localparam int OWN_BITS   = $clog2(OWN_DEPTH);
  localparam int COPY_BITS  = $clog2(COPY_DEPTH);
  localparam int COUNT_BITS = $clog2(COUNT_DEPTH);
  localparam int COPY_LIMIT = 16;
  localparam int OWN_LIMIT  = 31;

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
  // Copies sent right are stored as pos - 10240, so both copy FIFOs keep 11-bit positions.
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

  // POINTERS
  logic [OWN_BITS:0]   own_write, own_read;
  logic [COPY_BITS:0]  left_write, left_read;
  logic [COPY_BITS:0]  right_write, right_read;
  logic [COUNT_BITS:0] count_write, count_read;

  logic [OWN_BITS:0]   own_used;
  logic [COPY_BITS:0]  left_used, right_used;
  logic                space;

  assign own_used   = own_write - own_read;
  assign left_used  = left_write - left_read;
  assign right_used = right_write - right_read;

  // Space is registered, so it keeps one more entry free than a frame can use.
  always_ff @(posedge clk)
    space <= (count_write - count_read) < (COUNT_BITS + 1)'(COUNT_DEPTH - 1)
             && own_used < (OWN_BITS + 1)'(OWN_DEPTH - OWN_LIMIT)
             && left_used < (COPY_BITS + 1)'(COPY_DEPTH - COPY_LIMIT)
             && right_used < (COPY_BITS + 1)'(COPY_DEPTH - COPY_LIMIT);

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

  // OWN FIFO, two records per block RAM word
  logic [1:0][17:0] own_ram [OWN_DEPTH / 2];
  logic [17:0]      own_entry;

  assign own_entry = {3'd0, in_long, in_position};

  always_ff @(posedge clk)
    if (own_take)
      own_ram[own_write[OWN_BITS-1:1]][own_write[0]] <= own_entry;

  // READ SIDE, two registers for every FIFO
  // The block RAM output is slow, so every read takes two cycles, the copies too, and the
  // select that zeroes the output is delayed to match.
  logic [1:0][14:0] own_word;
  logic [1:0][11:0] left_word, right_word;
  logic             own_chosen, left_chosen, right_chosen;

  always_ff @(posedge clk) begin
    own_word[0] <= own_ram[own_pair[OWN_BITS-2:0]][0][14:0];
    own_word[1] <= own_ram[own_pair[OWN_BITS-2:0]][1][14:0];
  end

  always_ff @(posedge clk) begin
    own_chosen   <= own_select;
    left_chosen  <= left_select;
    right_chosen <= right_select;
    own_data     <= own_chosen ? own_word : '0;
    left_data[0]  <= left_chosen ? {left_word[0][11], 3'd0, left_word[0][10:0]} : '0;
    left_data[1]  <= left_chosen ? {left_word[1][11], 3'd0, left_word[1][10:0]} : '0;
    right_data[0] <= right_chosen ? {right_word[0][11], 3'd0, right_word[0][10:0]} : '0;
    right_data[1] <= right_chosen ? {right_word[1][11], 3'd0, right_word[1][10:0]} : '0;
  end

  // COPY FIFOS, two records per LUT RAM word
  logic [1:0][11:0] left_ram [COPY_DEPTH / 2];
  logic [1:0][11:0] right_ram [COPY_DEPTH / 2];
  always_ff @(posedge clk) begin
    if (left_take)
      left_ram[left_write[COPY_BITS-1:1]][left_write[0]] <= {in_long, in_position[10:0]};
    if (right_take)
      right_ram[right_write[COPY_BITS-1:1]][right_write[0]] <= {in_long, in_position[10:0]};
  end

  always_ff @(posedge clk) begin
    left_word  <= left_ram[left_pair[COPY_BITS-2:0]];
    right_word <= right_ram[right_pair[COPY_BITS-2:0]];
  end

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

  // A lost frame still gets an entry so that the cleaner skips its records. A frame that was
  // still open at the cut of its slot arrives here lost, so an entry kept is one in time.
  assign count_push = in_end && accepted;

  always_ff @(posedge clk) begin
    if (count_push)
      count_ram[count_write[COUNT_BITS-1:0]] <= '{tag: in_tag, discard: in_lost,
                                                  invalid: in_invalid, truncated: truncated_final,
                                                  own: own_final, left: left_final,
                                                  right: right_final};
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
      own_write   <= '0;
      own_read    <= '0;
      left_write  <= '0;
      left_read   <= '0;
      right_write <= '0;
      right_read  <= '0;
      count_write <= '0;
      count_read  <= '0;
    end else begin
      if (own_take)
        own_write <= own_write + 1'b1;
      if (left_take)
        left_write <= left_write + 1'b1;
      if (right_take)
        right_write <= right_write + 1'b1;
      if (count_push)
        count_write <= count_write + 1'b1;
      if (stale) begin
        own_read   <= own_read + (OWN_BITS + 1)'(head.own);
        left_read  <= left_read + (COPY_BITS + 1)'(head.left);
        right_read <= right_read + (COPY_BITS + 1)'(head.right);
        count_read <= count_read + 1'b1;
      end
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
    own_base    <= 9'(own_read[OWN_BITS-1:0]);
    left_base   <= 9'(left_read[COPY_BITS-1:0]);
    right_base  <= 9'(right_read[COPY_BITS-1:0]);
  end

endmodule
