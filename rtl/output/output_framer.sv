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

  // SECTOR BUFFERS
  logic [SECTORS-1:0] head_valid;
  logic [31:0]        head_expected [SECTORS];
  logic [31:0]        head_first    [SECTORS];
  logic [SECTORS-1:0] action_drop;
  logic [SECTORS-1:0] action_skip;
  logic [SECTORS-1:0] action_frame;
  logic [SECTORS-1:0] action_end;
  logic [SECTORS-1:0] action_run;
  flags_t             head_flags    [SECTORS];
  logic [3:0]         head_missing  [SECTORS];
  logic [OFFSET-1:0]  head_words    [SECTORS];
  logic [SECTORS-1:0] head_pop;
  logic [OFFSET-1:0]  word_offset;
  logic [31:0]        word_data     [SECTORS];

  for (genvar index = 0; index < SECTORS; index++) begin : g_sector
    framer_sector #(.DEPTH(BUFFER)) buffer (
      .clk, .rst,
      .in_valid(in_valid[index]), .in_ready(in_ready[index]),
      .in_data(in_data[index]), .in_flushed(in_flushed[index]),
      .head_expected(head_expected[index]), .head_valid(head_valid[index]),
      .head_first(head_first[index]),
      .action_drop(action_drop[index]), .action_skip(action_skip[index]),
      .action_frame(action_frame[index]), .action_end(action_end[index]),
      .action_run(action_run[index]),
      .head_flags(head_flags[index]), .head_missing(head_missing[index]),
      .head_words(head_words[index]), .head_pop(head_pop[index]),
      .word_offset, .word_data(word_data[index])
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
  logic [1:0]         settled;         // actions follow a new expected frame after two cycles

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
  logic              in_frame;
  logic [OFFSET-1:0] offset;
  logic [OFFSET-1:0] remaining;
  logic              ready;
  logic              issue;              // a word enters the pipeline
  logic              read_word;
  logic              pop;
  logic              advance;
  logic              skip;
  logic [31:0]       end_word;
  logic [1:0]        pipe_valid;
  logic [1:0]        pipe_read;
  logic [2:0]        pipe_sector [2];
  logic [31:0]       pipe_word   [2];
  logic [3:0]        queue_count;
  logic              room;
  logic              scan_lower;

  assign room  = queue_count + 4'(pipe_valid[0]) + 4'(pipe_valid[1]) < 4'd6;
  assign ready = settled[1] && room && |(head_valid & current);

  always_comb begin
    issue     = 1'b0;
    read_word = 1'b0;
    pop       = 1'b0;
    advance   = 1'b0;
    skip      = 1'b0;

    if (ready) begin
      if (in_frame) begin
        issue     = 1'b1;
        read_word = remaining != '0;
        pop       = remaining == '0;
        advance   = remaining == '0;
      end else begin
        pop       = |(current & (action_drop | action_end));
        issue     = |(current & (action_skip | action_frame | action_end | action_run));
        advance   = |(current & (action_skip | action_end | action_run));
        skip      = |(current & action_skip);
        read_word = |(current & action_frame);
      end
    end
  end

  assign end_word = skip ? word_eof(sector, 5'b00001, 4'b1111, expected[15:0])
                         : word_eof(sector, head_flags[sector], head_missing[sector], expected[15:0]);

  assign word_offset = offset;
  assign head_pop    = pop ? current : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame  <= 1'b0;
      offset    <= '0;
      remaining <= '0;
    end else if (read_word) begin
      in_frame  <= 1'b1;
      offset    <= offset + 1'b1;
      remaining <= (in_frame ? remaining : head_words[sector]) - 1'b1;
    end else if (pop) begin
      in_frame  <= 1'b0;
      offset    <= '0;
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
      settled <= {settled[0], 1'b1};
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
  // scheduler has already moved past every word in them.
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      pipe_valid <= '0;
      pipe_read  <= '0;
      for (int stage = 0; stage < 2; stage++) begin
        pipe_sector[stage] <= '0;
        pipe_word[stage]   <= '0;
      end
    end else begin
      pipe_valid     <= {pipe_valid[0], issue};
      pipe_read      <= {pipe_read[0], read_word};
      pipe_sector[0] <= sector;
      pipe_word[0]   <= end_word;
      pipe_sector[1] <= pipe_sector[0];
      pipe_word[1]   <= pipe_word[0];
    end
  end

  // WORD QUEUE
  logic [31:0] queue [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        queue_valid;
  logic        queue_ready;

  assign queue_valid = queue_count != '0;

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (pipe_valid[1])              queue_tail <= queue_tail + 1'b1;
      if (queue_valid && queue_ready) queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 4'(pipe_valid[1]) - 4'(queue_valid && queue_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[1]) queue[queue_tail] <= pipe_read[1] ? word_data[pipe_sector[1]] : pipe_word[1];
  end

  // HOLD AND LANES
  logic held;

  sync_bit hold_sync (.clk, .rst(board_rst), .async_in(hold_pin), .sync_out(held));

  lane_striper lanes (
    .clk, .board_rst,
    .word_valid(queue_valid), .word_ready(queue_ready), .word_data(queue[queue_head]),
    .held, .lane_bits, .fwd_clk_bits
  );

endmodule
