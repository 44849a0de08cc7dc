// Sector queues of one SRAM with overflow runs and batched SRAM access.
module buffer_manager
  import barwing_pkg::flags_t, barwing_pkg::CTRL_HEADER, barwing_pkg::CTRL_TRAILER,
         barwing_pkg::sram_run_start, barwing_pkg::sram_run_end;
#(
  parameter int FIRST_SECTOR = 0,
  parameter int QUEUE_WORDS  = barwing_pkg::QUEUE_WORDS,
  parameter int URGENT_LEVEL = 256,
  parameter int READ_LATENCY = 6
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [2:0]  in_valid,
  output logic [2:0]  in_ready,
  input  logic [35:0] in_data [3],
  input  logic [9:0]  in_level [3],

  output logic [2:0]  out_valid,
  // Low only while the read FIFO is in reset, when the offered word is dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  out_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] out_data [3],
  input  logic [9:0]  out_space [3],

  output logic [19:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_adsc_n,
  output logic        sram_gw_n,
  output logic        sram_oe_n,
  output logic [35:0] sram_dq_out,
  output logic        sram_dq_oe,
  input  logic [35:0] sram_dq_in,

  output logic [18:0] occupancy [3],
  output logic [15:0] overflow_runs [3]
);

  localparam int BATCH = 8;
  localparam logic [19:0] BASE [3] = '{20'd0, 20'(QUEUE_WORDS), 20'(2 * QUEUE_WORDS)};

  typedef enum logic [2:0] {
    IDLE, DECIDE, HEADER, STORE, DROP, RUN_START, RUN_END
  } state_t;

  // SECTOR TABLES
  state_t      state [3];
  logic        resume_decide [3];
  logic [35:0] header [3];
  logic [7:0]  size [3];
  logic [6:0]  left [3];
  logic [19:0] tail [3];         // SRAM addresses
  logic [19:0] commit_tail [3];
  logic [19:0] head [3];
  logic [18:0] used [3];
  logic [18:0] free [3];
  logic [18:0] ready [3];
  logic        has_ready [3];
  logic [3:0]  inflight [3];

  logic        run_open [3];
  logic [31:0] run_first [3];
  logic [31:0] run_next [3];
  logic [23:0] run_count [3];
  flags_t      run_flags [3];
  logic [3:0]  run_missing [3];

  logic [31:0] record_first [3];
  logic [23:0] record_count [3];
  flags_t      record_flags [3];
  logic [3:0]  record_missing [3];

  // SCHEDULER
  logic       write_dir;
  logic [3:0] batch;
  logic [1:0] next_write;
  logic [1:0] next_read;
  logic [1:0] read_quiet;

  // SRAM COMMAND PIPELINE
  logic        command_valid;
  logic        command_write;
  logic [19:0] command_addr;
  logic [35:0] command_data;
  logic        write_data_valid;
  logic [35:0] write_data;
  logic [READ_LATENCY:1] read_valid;
  logic [1:0]  read_sector [READ_LATENCY:1];

  // INPUT WORD DECODE
  logic [2:0]  is_header;
  logic [2:0]  is_trailer;
  logic [2:0]  is_data;
  logic [7:0]  records [3];
  logic [6:0]  data_words [3];
  logic [31:0] frame_number [3];
  flags_t      frame_flags [3];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      is_header[q]  = in_data[q][35] && in_data[q][34:33] == CTRL_HEADER;
      is_trailer[q] = in_data[q][35] && in_data[q][34:33] == CTRL_TRAILER;
      is_data[q]    = !in_data[q][35];
      records[q] = 8'(in_data[q][5:0]) + 8'(in_data[q][11:6])
                 + 8'(in_data[q][17:12]) + 8'(in_data[q][23:18]);
      data_words[q] = 7'((9'(records[q]) + 9'd1) >> 1);
      frame_number[q] = {header[q][32:25], in_data[q][23:0]};
      frame_flags[q] = in_data[q][32:28] | 5'b00001;
    end
  end

  // SPACE AND REQUESTS
  logic [2:0]  room_record;
  logic [2:0]  room_split;
  logic [2:0]  room_frame;
  logic [2:0]  write_request;
  logic [2:0]  read_request;
  logic        urgent;

  always_comb begin
    urgent = 1'b0;
    for (int q = 0; q < 3; q++) begin
      room_record[q] = free[q] >= 19'd4;
      room_split[q] = free[q] >= 19'd2;
      room_frame[q] = free[q] >= 19'(size[q]) + 19'd2;
      write_request[q] = state[q] == HEADER || state[q] == RUN_START || state[q] == RUN_END
                      || (state[q] == STORE && in_valid[q]);
      read_request[q] = has_ready[q] && 10'(inflight[q]) < out_space[q];
      if (in_level[q] >= 10'(URGENT_LEVEL)) urgent = 1'b1;
    end
  end

  // DIRECTION AND GRANT
  logic       any_write;
  logic       any_read;
  logic       turn;
  logic       grant_write;
  logic       grant_read;
  logic [1:0] chosen;

  function automatic logic [1:0] pick(input logic [2:0] request, input logic [1:0] first);
    case (first)
      2'd1: pick = request[1] ? 2'd1 : request[2] ? 2'd2 : 2'd0;
      2'd2: pick = request[2] ? 2'd2 : request[0] ? 2'd0 : 2'd1;
      default: pick = request[0] ? 2'd0 : request[1] ? 2'd1 : 2'd2;
    endcase
  endfunction

  always_comb begin
    any_write = |write_request;
    any_read = |read_request;
    if (write_dir) turn = any_read && (!any_write || (batch == 4'(BATCH) && !urgent));
    else turn = any_write && (!any_read || batch == 4'(BATCH));

    // The turning cycle issues nothing, which is the write-to-read gap.
    grant_write = write_dir && !turn && any_write && read_quiet == 2'd3;
    grant_read = !write_dir && !turn && any_read;
    chosen = grant_read ? pick(read_request, next_read) : pick(write_request, next_write);
  end

  // WRITE WORD OF THE CHOSEN SECTOR
  logic        write_issue;
  logic [35:0] write_word;
  logic [19:0] address;

  always_comb begin
    write_issue = 1'b0;
    write_word = in_data[chosen];
    address = grant_read ? head[chosen] : tail[chosen];
    case (state[chosen])
      HEADER: begin
        write_issue = 1'b1;
        write_word = header[chosen];
      end
      STORE: write_issue = (is_data[chosen] && left[chosen] != 7'd0)
                        || (is_trailer[chosen] && left[chosen] == 7'd0);
      RUN_START: begin
        write_issue = 1'b1;
        write_word = sram_run_start(record_first[chosen]);
      end
      RUN_END: begin
        write_issue = 1'b1;
        write_word = sram_run_end(record_flags[chosen], record_missing[chosen],
                                  record_count[chosen]);
      end
      default: ;
    endcase
    write_issue = write_issue && grant_write;
  end

  // INPUT HANDSHAKE
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      case (state[q])
        IDLE: in_ready[q] = !(run_open[q] && room_record[q]);
        STORE: in_ready[q] = grant_write && chosen == 2'(q);
        DROP: in_ready[q] = 1'b1;
        default: in_ready[q] = 1'b0;
      endcase
      if (rst) in_ready[q] = 1'b0;
    end
  end

  // SECTOR STATE
  logic [2:0] pop;
  assign pop = in_valid & in_ready;

  function automatic logic [19:0] step(input logic [1:0] q, input logic [19:0] value);
    return value == BASE[q] + 20'(QUEUE_WORDS - 1) ? BASE[q] : value + 20'd1;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int q = 0; q < 3; q++) begin
        state[q] <= IDLE;
        resume_decide[q] <= 1'b0;
        header[q] <= '0;
        size[q] <= '0;
        left[q] <= '0;
        tail[q] <= BASE[q];
        commit_tail[q] <= BASE[q];
        head[q] <= BASE[q];
        used[q] <= '0;
        free[q] <= 19'(QUEUE_WORDS);
        ready[q] <= '0;
        has_ready[q] <= 1'b0;
        inflight[q] <= '0;
        run_open[q] <= 1'b0;
        run_first[q] <= '0;
        run_next[q] <= '0;
        run_count[q] <= '0;
        run_flags[q] <= '0;
        run_missing[q] <= '0;
        record_first[q] <= '0;
        record_count[q] <= '0;
        record_flags[q] <= '0;
        record_missing[q] <= '0;
        overflow_runs[q] <= '0;
      end
    end else begin
      for (int q = 0; q < 3; q++) begin
        logic granted;
        logic [31:0] span;
        granted = grant_write && chosen == 2'(q);
        span = frame_number[q] - run_first[q];

        case (state[q])
          IDLE:
            if (run_open[q] && room_record[q]) begin
              record_first[q] <= run_first[q];
              record_count[q] <= run_count[q];
              record_flags[q] <= run_flags[q];
              record_missing[q] <= run_missing[q];
              run_open[q] <= 1'b0;
              resume_decide[q] <= 1'b0;
              state[q] <= RUN_START;
            end else if (pop[q] && is_header[q]) begin
              header[q] <= in_data[q];
              size[q] <= 8'(data_words[q]) + 8'd2;
              left[q] <= data_words[q];
              state[q] <= DECIDE;
            end

          DECIDE:
            if (run_open[q]) begin
              if (room_record[q]) begin
                record_first[q] <= run_first[q];
                record_count[q] <= run_count[q];
                record_flags[q] <= run_flags[q];
                record_missing[q] <= run_missing[q];
                run_open[q] <= 1'b0;
                resume_decide[q] <= 1'b1;
                state[q] <= RUN_START;
              end else begin
                state[q] <= DROP;
              end
            end else begin
              state[q] <= room_frame[q] ? HEADER : DROP;
            end

          HEADER:
            if (granted) state[q] <= STORE;

          STORE:
            if (granted) begin
              if (is_trailer[q] && left[q] == 7'd0) begin
                ready[q] <= used[q] + 19'd1;
                commit_tail[q] <= step(2'(q), tail[q]);
                has_ready[q] <= 1'b1;
                state[q] <= IDLE;
              end else if (is_data[q] && left[q] != 7'd0) begin
                left[q] <= left[q] - 7'd1;
              end else begin
                if (is_header[q]) begin
                  header[q] <= in_data[q];
                  size[q] <= 8'(data_words[q]) + 8'd2;
                  left[q] <= data_words[q];
                  state[q] <= DECIDE;
                end else begin
                  state[q] <= IDLE;
                end
              end
            end

          DROP:
            if (pop[q]) begin
              if (is_trailer[q] && left[q] == 7'd0) begin
                state[q] <= IDLE;
                if (!run_open[q]) begin
                  run_open[q] <= 1'b1;
                  run_first[q] <= frame_number[q];
                  run_next[q] <= frame_number[q] + 32'd1;
                  run_count[q] <= 24'd1;
                  run_flags[q] <= frame_flags[q];
                  run_missing[q] <= in_data[q][27:24];
                end else if (frame_number[q] == run_next[q] && frame_flags[q] == run_flags[q]
                             && in_data[q][27:24] == run_missing[q]
                             && run_count[q] != 24'hFFFFFF) begin
                  run_next[q] <= run_next[q] + 32'd1;
                  run_count[q] <= run_count[q] + 24'd1;
                end else if (room_split[q]) begin
                  record_first[q] <= run_first[q];
                  record_count[q] <= run_count[q];
                  record_flags[q] <= run_flags[q];
                  record_missing[q] <= run_missing[q];
                  resume_decide[q] <= 1'b0;
                  state[q] <= RUN_START;
                  run_first[q] <= frame_number[q];
                  run_next[q] <= frame_number[q] + 32'd1;
                  run_count[q] <= 24'd1;
                  run_flags[q] <= frame_flags[q];
                  run_missing[q] <= in_data[q][27:24];
                end else begin
                  // No room for another record: keep every flag in the open run.
                  run_flags[q] <= run_flags[q] | frame_flags[q];
                  run_missing[q] <= run_missing[q] | in_data[q][27:24];
                  if (frame_number[q] >= run_next[q] && span[31:24] == 8'd0
                      && span[23:0] != 24'hFFFFFF) begin
                    run_next[q] <= frame_number[q] + 32'd1;
                    run_count[q] <= span[23:0] + 24'd1;
                  end
                end
              end else if (is_data[q] && left[q] != 7'd0) begin
                left[q] <= left[q] - 7'd1;
              end else if (is_header[q]) begin
                header[q] <= in_data[q];
                size[q] <= 8'(data_words[q]) + 8'd2;
                left[q] <= data_words[q];
                state[q] <= DECIDE;
              end else begin
                state[q] <= IDLE;
              end
            end

          RUN_START:
            if (granted) state[q] <= RUN_END;

          RUN_END:
            if (granted) begin
              ready[q] <= used[q] + 19'd1;
              commit_tail[q] <= step(2'(q), tail[q]);
                has_ready[q] <= 1'b1;
              state[q] <= resume_decide[q] ? DECIDE : IDLE;
              if (overflow_runs[q] != 16'hFFFF) overflow_runs[q] <= overflow_runs[q] + 16'd1;
            end

          default: state[q] <= IDLE;
        endcase

        // Pointers move on a grant, at most one per cycle. A word out of
        // place in STORE drops the frame written since the last commit.
        if (granted) begin
          if (state[q] == STORE && !((is_data[q] && left[q] != 7'd0)
                                    || (is_trailer[q] && left[q] == 7'd0))) begin
            tail[q] <= commit_tail[q];
            used[q] <= ready[q];
            free[q] <= 19'(QUEUE_WORDS) - ready[q];
          end else begin
            tail[q] <= step(2'(q), tail[q]);
            used[q] <= used[q] + 19'd1;
            free[q] <= free[q] - 19'd1;
          end
        end
        if (grant_read && chosen == 2'(q)) begin
          head[q] <= step(2'(q), head[q]);
          used[q] <= used[q] - 19'd1;
          free[q] <= free[q] + 19'd1;
          ready[q] <= ready[q] - 19'd1;
          has_ready[q] <= ready[q] != 19'd1;
        end

        inflight[q] <= inflight[q] + 4'(grant_read && chosen == 2'(q))
                     - 4'(read_valid[READ_LATENCY] && read_sector[READ_LATENCY] == 2'(q));
      end
    end
  end

  // SCHEDULER STATE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_dir <= 1'b1;
      batch <= '0;
      next_write <= '0;
      next_read <= '0;
      read_quiet <= 2'd3;
    end else begin
      if (turn) begin
        write_dir <= !write_dir;
        batch <= '0;
      end else if ((grant_write || grant_read) && batch != 4'(BATCH)) begin
        batch <= batch + 4'd1;
      end
      if (grant_write) next_write <= chosen == 2'd2 ? 2'd0 : chosen + 2'd1;
      if (grant_read) next_read <= chosen == 2'd2 ? 2'd0 : chosen + 2'd1;
      if (grant_read) read_quiet <= 2'd0;
      else if (read_quiet != 2'd3) read_quiet <= read_quiet + 2'd1;
    end
  end

  // SRAM COMMANDS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      write_data_valid <= 1'b0;
      read_valid <= '0;
    end else begin
      command_valid <= write_issue || grant_read;
      command_write <= write_issue;
      write_data_valid <= command_valid && command_write;
      read_valid <= {read_valid[READ_LATENCY-1:1], grant_read};
    end
  end

  always_ff @(posedge clk) begin
    command_addr <= address;
    command_data <= write_word;
    write_data <= command_data;
    read_sector[1] <= chosen;
    for (int k = 2; k <= READ_LATENCY; k++) read_sector[k] <= read_sector[k - 1];
  end

  assign sram_addr   = command_addr;
  assign sram_ce_n   = !command_valid;
  assign sram_adsc_n = !command_valid;
  assign sram_gw_n   = !write_data_valid;
  assign sram_dq_oe  = write_data_valid;
  assign sram_dq_out = write_data;
  assign sram_oe_n   = !(read_valid[3] || read_valid[4]);

  // READ DATA
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      out_valid[q] = read_valid[READ_LATENCY] && read_sector[READ_LATENCY] == 2'(q);
      out_data[q] = sram_dq_in;
      occupancy[q] = used[q];
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (state[q] == STORE && grant_write && chosen == 2'(q) && !is_header[q]
          && !((is_data[q] && left[q] != 7'd0) || (is_trailer[q] && left[q] == 7'd0)))
        $error("sector %0d: word out of place in a frame", FIRST_SECTOR + q);
      if (used[q] > 19'(QUEUE_WORDS))
        $error("sector %0d: queue overrun", FIRST_SECTOR + q);
    end
  end
`endif

endmodule
