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
  input  logic [HYBRIDS-1:0]       aligned,

  // SLOTS
  output logic                    locked,
  output logic [31:0]             slot_number,
  output logic                    slot_active,   // the current slot accepts headers
  output logic                    slot_open,
  output logic                    restart,       // slot numbers were loaded, frames in flight are void
  output logic                    epoch,         // toggles at every restart

  // CUT, frames of this slot that have not ended by the next cycle are lost
  output logic                    cut_warning,
  output logic [3:0]              cut_warning_frame,   // low bits

  // CLOSE
  output logic                    close,
  output logic [31:0]             close_frame,
  output logic [HYBRIDS-1:0]       close_good,    // one header with the slot number
  output logic [HYBRIDS-1:0]       close_bad,     // lost sync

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

  // RECENT SET CHANGES
  // A round whose candidates were counted on both sides of a header turning recent or stale
  // mixes two instants, so that a tie can read as one larger group. Such a round never makes
  // a fallback load, and the next round counts a settled set.
  logic [HYBRIDS-1:0] recent_last, recent_earlier;
  logic               recent_moved;

  always_ff @(posedge clk) begin
    recent_last    <= recent;
    recent_earlier <= recent_last;
    recent_moved   <= |(recent_last ^ recent_earlier);
  end

  // AGREEMENT SCAN
  // One candidate per cycle, 24 cycles a round. For each candidate the scan counts its rank,
  // the recent headers with its number that arrived no later than it. The candidate of rank
  // 13 or more that arrived first completed the count. The fallback group of a candidate
  // numbered Y holds the recent headers numbered Y or Y + 1, because the members of one group
  // change to the next number one by one, each at its own phase.
  logic [4:0]  scan_index;
  logic        stage_a_valid, stage_b_valid, stage_c_valid;
  logic        stage_a_last, stage_b_last, stage_c_last;
  logic [15:0] stage_a_number, stage_b_number, stage_c_number;
  logic [15:0] stage_a_follow;
  logic [7:0]  stage_a_age, stage_b_age, stage_c_age;
  logic [HYBRIDS-1:0] stage_b_group, stage_b_early;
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
      stage_a_follow <= number[scan_index] + 16'd1;
      stage_a_age    <= age[scan_index] + 8'd1;

      stage_b_valid  <= stage_a_valid && stage_a_age <= 8'(RECENT);
      stage_b_last   <= stage_a_last;
      stage_b_number <= stage_a_number;
      stage_b_age    <= stage_a_age + 8'd1;
      for (int h = 0; h < HYBRIDS; h++) begin
        stage_b_group[h] <= recent[h] && (number[h] == stage_a_number
                                          || number[h] == stage_a_follow);
        stage_b_early[h] <= recent[h] && number[h] == stage_a_number && age[h] >= stage_a_age;
      end

      stage_c_valid  <= stage_b_valid;
      stage_c_last   <= stage_b_last;
      stage_c_number <= stage_b_number;
      stage_c_age    <= stage_b_age + 8'd1;
      stage_c_group  <= popcount(stage_b_group);
      stage_c_rank   <= popcount(stage_b_early);
    end
  end

  // ROUND ACCUMULATION
  logic        complete_found;
  logic [15:0] complete_number;
  logic [7:0]  complete_age;
  logic [4:0]  group_size;
  logic [15:0] group_number;
  logic [7:0]  group_age;
  logic        group_tie;
  logic        group_moved;           // the recent set changed during the round

  logic        complete_found_next;
  logic [15:0] complete_number_next;
  logic [7:0]  complete_age_next;
  logic [4:0]  group_size_next;
  logic [15:0] group_number_next;
  logic [7:0]  group_age_next;
  logic        group_tie_next;
  logic        group_moved_next;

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
    group_moved_next = group_moved || recent_moved;
  end

  always_ff @(posedge clk) begin
    if (rst || stage_c_last) begin
      complete_found <= 1'b0;
      group_size     <= 5'd0;
      group_tie      <= 1'b0;
      group_moved    <= 1'b0;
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
      group_moved     <= group_moved_next;
    end
  end

  // ROUND RESULT
  // Ages keep counting in every stage below, so the load still places the completing header
  // at cycle 100 of its slot.
  logic        round_valid;
  logic        round_found;
  logic [15:0] round_number;
  logic [7:0]  round_age;
  logic        round_fallback;
  logic [15:0] round_group_number;
  logic [7:0]  round_group_age;

  always_ff @(posedge clk) begin
    if (rst)
      round_valid <= 1'b0;
    else
      round_valid <= stage_c_last;
    round_found        <= complete_found_next;
    round_number       <= complete_number_next;
    round_age          <= complete_age_next + 8'd1;
    round_fallback     <= group_size_next >= 5'd2 && !group_tie_next && !group_moved_next;
    round_group_number <= group_number_next;
    round_group_age    <= group_age_next + 8'd1;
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

  // ARRIVAL SLOT OF THE COMPLETING HEADER
  logic        arrival_valid;
  logic        arrival_found;
  logic [15:0] arrival_number;
  logic [7:0]  arrival_age;
  logic        arrival_fallback;
  logic [15:0] arrival_group_number;
  logic [7:0]  arrival_group_age;
  logic [31:0] arrival_slot;

  always_ff @(posedge clk) begin
    if (rst)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= round_valid;
    arrival_found        <= round_found;
    arrival_number       <= round_number;
    arrival_age          <= round_age + 8'd1;
    arrival_fallback     <= round_fallback;
    arrival_group_number <= round_group_number;
    arrival_group_age    <= round_group_age + 8'd1;
    if (cycle >= round_age)
      arrival_slot <= slot_number;
    else if (9'(cycle) + 9'(FRAME_CYCLES) >= 9'(round_age))
      arrival_slot <= slot_number - 32'd1;
    else
      arrival_slot <= slot_number - 32'd2;
  end

  // LOAD DECISION
  // A load places the completing header at cycle 100 of slot H. The slot of the load itself
  // is used for loading only, and the first slot opened and closed is the one after it.
  logic        load;
  logic [31:0] load_extended;
  logic        load_wrap;
  logic [7:0]  load_cycle;
  logic        mismatch;
  logic [31:0] mismatch_slot;
  logic [1:0]  mismatch_streak;
  logic        reload;

  assign mismatch = arrival_number != arrival_slot[15:0];
  assign reload   = arrival_valid && arrival_found && mismatch && mismatch_streak == 2'd2
                    && arrival_slot == mismatch_slot + 32'd1;

  logic load_next;

  assign load_next = arrival_valid && (locked ? reload
                                              : arrival_found || (fallback_ready && arrival_fallback));
  assign restart   = load;

  always_ff @(posedge clk) begin
    if (rst) begin
      load  <= 1'b0;
      epoch <= 1'b0;
    end else begin
      load  <= load_next;
      epoch <= epoch ^ load_next;
    end
  end

  // The upper half makes the loaded number the smallest one not below the last slot held.
  logic [15:0] last_upper_next;
  logic [15:0] decided_number;
  logic [8:0]  decided_position;

  always_comb begin
    decided_number   = (locked || arrival_found) ? arrival_number : arrival_group_number;
    decided_position = 9'd102 + 9'((locked || arrival_found) ? arrival_age : arrival_group_age);
  end

  always_ff @(posedge clk) begin
    last_upper_next <= last_slot[31:16] + 16'd1;
    load_extended   <= {decided_number < last_slot[15:0] ? last_upper_next : last_slot[31:16],
                        decided_number};
    load_wrap       <= decided_position >= 9'(FRAME_CYCLES);
    load_cycle      <= decided_position >= 9'(FRAME_CYCLES)
                       ? 8'(decided_position - 9'(FRAME_CYCLES)) : 8'(decided_position);
  end

  always_ff @(posedge clk) begin
    if (rst || load || !locked) begin
      mismatch_streak <= 2'd0;
      mismatch_slot   <= 32'd0;
    end else if (arrival_valid && arrival_found) begin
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
        cycle       <= load_cycle;
        slot_number <= load_extended + 32'(load_wrap);
      end else if (tick) begin
        cycle       <= 8'd0;
        slot_number <= slot_number + 32'd1;
        slot_active <= 1'b1;
        slot_open   <= 1'b1;
      end else if (locked) begin
        cycle <= cycle + 8'd1;
      end

      // Headers stop one cycle before a load, so that no unit has to see the load itself.
      if (load_next)
        slot_active <= 1'b0;
    end
  end

  // SLOT RECORDS, one per slot number modulo 4
  logic [3:0]              entry_open, entry_cut, entry_closed;
  logic [HYBRIDS-1:0]      header_ok [4];
  logic [HYBRIDS-1:0]      header_bad [4];

  logic [8:0]  cut_target, close_target;
  logic [7:0]  cut_position;
  logic        cut_late;
  logic        cut, close_now;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  cut_frame;              // entry bits only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] close_slot;
  logic [1:0]  cut_entry, close_entry, current_entry, next_entry;

  always_ff @(posedge clk) begin
    cut_target   <= 9'd100 + 9'(skew);
    close_target <= 9'd100 + 9'(skew) + 9'(CLOSE_DELAY);
    cut_late     <= cut_target >= 9'(FRAME_CYCLES);
    cut_position <= 8'(cut_target >= 9'(FRAME_CYCLES) ? cut_target - 9'(FRAME_CYCLES)
                                                       : cut_target);
  end

  assign current_entry = slot_number[1:0];
  assign next_entry    = slot_number[1:0] + 2'd1;
  assign cut_entry     = cut_frame[1:0];

  always_comb begin
    if (close_target < 9'(FRAME_CYCLES)) begin
      close_now  = locked && 9'(cycle) == close_target;
      close_slot = slot_number - 32'd1;
    end else begin
      close_now  = locked && 9'(cycle) == close_target - 9'(FRAME_CYCLES);
      close_slot = slot_number - 32'd2;
    end
    close_entry = close_slot[1:0];
  end

  // CUT, decided a cycle ahead so that it leaves a register
  logic       cut_ahead;
  logic [3:0] cut_frame_ahead;

  always_comb begin
    cut_ahead       = locked && !load && (tick ? cut_position == 8'd0
                                               : cycle + 8'd1 == cut_position);
    cut_frame_ahead = slot_number[3:0] + 4'(tick) - 4'd1 - 4'(cut_late);
  end

  always_ff @(posedge clk) begin
    if (rst)
      cut <= 1'b0;
    else
      cut <= cut_ahead && entry_open[cut_frame_ahead[1:0]];
    cut_frame <= cut_frame_ahead;
  end

  // The clusterers get the cut one more cycle ahead, so that the wide net to them ends in a
  // register. No load may come in between, as it moves the cycle count.
  logic [7:0] cycle_later;
  logic       warning_ahead;
  logic [3:0] warning_frame_ahead;

  always_comb begin
    cycle_later         = cycle >= 8'(FRAME_CYCLES - 2) ? cycle - 8'(FRAME_CYCLES - 2)
                                                        : cycle + 8'd2;
    warning_ahead       = locked && !load && !load_next && cycle_later == cut_position;
    warning_frame_ahead = slot_number[3:0] + 4'(cycle >= 8'(FRAME_CYCLES - 2)) - 4'd1
                          - 4'(cut_late);
  end

  always_ff @(posedge clk) begin
    if (rst)
      cut_warning <= 1'b0;
    else
      cut_warning <= warning_ahead && entry_open[warning_frame_ahead[1:0]];
    cut_warning_frame <= warning_frame_ahead;
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      entry_open   <= '0;
      entry_cut    <= '0;
      entry_closed <= '0;
    end else begin
      if (tick) begin
        entry_open[next_entry]   <= 1'b1;
        entry_cut[next_entry]    <= 1'b0;
        entry_closed[next_entry] <= 1'b0;
      end
      if (cut)
        entry_cut[cut_entry] <= 1'b1;
      if (close_now && entry_open[close_entry] && entry_cut[close_entry])
        entry_closed[close_entry] <= 1'b1;
    end
  end

  // HEADERS OF THE CURRENT SLOT
  // Taken from the recent-header registers a cycle after arrival, so that nothing here is
  // shared with the header acceptance of the clusterers across the die. The results are kept
  // per hybrid and moved into the record of their slot a cycle after its end.
  logic [HYBRIDS-1:0] arrived;
  logic               active_before;
  logic [15:0]        number_before;
  logic [1:0]         entry_before;
  logic               tick_before;
  logic [HYBRIDS-1:0] slot_good, slot_bad, slot_good_next, slot_bad_next;

  always_ff @(posedge clk) begin
    arrived       <= header_valid & aligned;
    active_before <= slot_active;
    number_before <= slot_number[15:0];
    entry_before  <= current_entry;
    tick_before   <= tick;
  end

  always_comb begin
    slot_good_next = slot_good;
    slot_bad_next  = slot_bad;
    for (int h = 0; h < HYBRIDS; h++)
      if (arrived[h] && active_before) begin
        if (!slot_good[h] && !slot_bad[h] && number[h] == number_before)
          slot_good_next[h] = 1'b1;
        else
          slot_bad_next[h] = 1'b1;
      end
  end

  always_ff @(posedge clk) begin
    if (rst || load || tick_before) begin
      slot_good <= '0;
      slot_bad  <= '0;
    end else begin
      slot_good <= slot_good_next;
      slot_bad  <= slot_bad_next;
    end
    if (tick_before) begin
      header_ok[entry_before]  <= slot_good_next & ~slot_bad_next;
      header_bad[entry_before] <= slot_bad_next;
    end
  end

  // CLOSE OUTPUT
  // No close is given next to a load, so a restart never meets a close at the routers. Whether
  // a frame ended in time is known to its router, which holds it only if it ended before the cut.
  logic closing;

  assign closing = close_now && entry_open[close_entry] && entry_cut[close_entry]
                   && !entry_closed[close_entry] && !load && !load_next;

  always_ff @(posedge clk) begin
    if (rst)
      close <= 1'b0;
    else
      close <= closing;
    close_frame <= close_slot;
    close_good  <= header_ok[close_entry];
    close_bad   <= header_bad[close_entry];
  end

  // LOST-SYNC COUNTERS
  // One hybrid a cycle after every close, so that a single incrementer serves all 24. The
  // last count moves 24 cycles after the close, long before the next one.
  logic [HYBRIDS-1:0] sync_turn;
  logic [HYBRIDS-1:0] sync_bad;
  logic [7:0]         sync_value;

  always_comb begin
    sync_value = 8'd0;
    for (int h = 0; h < HYBRIDS; h++)
      sync_value = sync_value | (sync_turn[h] ? lost_sync_count[h] : 8'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_turn       <= '0;
      lost_sync_count <= '0;
    end else begin
      sync_turn <= close ? HYBRIDS'(1) : sync_turn << 1;
      for (int h = 0; h < HYBRIDS; h++)
        if (sync_turn[h] && sync_bad[h] && sync_value != 8'hFF)
          lost_sync_count[h] <= sync_value + 8'd1;
    end
    if (close)
      sync_bad <= close_bad;
  end

endmodule
