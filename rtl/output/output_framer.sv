// Frame-ordered merge of the six sector streams onto the output lanes.
module output_framer
  import barwing_pkg::*;
(
  input  logic                clk,                 // wclk
  input  logic                rst,
  input  logic                board_rst,           // board reset only, released in wclk

  input  logic [SECTORS-1:0]  in_valid,
  output logic [SECTORS-1:0]  in_ready,
  input  logic [35:0]         in_data [SECTORS],
  input  logic [SECTORS-1:0]  in_flushed,          // rd_flushed of the crossing FIFOs

  input  logic                hold_pin,            // not synchronised

  output logic [3:0]          lane_bits [LANES],   // to ODDRX2F, bit 0 sent first
  output logic [3:0]          fwd_clk_bits
);

  localparam int BUFFER = 512;
  localparam int OFFSET = $clog2(BUFFER);
  localparam int QUEUE  = 8;

  // SECTOR BUFFERS
  logic [SECTORS-1:0]      head_valid;
  logic [31:0]             head_expected [SECTORS];
  logic [31:0]             head_first    [SECTORS];
  logic [SECTORS-1:0]      action_skip;
  logic [SECTORS-1:0]      action_frame;
  logic [SECTORS-1:0]      action_single;
  logic [SECTORS-1:0]      action_leave;
  logic [SECTORS-1:0]      action_pop;
  flags_t                  head_flags    [SECTORS];
  logic [3:0]              head_missing  [SECTORS];
  logic [OFFSET-1:0]       head_words    [SECTORS];
  logic [SECTORS-1:0]      head_pop;
  logic [OFFSET-2:0]       pair_offset;
  logic [1:0][31:0]        word_data     [SECTORS];
  logic [SECTORS-1:0]      word_swap;

  for (genvar index = 0; index < SECTORS; index++) begin : g_sector
    framer_sector #(.DEPTH(BUFFER)) buffer (
      .clk, .rst, .board_rst,
      .in_valid(in_valid[index]), .in_ready(in_ready[index]),
      .in_data(in_data[index]), .in_flushed(in_flushed[index]),
      .head_expected(head_expected[index]), .head_valid(head_valid[index]),
      .head_first(head_first[index]),
      .action_skip(action_skip[index]), .action_frame(action_frame[index]),
      .action_single(action_single[index]),
      .action_leave(action_leave[index]), .action_pop(action_pop[index]),
      .head_flags(head_flags[index]), .head_missing(head_missing[index]),
      .head_words(head_words[index]), .head_pop(head_pop[index]),
      .pair_offset, .word_data(word_data[index]), .word_swap(word_swap[index])
    );
  end

  // EXPECTED FRAME AND SECTOR
  // These survive a word clock reset, so every frame lost in it still gets
  // its end-of-frame word.
  logic [31:0]        expected;
  logic [31:0]        expected_next;
  logic [2:0]         sector;
  logic [SECTORS-1:0] current;             // one-hot sector
  logic [SECTORS-1:0] passed;              // sectors before the current one
  logic               started;
  logic [2:0]         settled;             // actions follow a new expected frame after three cycles

  // A sector already passed in this round is compared with the next frame
  // number, so its action is ready when the scheduler comes back to it. The
  // number given to a sector changes only when the scheduler leaves it.
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      for (int index = 0; index < SECTORS; index++) head_expected[index] <= '0;
    end else begin
      for (int index = 0; index < SECTORS; index++) begin
        head_expected[index] <= passed[index] ? expected_next : expected;
      end
    end
  end

  // SCHEDULER
  // Every cycle hands up to two words to the pipeline: two words of a sector
  // frame, its last word and its end-of-frame word, or an end-of-frame word
  // alone. The scheduler moves to the next sector in the cycle after it.
  logic              in_frame;
  logic [OFFSET-1:0] remaining;           // words of the frame not yet handed on
  logic              remaining_none;
  logic              remaining_one;
  logic              finish;              // remaining_none or remaining_one
  logic [OFFSET-1:0] remaining_base;
  logic              go;
  logic [1:0]        issue_words;         // read from the sector buffer
  logic              issue_end;           // end-of-frame word after them
  logic              pop;
  logic              advance;
  logic              skip;
  logic [31:0]       end_word;
  logic [3:0]        queue_count;
  logic              room;                // for two more words, one cycle old
  logic              scan_lower;

  logic [1:0]        pipe_words  [2];
  logic [1:0]        pipe_end;
  logic [2:0]        pipe_sector [2];
  logic [31:0]       pipe_word   [2];

  assign go = settled[2] && room;

  // Pop and advance are formed per sector from flags that the sector buffers
  // register, which keeps the scheduler's own loop short.
  for (genvar index = 0; index < SECTORS; index++) begin : g_pop
    assign head_pop[index] = go && current[index] && (in_frame ? finish : action_pop[index]);
  end

  assign pop       = |head_pop;
  assign advance   = go && (in_frame ? finish : |(current & action_leave));
  assign issue_end = advance;
  assign skip      = |(current & action_skip);

  always_comb begin
    issue_words = 2'd0;
    if (go) begin
      if (in_frame)                        issue_words = remaining_none ? 2'd0 : remaining_one ? 2'd1 : 2'd2;
      else if (|(current & action_frame))  issue_words = 2'd2;
      else if (|(current & action_single)) issue_words = 2'd1;
    end
  end

  assign end_word = skip ? word_eof(sector, 5'b00001, 4'b1111, expected[15:0])
                         : word_eof(sector, head_flags[sector], head_missing[sector], expected[15:0]);

  assign remaining_base = in_frame ? remaining : head_words[sector];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame       <= 1'b0;
      pair_offset    <= '0;
      remaining      <= '0;
      remaining_none <= 1'b0;
      remaining_one  <= 1'b0;
      finish         <= 1'b0;
    end else if (pop) begin
      in_frame    <= 1'b0;
      pair_offset <= '0;
    end else if (issue_words == 2'd2) begin
      in_frame       <= 1'b1;
      pair_offset    <= pair_offset + 1'b1;
      remaining      <= remaining_base - OFFSET'(2);
      remaining_none <= remaining_base == OFFSET'(2);
      remaining_one  <= remaining_base == OFFSET'(3);
      finish         <= remaining_base <= OFFSET'(3);
    end
  end

  // After the board reset the first frame is the lowest among the six sectors'
  // first frames, found by one pass over the sectors at one sector every two
  // cycles, so the comparison is registered.
  logic scan_step;

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      scan_lower <= 1'b0;
      scan_step  <= 1'b0;
    end else begin
      scan_lower <= $signed(head_first[sector] - expected) < 0;
      scan_step  <= !started && &head_valid && !scan_step;
    end
  end

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      expected      <= '0;
      expected_next <= 32'd1;
      sector        <= '0;
      current       <= SECTORS'(1);
      passed        <= '0;
      started       <= 1'b0;
      settled       <= '0;
    end else if (!started) begin
      if (scan_step) begin
        if (sector == 3'd0 || scan_lower) begin
          expected      <= head_first[sector];
          expected_next <= head_first[sector] + 1'b1;
        end
        if (sector == 3'(SECTORS - 1)) begin
          sector  <= '0;
          current <= SECTORS'(1);
          started <= 1'b1;
        end else begin
          sector  <= sector + 1'b1;
          current <= current << 1;
        end
      end
    end else begin
      settled <= {settled[1:0], 1'b1};
      if (advance) begin
        if (current[SECTORS-1]) begin
          sector        <= '0;
          current       <= SECTORS'(1);
          passed        <= '0;
          expected      <= expected_next;
          expected_next <= expected_next + 1'b1;
        end else begin
          sector  <= sector + 1'b1;
          current <= current << 1;
          passed  <= passed | current;
        end
      end
    end
  end

  // WORD PIPELINE
  // The pipeline, queue and lanes run on the board reset alone, because the
  // scheduler has already moved past every word in them. The sector buffers
  // give their words two cycles after the scheduler names them.
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      pipe_end <= '0;
      for (int stage = 0; stage < 2; stage++) begin
        pipe_words[stage]  <= '0;
        pipe_sector[stage] <= '0;
        pipe_word[stage]   <= '0;
      end
    end else begin
      pipe_words[0]  <= issue_words;
      pipe_end[0]    <= issue_end;
      pipe_sector[0] <= sector;
      pipe_word[0]   <= end_word;
      pipe_words[1]  <= pipe_words[0];
      pipe_end[1]    <= pipe_end[0];
      pipe_sector[1] <= pipe_sector[0];
      pipe_word[1]   <= pipe_word[0];
    end
  end

  // WORD QUEUE
  // Room is registered. The comparisons are made before the issue of this
  // cycle is known and then selected by it, and they leave out the words the
  // lanes take in this cycle. That keeps the queue arithmetic out of the
  // scheduler's and the lanes' paths at the cost of one cycle of room.
  logic [31:0]      queue [QUEUE];
  logic [2:0]       queue_head;
  logic [2:0]       queue_tail;
  logic [1:0]       arrivals;
  logic [31:0]      arrival [2];
  logic [31:0]      first_word;
  logic [31:0]      second_word;
  logic [1:0]       offered;
  logic [1:0]       taken;
  logic [1:0][31:0] offered_data;
  logic [4:0]       backlog;             // queue and pipeline after this cycle, less the issue
  logic [4:0]       fits;                // backlog at most QUEUE - 4 + index
  logic [2:0]       margin;

  assign arrivals    = pipe_words[1] + 2'(pipe_end[1]);
  assign first_word  = word_swap[pipe_sector[1]] ? word_data[pipe_sector[1]][1] : word_data[pipe_sector[1]][0];
  assign second_word = word_swap[pipe_sector[1]] ? word_data[pipe_sector[1]][0] : word_data[pipe_sector[1]][1];
  assign arrival[0]  = pipe_words[1] != 2'd0 ? first_word : pipe_word[1];
  assign arrival[1]  = pipe_words[1] == 2'd2 ? second_word : pipe_word[1];
  assign backlog     = 5'(queue_count) + 5'(arrivals) + 5'(pipe_words[0]) + 5'(pipe_end[0]);
  assign margin      = 3'd2 - 3'(issue_words) - 3'(issue_end);

  for (genvar index = 0; index < 5; index++) begin : g_fits
    assign fits[index] = backlog <= 5'(QUEUE - 4 + index);
  end

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      room        <= 1'b0;
    end else begin
      queue_tail  <= queue_tail + 3'(arrivals);
      queue_head  <= queue_head + 3'(taken);
      queue_count <= queue_count + 4'(arrivals) - 4'(taken);
      room        <= fits[margin];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (arrivals != 2'd0 && queue_tail == 3'(entry))             queue[entry] <= arrival[0];
      else if (arrivals == 2'd2 && queue_tail + 1'b1 == 3'(entry)) queue[entry] <= arrival[1];
    end
  end

  assign offered         = queue_count >= 4'd2 ? 2'd2 : queue_count[1:0];
  assign offered_data[0] = queue[queue_head];
  assign offered_data[1] = queue[queue_head + 1'b1];

  // HOLD AND LANES
  logic held;

  sync_bit hold_sync (.clk, .rst(board_rst), .async_in(hold_pin), .sync_out(held));

  lane_striper lanes (
    .clk, .board_rst,
    .word_count(offered), .word_take(taken), .word_data(offered_data),
    .held, .lane_bits, .fwd_clk_bits
  );

endmodule
