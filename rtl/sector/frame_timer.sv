// Frame timer and monitor: majority load, frame slots, per-hybrid outcome and frame flags.
module frame_timer
  import barwing_pkg::*;
#(
  parameter int CLOSE_DELAY    = 16,    // close after the cut, covers the cluster pipeline
  parameter int FALLBACK_SLOTS = 1000,  // unlocked slots before the fallback load
  parameter int AGREEMENT      = 13
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    board_rst,
  input  logic [7:0]              skew,

  // FRAME CHECKERS
  input  logic [HYBRIDS-1:0]       header_valid,
  input  logic [HYBRIDS-1:0][15:0] header_frame,
  input  logic [HYBRIDS-1:0]       end_valid,
  input  logic [HYBRIDS-1:0]       end_invalid,
  input  logic [HYBRIDS-1:0]       end_lost,
  input  logic [HYBRIDS-1:0]       aligned,

  // ROUTERS
  input  logic [HYBRIDS-1:0]       done_valid,
  input  logic [HYBRIDS-1:0][1:0]  done_slot,
  input  logic [HYBRIDS-1:0]       done_truncated,
  input  logic [HYBRIDS-1:0]       done_dropped,

  // SLOTS
  output logic                    locked,
  output logic [31:0]             slot_number,
  output logic                    slot_active,   // the current slot accepts headers
  output logic                    slot_open,

  // CLOSE
  output logic                    close,
  output logic [31:0]             close_frame,
  output logic [HYBRIDS-1:0]       close_missing,
  output logic [3:0]              close_flags,   // invalid, truncated, lost sync, lost lock

  output logic [HYBRIDS-1:0][7:0]  lost_sync_count
);

  localparam int FALLBACK_CYCLES = FALLBACK_SLOTS * FRAME_CYCLES;
  localparam int RECENT          = FRAME_CYCLES;

  // RECENT HEADERS
  logic [HYBRIDS-1:0][15:0] number;
  logic [HYBRIDS-1:0][7:0]  age;
  logic [HYBRIDS-1:0]       seen;
  logic [HYBRIDS-1:0]       recent;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= '0;
      age  <= '0;
    end else begin
      for (int h = 0; h < HYBRIDS; h++) begin
        if (header_valid[h] && aligned[h]) begin
          seen[h]   <= 1'b1;
          number[h] <= header_frame[h];
          age[h]    <= 8'd1;
        end else if (age[h] != 8'hFF) begin
          age[h] <= age[h] + 8'd1;
        end
      end
    end
  end

  // A header stays recent through cycle 200, the cycle in which a link's next header lands.
  always_comb
    for (int h = 0; h < HYBRIDS; h++)
      recent[h] = seen[h] && age[h] <= 8'(RECENT);

  // AGREEMENT SCAN
  // One candidate per cycle, 24 cycles a round. For each candidate the scan counts the recent
  // headers with its number (group size) and those among them that arrived no later than it
  // (its rank). The candidate of rank 13 or more that arrived first completed the count.
  logic [4:0]  scan_index;
  logic        stage_a_valid, stage_b_valid, stage_c_valid;
  logic        stage_a_last, stage_b_last, stage_c_last;
  logic [15:0] stage_a_number, stage_b_number, stage_c_number;
  logic [7:0]  stage_a_age, stage_b_age, stage_c_age;
  logic [HYBRIDS-1:0] stage_b_agree, stage_b_early;
  logic [4:0]  stage_c_group, stage_c_rank;

  function automatic logic [4:0] popcount(input logic [HYBRIDS-1:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int h = 0; h < HYBRIDS; h++)
      total = total + 5'(bits[h]);
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index    <= 5'd0;
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
      stage_a_last  <= 1'b0;
      stage_b_last  <= 1'b0;
      stage_c_last  <= 1'b0;
    end else begin
      scan_index <= (scan_index == 5'(HYBRIDS - 1)) ? 5'd0 : scan_index + 5'd1;

      stage_a_valid  <= recent[scan_index];
      stage_a_last   <= scan_index == 5'(HYBRIDS - 1);
      stage_a_number <= number[scan_index];
      stage_a_age    <= age[scan_index] + 8'd1;

      stage_b_valid  <= stage_a_valid && stage_a_age <= 8'(RECENT);
      stage_b_last   <= stage_a_last;
      stage_b_number <= stage_a_number;
      stage_b_age    <= stage_a_age + 8'd1;
      for (int h = 0; h < HYBRIDS; h++) begin
        stage_b_agree[h] <= recent[h] && number[h] == stage_a_number;
        stage_b_early[h] <= recent[h] && number[h] == stage_a_number && age[h] >= stage_a_age;
      end

      stage_c_valid  <= stage_b_valid;
      stage_c_last   <= stage_b_last;
      stage_c_number <= stage_b_number;
      stage_c_age    <= stage_b_age + 8'd1;
      stage_c_group  <= popcount(stage_b_agree);
      stage_c_rank   <= popcount(stage_b_early);
    end
  end

  // ROUND RESULTS
  logic        complete_found;
  logic [15:0] complete_number;
  logic [7:0]  complete_age;
  logic [4:0]  group_size;
  logic [15:0] group_number;
  logic [7:0]  group_age;
  logic        group_tie;

  logic        complete_found_next;
  logic [15:0] complete_number_next;
  logic [7:0]  complete_age_next;
  logic [4:0]  group_size_next;
  logic [15:0] group_number_next;
  logic [7:0]  group_age_next;
  logic        group_tie_next;

  always_comb begin
    complete_found_next  = complete_found;
    complete_number_next = complete_number;
    complete_age_next    = complete_age;
    if (stage_c_valid && stage_c_rank >= 5'(AGREEMENT)
        && (!complete_found || stage_c_age > complete_age)) begin
      complete_found_next  = 1'b1;
      complete_number_next = stage_c_number;
      complete_age_next    = stage_c_age;
    end

    group_size_next   = group_size;
    group_number_next = group_number;
    group_age_next    = group_age;
    group_tie_next    = group_tie;
    if (stage_c_valid && stage_c_group >= 5'd2) begin
      if (stage_c_group > group_size) begin
        group_size_next   = stage_c_group;
        group_number_next = stage_c_number;
        group_age_next    = stage_c_age;
        group_tie_next    = 1'b0;
      end else if (stage_c_group == group_size) begin
        if (stage_c_number != group_number)
          group_tie_next = 1'b1;
        else if (stage_c_age < group_age)
          group_age_next = stage_c_age;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stage_c_last) begin
      complete_found <= 1'b0;
      group_size     <= 5'd0;
      group_tie      <= 1'b0;
      complete_age   <= 8'd0;
      group_age      <= 8'd0;
    end else begin
      complete_found  <= complete_found_next;
      complete_number <= complete_number_next;
      complete_age    <= complete_age_next + 8'd1;
      group_size      <= group_size_next;
      group_number    <= group_number_next;
      group_age       <= group_age_next + 8'd1;
      group_tie       <= group_tie_next;
    end
  end

  // SLOT COUNTER
  logic [7:0]  cycle;
  logic [31:0] last_slot;            // cleared only by the board reset
  logic [17:0] unlocked_cycles;
  logic        fallback_ready;

  always_ff @(posedge clk) begin
    if (board_rst)
      last_slot <= 32'd0;
    else if (locked && !rst)
      last_slot <= slot_number;
  end

  // LOAD DECISION
  // A load places the completing header at cycle 100 of slot H. The slot of the load itself
  // is used for loading only, and the first slot opened and closed is the one after it.
  logic        load;
  logic [15:0] load_number;
  logic [7:0]  load_age;
  logic [31:0] arrival_slot;
  logic        mismatch;
  logic [31:0] mismatch_slot;
  logic [1:0]  mismatch_streak;

  always_comb begin
    if (cycle >= complete_age_next)
      arrival_slot = slot_number;
    else if (9'(cycle) + 9'(FRAME_CYCLES) >= 9'(complete_age_next))
      arrival_slot = slot_number - 32'd1;
    else
      arrival_slot = slot_number - 32'd2;
    mismatch = complete_number_next != arrival_slot[15:0];
  end

  always_comb begin
    load        = 1'b0;
    load_number = complete_number_next;
    load_age    = complete_age_next;
    if (stage_c_last) begin
      if (!locked) begin
        if (complete_found_next) begin
          load = 1'b1;
        end else if (fallback_ready && group_size_next >= 5'd2 && !group_tie_next) begin
          load        = 1'b1;
          load_number = group_number_next;
          load_age    = group_age_next;
        end
      end else if (complete_found_next && mismatch && mismatch_streak == 2'd2
                   && arrival_slot == mismatch_slot + 32'd1) begin
        load = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load || !locked) begin
      mismatch_streak <= 2'd0;
      mismatch_slot   <= 32'd0;
    end else if (stage_c_last && complete_found_next) begin
      if (!mismatch) begin
        mismatch_streak <= 2'd0;
      end else if (mismatch_streak != 2'd0 && arrival_slot == mismatch_slot) begin
        mismatch_streak <= mismatch_streak;
      end else if (mismatch_streak != 2'd0 && arrival_slot == mismatch_slot + 32'd1) begin
        mismatch_streak <= mismatch_streak + 2'd1;
        mismatch_slot   <= arrival_slot;
      end else begin
        mismatch_streak <= 2'd1;
        mismatch_slot   <= arrival_slot;
      end
    end
  end

  logic [31:0] extended;
  logic [8:0]  load_position;

  assign extended = {last_slot[31:16] + 16'(load_number < last_slot[15:0]), load_number};
  assign load_position = 9'd101 + 9'(load_age);

  logic tick;
  assign tick = locked && cycle == 8'(FRAME_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      locked          <= 1'b0;
      cycle           <= 8'd0;
      slot_number     <= 32'd0;
      slot_active     <= 1'b0;
      slot_open       <= 1'b0;
      unlocked_cycles <= 18'd0;
      fallback_ready  <= 1'b0;
    end else begin
      slot_open <= 1'b0;
      if (!locked) begin
        unlocked_cycles <= unlocked_cycles + 18'd1;
        if (unlocked_cycles == 18'(FALLBACK_CYCLES - 1))
          fallback_ready <= 1'b1;
      end

      if (load) begin
        locked      <= 1'b1;
        slot_active <= 1'b0;
        if (load_position >= 9'(FRAME_CYCLES)) begin
          cycle       <= 8'(load_position - 9'(FRAME_CYCLES));
          slot_number <= extended + 32'd1;
        end else begin
          cycle       <= 8'(load_position);
          slot_number <= extended;
        end
      end else if (tick) begin
        cycle       <= 8'd0;
        slot_number <= slot_number + 32'd1;
        slot_active <= 1'b1;
        slot_open   <= 1'b1;
      end else if (locked) begin
        cycle <= cycle + 8'd1;
      end
    end
  end

  // SLOT RECORDS, one per slot number modulo 4
  logic [3:0]              entry_open, entry_cut, entry_closed;
  logic [3:0][HYBRIDS-1:0] header_good, header_bad, ended, invalid, truncated, dropped;
  logic [HYBRIDS-1:0]      frame_open;
  logic [HYBRIDS-1:0][1:0] frame_entry;

  logic [8:0]  cut_target, close_target;
  logic        cut_now, close_now;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] cut_slot;               // entry bits only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] close_slot;
  logic [1:0]  cut_entry, close_entry, current_entry, next_entry;

  assign cut_target    = 9'd100 + 9'(skew);
  assign close_target  = cut_target + 9'(CLOSE_DELAY);
  assign current_entry = slot_number[1:0];
  assign next_entry    = slot_number[1:0] + 2'd1;

  always_comb begin
    if (cut_target < 9'(FRAME_CYCLES)) begin
      cut_now  = locked && 9'(cycle) == cut_target;
      cut_slot = slot_number - 32'd1;
    end else begin
      cut_now  = locked && 9'(cycle) == cut_target - 9'(FRAME_CYCLES);
      cut_slot = slot_number - 32'd2;
    end
    if (close_target < 9'(FRAME_CYCLES)) begin
      close_now  = locked && 9'(cycle) == close_target;
      close_slot = slot_number - 32'd1;
    end else begin
      close_now  = locked && 9'(cycle) == close_target - 9'(FRAME_CYCLES);
      close_slot = slot_number - 32'd2;
    end
    cut_entry   = cut_slot[1:0];
    close_entry = close_slot[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      entry_open   <= '0;
      entry_cut    <= '0;
      entry_closed <= '0;
      frame_open   <= '0;
    end else begin
      if (tick) begin
        entry_open[next_entry]   <= 1'b1;
        entry_cut[next_entry]    <= 1'b0;
        entry_closed[next_entry] <= 1'b0;
        header_good[next_entry]  <= '0;
        header_bad[next_entry]   <= '0;
        ended[next_entry]        <= '0;
        invalid[next_entry]      <= '0;
        truncated[next_entry]    <= '0;
        dropped[next_entry]      <= '0;
      end

      if (cut_now && entry_open[cut_entry])
        entry_cut[cut_entry] <= 1'b1;
      if (close_now && entry_open[close_entry] && entry_cut[close_entry])
        entry_closed[close_entry] <= 1'b1;

      for (int h = 0; h < HYBRIDS; h++) begin
        // End first, so that a header in the same cycle opens the next frame.
        if (end_valid[h] && frame_open[h]) begin
          frame_open[h] <= 1'b0;
          if (entry_open[frame_entry[h]] && !entry_cut[frame_entry[h]]
              && !(cut_now && cut_entry == frame_entry[h]) && !end_lost[h] && aligned[h]) begin
            ended[frame_entry[h]][h]   <= 1'b1;
            invalid[frame_entry[h]][h] <= end_invalid[h];
          end
        end
        if (!aligned[h])
          frame_open[h] <= 1'b0;

        if (header_valid[h] && aligned[h]) begin
          frame_open[h]  <= slot_active;
          frame_entry[h] <= current_entry;
          if (slot_active) begin
            if (!header_good[current_entry][h] && !header_bad[current_entry][h]
                && header_frame[h] == slot_number[15:0])
              header_good[current_entry][h] <= 1'b1;
            else
              header_bad[current_entry][h] <= 1'b1;
          end
        end

        if (done_valid[h] && entry_open[done_slot[h]] && !entry_closed[done_slot[h]]) begin
          if (done_truncated[h])
            truncated[done_slot[h]][h] <= 1'b1;
          if (done_dropped[h])
            dropped[done_slot[h]][h] <= 1'b1;
        end
      end
    end
  end

  // CLOSE OUTPUT
  logic [HYBRIDS-1:0] present, missing_sync, missing_lock;

  always_comb begin
    present      = header_good[close_entry] & ~header_bad[close_entry] & ended[close_entry]
                   & ~dropped[close_entry];
    missing_sync = header_bad[close_entry];
    missing_lock = ~present & ~header_bad[close_entry];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close           <= 1'b0;
      lost_sync_count <= '0;
    end else begin
      close <= close_now && entry_open[close_entry] && entry_cut[close_entry]
               && !entry_closed[close_entry] && !load;
      if (close_now && entry_open[close_entry] && entry_cut[close_entry]
          && !entry_closed[close_entry] && !load)
        for (int h = 0; h < HYBRIDS; h++)
          if (missing_sync[h] && lost_sync_count[h] != 8'hFF)
            lost_sync_count[h] <= lost_sync_count[h] + 8'd1;
    end
    close_frame   <= close_slot;
    close_missing <= ~present;
    close_flags   <= {|(present & invalid[close_entry]), |(present & truncated[close_entry]),
                      |missing_sync, |missing_lock};
  end

endmodule
