// Buffer manager and SRAM phy on an own pipelined SRAM model, driven by the queue cases.
`timescale 1ns / 1ps
module tb_buffer_manager;

  int passed [2];
  int failed [2];
  bit done [2];

  queue_bench #(.QUEUE_WORDS(16)) bench_16 (.passed(passed[0]), .failed(failed[0]), .done(done[0]));
  queue_bench #(.QUEUE_WORDS(64)) bench_64 (.passed(passed[1]), .failed(failed[1]), .done(done[1]));

  initial begin
    wait (done[0] && done[1]);
    $display("buffer_manager: %0d passed, %0d failed", passed[0] + passed[1],
             failed[0] + failed[1]);
    if (failed[0] + failed[1] != 0) $fatal(1);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("buffer_manager: 0 passed, 1 failed");
    $fatal(1);
  end
endmodule

// One manager with its FIFOs, readers and SRAM, running the cases of its queue size.
module queue_bench
  import barwing_pkg::*;
#(
  parameter int QUEUE_WORDS = 16
) (
  output int passed,
  output int failed,
  output bit done
);
  localparam real SHIFT_NS = 5.0;   // sclk_shift behind sclk
  localparam real TCO_NS   = 3.1;
  localparam real TOH_NS   = 1.0;
  localparam real TRACE_NS = 0.6;

  logic clk = 0;
  logic clk_shift = 0;
  always #4 clk = ~clk;
  always @(clk) clk_shift <= #(SHIFT_NS) clk;

  // DUT
  logic        rst = 0;
  logic [2:0]  in_valid;
  logic [2:0]  in_ready;
  logic [35:0] in_data [3];
  logic [9:0]  in_level [3];
  logic [2:0]  out_valid;
  logic [2:0]  out_ready;
  logic [35:0] out_data [3];
  logic [9:0]  out_space [3];
  logic [19:0] sram_addr;
  logic        sram_ce_n, sram_adsc_n, sram_gw_n, sram_oe_n, sram_dq_oe;
  logic [35:0] sram_dq_out, sram_dq_in;
  logic [18:0] occupancy [3];
  logic [15:0] overflow_runs [3];
  logic [19:0] pin_addr;
  logic        pin_ce_n, pin_adsc_n, pin_gw_n, pin_oe_n;
  logic [35:0] pin_dq_o, pin_dq_oe, pin_dq_i;

  buffer_manager #(.FIRST_SECTOR(0), .QUEUE_WORDS(QUEUE_WORDS)) dut (
    .clk, .rst, .in_valid, .in_ready, .in_data, .in_level, .out_valid, .out_ready, .out_data,
    .out_space, .sram_addr, .sram_ce_n, .sram_adsc_n, .sram_gw_n, .sram_oe_n, .sram_dq_out,
    .sram_dq_oe, .sram_dq_in, .occupancy, .overflow_runs);

  sram_phy phy (
    .clk, .clk_shift, .rst, .sram_addr, .sram_ce_n, .sram_adsc_n, .sram_gw_n, .sram_oe_n,
    .sram_dq_out, .sram_dq_oe, .sram_dq_in, .pin_addr, .pin_ce_n, .pin_adsc_n, .pin_gw_n,
    .pin_oe_n, .pin_dq_o, .pin_dq_oe, .pin_dq_i);

  task automatic fail(input string message);
    failed++;
    if (failed <= 25) $display("FAIL queue %0d at %0t: %s", QUEUE_WORDS, $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else fail(message);
  endtask

  // SRAM MODEL
  // Pins are sampled at the rising edge, the phy launches them half a period earlier. An
  // access starts with ce_n and adsc_n low, becomes a write when gw_n is low at the next
  // edge, and otherwise drives read data from tCO after the second edge to tOH after the
  // third.
  logic [35:0] memory [int];
  bit          access_open = 0;
  logic [19:0] access_address;
  bit          sram_driving = 0;
  logic [35:0] sram_word;
  int          contention = 0;
  int          pin_faults = 0;
  int          reads_due [$];      // edges at which oe_n must be low

  assign pin_dq_i = sram_driving ? sram_word : 36'hBAD_BAD_BAD;

  task automatic drive_read(input logic [35:0] word);
    #(8 + TCO_NS + TRACE_NS);  // called at the edge after the address edge
    sram_word = word;
    sram_driving = 1;
    #(8 + TOH_NS - TCO_NS);
    sram_driving = 0;
  endtask

  longint edge_count = 0;

  // pins as the SRAM sees them just before its clock edge
  logic [19:0] snap_addr;
  logic        snap_ce_n, snap_adsc_n, snap_gw_n, snap_oe_n;
  logic [35:0] snap_dq_o, snap_dq_oe;
  always @(negedge clk) begin
    #3.4;
    {snap_addr, snap_ce_n, snap_adsc_n, snap_gw_n, snap_oe_n} =
      {pin_addr, pin_ce_n, pin_adsc_n, pin_gw_n, pin_oe_n};
    snap_dq_o = pin_dq_o;
    snap_dq_oe = pin_dq_oe;
  end
  always @(posedge clk) begin
    edge_count++;
    if (access_open) begin
      access_open = 0;
      if (!snap_gw_n) begin
        if (snap_dq_oe != '1) pin_faults++;
        memory[int'(access_address)] = snap_dq_o;
      end else begin
        fork drive_read(memory.exists(int'(access_address)) ? memory[int'(access_address)]
                                                           : 36'h0DE_ADD_EAD);
        join_none
        reads_due.push_back(int'(edge_count + 1));
        reads_due.push_back(int'(edge_count + 2));
      end
    end
    if (!snap_ce_n && !snap_adsc_n) begin
      access_open = 1;
      access_address = snap_addr;
    end
    while (reads_due.size() > 0 && reads_due[0] < edge_count) void'(reads_due.pop_front());
    if (reads_due.size() > 0 && reads_due[0] == edge_count && snap_oe_n) pin_faults++;
  end

  always @(posedge clk or negedge clk) begin
    #0.3;
    if (sram_driving && (pin_dq_oe != '0)) contention++;
    #3.5;
    if (sram_driving && (pin_dq_oe != '0)) contention++;
  end

  // FRAME FIFOS
  // Ring buffers written by the case process at the tail and read by the clocked process at
  // the head, so that no variable has two writers.
  logic [35:0] frame_memory [3][4096];
  int          frame_tail [3] = '{0, 0, 0};
  int          frame_head [3] = '{0, 0, 0};
  bit          flush_request = 0;   // sclk reset: frame and read FIFOs flushed
  bit          clear_request = 0;   // new case: readers cleared

  function automatic int frame_count(input int s);
    return frame_tail[s] - frame_head[s];
  endfunction

  // FIFO ports change at the falling edge, after the pops and pushes of the rising edge
  always @(negedge clk)
    for (int s = 0; s < 3; s++) begin
      in_valid[s] <= frame_count(s) > 0;
      in_data[s] <= frame_memory[s][frame_head[s] % 4096];
      in_level[s] <= frame_count(s) > 1023 ? 10'd1023 : 10'(frame_count(s));
      out_ready[s] <= read_reset[s] == 0 && !rst;
      out_space[s] <= (read_reset[s] > 0 || rst) ? 10'd0 : 10'(read_depth - read_fifo[s].size());
    end

  // READ FIFOS AND READERS
  int          read_depth = 4;
  logic [35:0] read_fifo [3][$];
  int          read_reset [3] = '{0, 0, 0};
  bit          held [3] = '{0, 0, 0};
  int          out_words [3] = '{0, 0, 0};
  bit          discarding [3] = '{0, 0, 0};
  string       received [3][$];
  logic [35:0] partial [3][$];


  // a sector frame or run from the words of one reader
  task automatic reader_word(input int s, input logic [35:0] word);
    if (discarding[s]) begin
      if (!(word[35] && (word[34:33] == CTRL_HEADER || word[34:33] == CTRL_RUN_START))) return;
      discarding[s] = 0;
    end
    if (word[35] && (word[34:33] == CTRL_HEADER || word[34:33] == CTRL_RUN_START) &&
        partial[s].size() > 0)
      fail($sformatf("sector %0d: frame start inside a frame", s));
    if (word[35] && (word[34:33] == CTRL_HEADER || word[34:33] == CTRL_RUN_START))
      partial[s].delete();
    partial[s].push_back(word);
    if (word[35] && word[34:33] == CTRL_TRAILER) begin
      logic [35:0] header;
      int          records, number;
      bit          good;
      header = partial[s][0];
      records = header[5:0] + header[11:6] + header[17:12] + header[23:18];
      number = {header[32:25], word[23:0]};
      good = header[35] && header[34:33] == CTRL_HEADER &&
             partial[s].size() == 2 + (records + 1) / 2;
      for (int k = 0; good && k < records; k++) begin
        logic [35:0] data;
        logic [16:0] expected_record;
        data = partial[s][1 + k / 2];
        expected_record = {2'b00, 1'b0, 14'((64 * number + k) % 16384)};
        if ((k % 2 == 0 ? data[33:17] : data[16:0]) != expected_record) good = 0;
        if (k % 2 == 1 && !data[34]) good = 0;
      end
      if (!good) fail($sformatf("sector %0d: frame %0d arrives corrupted", s, number));
      received[s].push_back($sformatf("frame %0d %0d flags %05b missing %04b", number, records,
                                      word[32:28], word[27:24]));
      partial[s].delete();
    end else if (word[35] && word[34:33] == CTRL_RUN_END) begin
      if (partial[s].size() != 2 || partial[s][0][34:33] != CTRL_RUN_START)
        fail($sformatf("sector %0d: run end without its start", s));
      else
        received[s].push_back($sformatf("run %0d %0d flags %05b missing %04b",
                                        partial[s][0][31:0], word[23:0], word[32:28],
                                        word[27:24]));
      partial[s].delete();
    end
  endtask

  always @(posedge clk) begin
    if (clear_request) begin
      for (int s = 0; s < 3; s++) begin
        read_fifo[s].delete();
        received[s].delete();
        partial[s].delete();
        out_words[s] = 0;
        discarding[s] = 0;
      end
      clear_request = 0;
    end
    if (flush_request) begin
      for (int s = 0; s < 3; s++) begin
        frame_head[s] = frame_tail[s];
        read_fifo[s].delete();
        discarding[s] = 1;
        partial[s].delete();
      end
      flush_request = 0;
    end
    for (int s = 0; s < 3; s++) begin
      if (rst && (in_ready[s] || out_valid[s])) fail("port open during the manager reset");
      if (in_valid[s] && in_ready[s] && frame_count(s) > 0) frame_head[s]++;
      if (out_valid[s] && out_ready[s]) begin
        if (read_fifo[s].size() >= read_depth) fail($sformatf("sector %0d read FIFO overrun", s));
        read_fifo[s].push_back(out_data[s]);
        out_words[s]++;
      end
      if (read_reset[s] > 0) begin
        read_fifo[s].delete();
        read_reset[s]--;
        if (read_reset[s] == 0) begin
          discarding[s] = 1;
          partial[s].delete();
        end
      end else if (!held[s] && read_fifo[s].size() > 0 && $urandom_range(0, 3) != 0) begin
        reader_word(s, read_fifo[s].pop_front());
      end
    end
  end

  // CASE COMMANDS
  function automatic logic [35:0] header_word(input int number, input int records);
    return {1'b1, CTRL_HEADER, 8'(number >> 24), 1'b0, 18'd0, 6'(records)};
  endfunction

  task automatic push_frame(input int s, input int number, input int records,
                            input int keep, input logic [4:0] flags, input logic [3:0] missing);
    logic [35:0] words [$];
    words.push_back(header_word(number, records));
    for (int k = 0; k < records; k += 2) begin
      logic [16:0] first, second;
      first = {2'b00, 1'b0, 14'((64 * number + k) % 16384)};
      second = {2'b00, 1'b0, 14'((64 * number + k + 1) % 16384)};
      words.push_back(k + 1 < records ? {1'b0, 1'b1, first, second} : {1'b0, 1'b0, first, 17'd0});
    end
    words.push_back({1'b1, CTRL_TRAILER, flags, missing, 24'(number)});
    if (keep >= 0) words = words[0:keep];
    foreach (words[index]) begin
      frame_memory[s][frame_tail[s] % 4096] = words[index];
      frame_tail[s]++;
    end
  endtask

  function automatic bit drained();
    for (int s = 0; s < 3; s++)
      if (frame_count(s) > 0 || occupancy[s] != 0 || read_fifo[s].size() > 0) return 0;
    return 1;
  endfunction

  task automatic run_case(input string path);
    int          handle;
    string       line, command, word;
    string       expected [3][$];
    int          s, value, count, records, keep, line_number;
    logic [4:0]  flags;
    logic [3:0]  missing;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case %s missing", path));
      return;
    end

    // fresh start
    rst = 1;
    flush_request = 1;
    clear_request = 1;
    for (int index = 0; index < 3; index++) held[index] = 0;
    repeat (4) @(posedge clk);
    rst <= 0;
    @(posedge clk);

    line_number = 0;
    while ($fgets(line, handle)) begin
      string fields [$];
      line_number++;
      fields.delete();
      word = "";
      for (int index = 0; index <= line.len(); index++) begin
        if (index == line.len() || line[index] == " " || line[index] == "\n" ||
            line[index] == "#") begin
          if (word.len() > 0) fields.push_back(word);
          word = "";
          if (index < line.len() && line[index] == "#") break;
        end else begin
          word = {word, line[index]};
        end
      end
      if (fields.size() == 0) continue;
      command = fields[0];
      flags = 0;
      missing = 0;
      for (int index = 0; index + 1 < fields.size(); index++) begin
        if (fields[index] == "flags") flags = fields[index + 1].atobin();
        if (fields[index] == "missing") missing = fields[index + 1].atobin();
      end
      case (command)
        "queue_words": if (fields[1].atoi() != QUEUE_WORDS) fail("case run on the wrong size");
        "read_fifo_words": read_depth = fields[1].atoi();
        "frame": push_frame(fields[1].atoi(), fields[2].atoi(), fields[3].atoi(), -1, flags,
                            missing);
        "cut": push_frame(fields[1].atoi(), fields[2].atoi(), fields[3].atoi(),
                          fields[4].atoi(), 0, 0);
        "hold": held[fields[1].atoi()] = (fields[2] == "on");
        "wait": repeat (fields[1].atoi()) @(posedge clk);
        "drain": begin
          count = 0;
          while (!drained() && count < 20000) begin
            @(posedge clk);
            count++;
          end
          check(drained(), $sformatf("%s line %0d: does not drain", path, line_number));
          repeat (20) @(posedge clk);
        end
        "reset": begin
          if (fields[1] == "sclk") begin
            #1.7;
            rst = 1;
            // the sclk reset flushes the frame and read FIFOs on both sides
            flush_request = 1;
            repeat (fields[2].atoi()) @(posedge clk);
            rst <= 0;
            @(posedge clk);
          end else begin
            read_reset[fields[2].atoi()] = fields[3].atoi();
          end
        end
        "check": begin
          s = fields[1].atoi();
          value = fields[3].atoi();
          if (fields[2] == "occupancy")
            check(occupancy[s] == value, $sformatf("%s line %0d: occupancy %0d, expected %0d",
                                                   path, line_number, occupancy[s], value));
          else
            check(out_words[s] == value, $sformatf("%s line %0d: %0d words read, expected %0d",
                                                   path, line_number, out_words[s], value));
        end
        "expect": begin
          s = fields[1].atoi();
          if (fields[2] == "frame")
            expected[s].push_back($sformatf("frame %0d %0d flags %05b missing %04b",
                                            fields[3].atoi(), fields[4].atoi(), flags, missing));
          else
            expected[s].push_back($sformatf("run %0d %0d flags %05b missing %04b",
                                            fields[3].atoi(), fields[4].atoi(), flags, missing));
        end
        default: fail($sformatf("%s line %0d: unknown command %s", path, line_number, command));
      endcase
    end
    $fclose(handle);
    repeat (200) @(posedge clk);

    if ($test$plusargs("inject_error") && expected[0].size() > 0)
      expected[0][0] = {expected[0][0], " corrupted"};
    for (int index = 0; index < 3; index++) begin
      check(received[index].size() == expected[index].size(),
            $sformatf("%s sector %0d: %0d items received, %0d expected", path, index,
                      received[index].size(), expected[index].size()));
      foreach (expected[index][item])
        if (item < received[index].size())
          check(received[index][item] == expected[index][item],
                $sformatf("%s sector %0d: got \"%s\", expected \"%s\"", path, index,
                          received[index][item], expected[index][item]));
    end
  endtask

  initial begin
    string list, path;
    int    handle, size;
    passed = 0;
    failed = 0;
    done = 0;
    if (!$value$plusargs("cases=%s", list)) list = "cases.txt";
    handle = $fopen(list, "r");
    if (handle == 0) begin
      fail($sformatf("case list %s missing", list));
    end else begin
      while ($fscanf(handle, "%s %d\n", path, size) == 2)
        if (size == QUEUE_WORDS) begin
          run_case(path);
          $display("queue %0d: %s done", QUEUE_WORDS, path);
        end
      $fclose(handle);
    end
    check(contention == 0, $sformatf("DQ driven by both sides %0d times", contention));
    check(pin_faults == 0, $sformatf("%0d SRAM pin timing faults (write data or oe_n)",
                                     pin_faults));
    done = 1;
  end
endmodule
