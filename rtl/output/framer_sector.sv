// Frame buffer of one sector in front of the output framer.
module framer_sector
  import barwing_pkg::*;
#(
  parameter int DEPTH  = 512,            // words, more than the largest sector frame
  parameter int FRAMES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     board_rst,      // board reset only, released in clk

  input  logic                     in_valid,
  output logic                     in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]              in_data,        // bit 33 is always zero
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     in_flushed,

  input  logic [31:0]              head_expected,  // frame number this sector is compared with
  output logic                     head_valid,     // head is current
  output logic [31:0]              head_first,
  output logic                     action_skip,    // head starts above head_expected
  output logic                     action_frame,   // sector frame with two words or more at head_expected
  output logic                     action_single,  // sector frame with one word at head_expected
  output logic                     action_leave,   // an end-of-frame word goes out with this action
  output logic                     action_pop,     // the head is dropped with this action
  output flags_t                   head_flags,
  output logic [3:0]               head_missing,
  output logic [$clog2(DEPTH)-1:0] head_words,
  input  logic                     head_pop,       // drops the head frame and its words

  input  logic [$clog2(DEPTH)-2:0] pair_offset,    // word pair within the head frame
  output logic [1:0][31:0]         word_data,      // even and odd word, two cycles after pair_offset
  output logic                     word_swap       // the odd word comes first
);

  localparam int ADDR = $clog2(DEPTH);
  localparam int SLOT = $clog2(FRAMES);

  typedef struct packed {
    logic [31:0]     first;
    logic [31:0]     last;
    logic            run;
    flags_t          flags;
    logic [3:0]      missing;
    logic [ADDR-1:0] words;
  } frame_t;

  // A word is never read in the cycle in which it is written, so the RAMs
  // need no collision logic.
  (* no_rw_check *) logic [31:0] memory_even [DEPTH/2];
  (* no_rw_check *) logic [31:0] memory_odd  [DEPTH/2];
  frame_t          frames [FRAMES];

  logic [ADDR:0]   write_pointer;
  logic [ADDR:0]   read_pointer;       // first word of the head frame
  logic [ADDR-1:0] partial;            // words of the frame being received
  logic            truncated;
  logic [31:0]     end_number;
  logic [SLOT:0]   frame_write;
  logic [SLOT:0]   frame_read;
  logic            frame_room;         // at least two free, one cycle old
  logic            word_room;
  logic            word_limit;         // partial frame too long for the buffer
  logic [1:0]      kind;
  logic            take;
  logic            store_word;
  logic            store_frame;
  frame_t          incoming;

  assign kind        = in_data[35:34];

  // Room flags are registered and keep one entry spare, which takes the
  // pointer arithmetic out of in_ready.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_room <= 1'b0;
      word_room  <= 1'b0;
      word_limit <= 1'b0;
    end else begin
      frame_room <= frame_write - frame_read <= (SLOT + 1)'(FRAMES - 2);
      word_room  <= write_pointer - read_pointer <= (ADDR + 1)'(DEPTH - 2);
      word_limit <= partial >= ADDR'(DEPTH - 3);
    end
  end

  // RESTART
  // A word clock reset leaves the matcher where it was, so the first entries
  // after the flush can belong to a cut frame. Each sector then discards up to
  // and including the next status entry. After the board reset, and after a
  // flush that only the matcher's reset caused, the first entry starts a frame.
  logic released;                      // from the first cycle after a reset
  logic live;                          // released since the board reset
  logic cut;
  logic discarding;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) released <= 1'b0;
    else     released <= 1'b1;
  end

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst)     live <= 1'b0;
    else if (released) live <= 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                             cut <= 1'b1;
    else if (!live)                                      cut <= 1'b0;
    else if (take && discarding && kind == ENTRY_STATUS) cut <= 1'b0;
  end

  assign discarding = cut && live;

  // INPUT
  // A frame that would not fit the buffer on its own loses its further words
  // and is marked truncated, so the buffer can never fill with one partial frame.
  always_comb begin
    in_ready = 1'b0;
    if (!rst && !in_flushed) begin
      if (discarding || kind == ENTRY_END || kind == 2'b11) in_ready = 1'b1;
      else if (kind == ENTRY_WORD) in_ready = word_room || word_limit;
      else                         in_ready = frame_room;
    end
  end

  assign take        = in_valid && in_ready;
  assign store_word  = take && !discarding && kind == ENTRY_WORD && !word_limit;
  assign store_frame = take && !discarding && kind == ENTRY_STATUS;

  always_comb begin
    incoming.first   = end_number;
    incoming.last    = end_number + 32'(in_data[32:9]) - 1'b1;
    incoming.run     = in_data[32:9] != 24'd1;
    incoming.flags   = in_data[8:4] | {1'b0, truncated, 3'b000};
    incoming.missing = in_data[3:0];
    incoming.words   = partial;
  end

  // A flush drops the words of the frame being received.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      partial       <= '0;
      truncated     <= 1'b0;
      end_number    <= '0;
      frame_write   <= '0;
    end else if (in_flushed) begin
      write_pointer <= write_pointer - (ADDR + 1)'(partial);
      partial       <= '0;
      truncated     <= 1'b0;
    end else if (take && !discarding) begin
      unique case (kind)
        ENTRY_WORD: begin
          if (store_word) begin
            write_pointer <= write_pointer + 1'b1;
            partial       <= partial + 1'b1;
          end else begin
            truncated <= 1'b1;
          end
        end
        ENTRY_END: end_number <= in_data[31:0];
        ENTRY_STATUS: begin
          frame_write <= frame_write + 1'b1;
          partial     <= '0;
          truncated   <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // Even words go to one block RAM and odd words to the other, so any two
  // consecutive words can be read in one cycle.
  always_ff @(posedge clk) begin
    if (store_word && !write_pointer[0]) memory_even[write_pointer[ADDR-1:1]] <= in_data[31:0];
    if (store_word && write_pointer[0])  memory_odd[write_pointer[ADDR-1:1]]  <= in_data[31:0];
    if (store_frame) frames[frame_write[SLOT-1:0]] <= incoming;
  end

  // HEAD FRAME
  // The head is held in a register, compared with head_expected in the next
  // cycle and classified in the cycle after, which keeps the descriptor
  // memory and the subtractors out of the scheduler's path. The actions are
  // only raised while the head is current. A popped head is replaced in the
  // next cycle and head_valid returns three cycles after that.
  frame_t      head;
  logic        head_loaded;
  logic        head_load;
  logic        compared;
  logic        ahead;
  logic        behind;
  logic        ending;

  assign head_load = frame_write != frame_read && !head_loaded;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_read   <= '0;
      head_loaded  <= 1'b0;
      compared     <= 1'b0;
      ahead        <= 1'b0;
      behind       <= 1'b0;
      ending       <= 1'b0;
      head_valid    <= 1'b0;
      action_skip   <= 1'b0;
      action_frame  <= 1'b0;
      action_single <= 1'b0;
      action_leave  <= 1'b0;
      action_pop    <= 1'b0;
    end else begin
      if (head_load)     frame_read  <= frame_read + 1'b1;
      if (head_load)     head_loaded <= 1'b1;
      else if (head_pop) head_loaded <= 1'b0;

      compared <= head_loaded && !head_load && !head_pop;
      ahead    <= $signed(head.first - head_expected) >= 0 && head.first != head_expected;
      behind   <= $signed(head.last - head_expected) < 0;
      ending   <= head.last == head_expected;

      head_valid    <= compared && !head_pop;
      action_skip   <= compared && !head_pop && !behind && ahead;
      action_frame  <= compared && !head_pop && !behind && !ahead && !head.run && head.words > ADDR'(1);
      action_single <= compared && !head_pop && !behind && !ahead && !head.run && head.words == ADDR'(1);
      action_leave  <= compared && !head_pop && !behind && (ahead || head.run || head.words <= ADDR'(1));
      action_pop    <= compared && !head_pop && (behind || (!ahead && (head.run ? ending : head.words <= ADDR'(1))));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) head <= frames[frame_read[SLOT-1:0]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)           read_pointer <= '0;
    else if (head_pop) read_pointer <= read_pointer + (ADDR + 1)'(head.words);
  end

  assign head_first   = head.first;
  assign head_flags   = head.flags;
  assign head_missing = head.missing;
  assign head_words   = head.words;

  // WORD PAIRS
  // Word 2 p of the head frame lies in the even RAM at half the pointer plus p
  // when the pointer is even, and one row further on when it is odd. The
  // second register keeps the block RAM's clock-to-output delay out of the
  // scheduler's output multiplexer.
  logic [ADDR-2:0] row_odd;
  logic [ADDR-2:0] row_even;
  logic [31:0]     data_even;
  logic [31:0]     data_odd;
  logic            swap;

  assign row_odd  = read_pointer[ADDR-1:1] + pair_offset;
  assign row_even = read_pointer[ADDR-1:1] + pair_offset + (ADDR - 1)'(read_pointer[0]);

  always_ff @(posedge clk) begin
    data_even <= memory_even[row_even];
    data_odd  <= memory_odd[row_odd];
    swap      <= read_pointer[0];
    word_data <= {data_odd, data_even};
    word_swap <= swap;
  end

endmodule
