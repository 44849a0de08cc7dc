// Unit testbench of the clusterer against the model's clusters and the centroid rule.
`timescale 1ns / 1ps
module tb_clusterer;

  localparam int REALISTIC    = 0;
  localparam int RANDOM_GAPS  = 1;
  localparam int BACK_TO_BACK = 2;
  localparam int FRAME_CYCLES = 200;

  // EXPECTED FRAME
  class Frame;
    string name;
    int    old_max, new_max, use_new, spacing, error_after, lost, truncated;
    int    strips[$];
    int    pulses[$];
    int    positions[$];
    int    longs[$];
    logic [4:0]  tag;
  endclass

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  logic        header_valid = 1'b0;
  logic        hit_valid = 1'b0;
  logic [9:0]  hit_strip = '0;
  logic [7:0]  hit_height = '0;
  logic        end_valid = 1'b0;
  logic        end_invalid = 1'b0;
  logic        end_lost = 1'b0;
  logic        aligned = 1'b1;
  logic        frame_error = 1'b0;
  logic        slot_active = 1'b1;
  logic [3:0]  slot_number = 4'd0;
  logic        restart = 1'b0;
  logic        cut_warning = 1'b0;        // the cut is in the next cycle
  logic [3:0]  cut_warning_frame = '0;
  logic        epoch = 1'b0;
  logic        use_new = 1'b0;
  logic [4:0]  cluster_max_old = 5'd16;
  logic [4:0]  cluster_max_new = 5'd16;

  logic        cluster_valid, cluster_long, cluster_end, cluster_truncated, cluster_lost, cluster_new;
  logic        cluster_invalid;
  logic [13:0] cluster_position;
  logic [4:0]  cluster_tag;
  logic        old_busy;

  always #5 clk = !clk;

  clusterer dut (.*);

  // CHECK COUNTING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) $display("FAIL %s", what);
    end
  endtask

  // SPECIFICATION REFERENCE
  // Independent of the model, so a model that strays from the formulas is caught too.
  function automatic void reference(Frame frame, ref int positions[$], ref int longs[$],
                                    output int truncated);
    int kept;
    int first, count, index, n, weight, moment, offset, start;
    int limit;
    int run_first[$];
    int run_length[$];
    kept  = (frame.error_after < 0) ? frame.strips.size() : frame.error_after;
    limit = frame.use_new ? frame.new_max : frame.old_max;
    positions.delete();
    longs.delete();
    for (index = 0; index < kept; index++) begin
      if (run_first.size() > 0 && frame.strips[index] ==
          frame.strips[run_first[$]] + run_length[$])
        run_length[$] = run_length[$] + 1;
      else begin
        run_first.push_back(index);
        run_length.push_back(1);
      end
    end
    count = 0;
    foreach (run_first[r]) begin
      for (start = 0; start < run_length[r]; start += 6) begin
        n = (run_length[r] - start < 6) ? run_length[r] - start : 6;
        first = run_first[r] + start;
        weight = 0;
        moment = 0;
        for (int i = 0; i < n; i++) begin
          int pulse;
          pulse = frame.pulses[first + i];
          if (pulse > 127) pulse -= 256;
          if (pulse < 0) pulse = 0;
          weight += pulse;
          moment += i * pulse;
        end
        if (weight == 0) offset = 16 * ((n - 1) >> 1);
        else             offset = (32 * moment + weight) / (2 * weight);
        if (offset > 16 * (n - 1)) offset = 16 * (n - 1);
        if (count < limit) begin
          positions.push_back(16 * frame.strips[first] + offset);
          longs.push_back(n >= 4);
        end
        count++;
      end
    end
    truncated = (count > limit);
  endfunction

  // VECTOR FILE
  Frame frames[$];

  task automatic read_vectors(input string path);
    int    handle, code, a, b, c, d, e, f, g, h, i;
    string line;
    Frame  frame;
    bit    ended;
    handle = $fopen(path, "r");
    check(handle != 0, $sformatf("vector file %s opens", path));
    if (handle == 0) return;
    ended = 0;
    while (!$feof(handle)) begin
      code = $fgets(line, handle);
      if (code == 0) break;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      case (line.len() > 0 ? line[0] : " ")
        "N": begin
          frame = new();
          frame.name = line.substr(2, line.len() - 1);
          frames.push_back(frame);
        end
        "F": begin
          code = $sscanf(line, "F %d %d %d %d %d %d %d %d %d", a, b, c, d, e, f, g, h, i);
          check(code == 9, $sformatf("vector line parses: %s", line));
          frame.old_max = a;
          frame.new_max = b;
          frame.use_new = c;
          frame.spacing = d;
          frame.error_after = e;
          frame.lost = f;
          frame.truncated = i;
        end
        "H": begin
          code = $sscanf(line, "H %d %d", a, b);
          check(code == 2, $sformatf("vector line parses: %s", line));
          frame.strips.push_back(a);
          frame.pulses.push_back(b);
        end
        "C": begin
          code = $sscanf(line, "C %d %d", a, b);
          check(code == 2, $sformatf("vector line parses: %s", line));
          frame.positions.push_back(a);
          frame.longs.push_back(b);
        end
        "E": ended = 1;
        default: check(0, $sformatf("vector line parses: %s", line));
      endcase
    end
    $fclose(handle);
    check(ended && frames.size() > 0, "vector file complete");
  endtask

  // DRIVER
  Frame expected[$];
  int   headers_sent = 0;

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int hit_gap(input int spacing);
    case (spacing)
      REALISTIC:   return 5;
      RANDOM_GAPS: return 1 + $urandom_range(0, 4);
      default:     return 1;
    endcase
  endfunction

  // SLOTS
  // The slot number advances every 200 cycles as the frame timer's does, and the
  // previous slot is cut at cycle 100 + SKEW with the default SKEW of 60, announced one
  // cycle ahead as the frame timer does.
  int slot_cycle = 0;

  always @(negedge clk) begin
    cut_warning = 1'b0;
    if (rst) begin
      slot_cycle = 0;
    end else if (slot_cycle == FRAME_CYCLES - 1) begin
      slot_cycle = 0;
      slot_number = slot_number + 1'b1;
    end else begin
      slot_cycle++;
      if (slot_cycle == 159) begin
        cut_warning = 1'b1;
        cut_warning_frame = slot_number - 1'b1;
      end
    end
  end

  // A header comes near cycle 100 of a slot, as the frame timer places them. A
  // back-to-back frame starts in the cycle after the previous frame end instead,
  // and only pairs of frames are run together so the mean rate stays the link's.
  task automatic drive(Frame frame, input bit follows);
    int kept;
    kept = (frame.error_after < 0) ? frame.strips.size() : frame.error_after;

    // settings change only after the previous frames are out
    if (frame.old_max != int'(cluster_max_old) || frame.new_max != int'(cluster_max_new)) begin
      for (int cycles = 0; cycles < 2000 && (expected.size() > 0 || old_busy); cycles++)
        @(negedge clk);
      @(negedge clk);
      cluster_max_old = 5'(frame.old_max);
      cluster_max_new = 5'(frame.new_max);
    end
    if (!follows) begin
      int target;
      target = 90 + $urandom_range(0, 20);
      while (slot_cycle != target) @(negedge clk);
    end

    if (verbose) $display("%0t header of '%s' in slot %0d", $time, frame.name, slot_number);
    use_new      = frame.use_new[0];
    header_valid = 1'b1;
    expected.push_back(frame);
    headers_sent++;
    @(negedge clk);
    header_valid = 1'b0;
    idle(frame.spacing == BACK_TO_BACK ? 0 : 14);

    for (int index = 0; index < kept; index++) begin
      hit_valid  = 1'b1;
      hit_strip  = 10'(frame.strips[index]);
      hit_height = 8'(frame.pulses[index]);
      @(negedge clk);
      hit_valid = 1'b0;
      idle(hit_gap(frame.spacing) - 1);
    end

    if (frame.error_after >= 0) begin
      frame_error = 1'b1;
      @(negedge clk);
      frame_error = 1'b0;
      idle(3);
    end

    if (frame.lost) begin
      aligned = 1'b0;
      @(negedge clk);
    end
    end_valid   = 1'b1;
    end_lost    = frame.lost[0];
    end_invalid = (frame.error_after >= 0);
    @(negedge clk);
    end_valid   = 1'b0;
    end_lost    = 1'b0;
    end_invalid = 1'b0;
    if (frame.lost) begin
      idle(20);
      aligned = 1'b1;
    end
  endtask

  // MONITOR
  bit verbose = $test$plusargs("verbose");
  int got_positions[$];
  int got_longs[$];
  int frames_checked = 0;

  // the slot of a header is taken where the design samples it
  always @(posedge clk) begin
    if (!rst && header_valid) expected[$].tag = {epoch, slot_number};
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (cluster_valid) begin
        got_positions.push_back(int'(cluster_position));
        got_longs.push_back(int'(cluster_long));
      end
      if (cluster_end) begin
        if (expected.size() == 0) begin
          check(0, "frame end without a header");
        end else begin
          Frame frame;
          frame = expected.pop_front();
          frames_checked++;
          if (verbose)
            $display("%0t end of '%s': tag %h lost %b, slot now %0d cycle %0d", $time, frame.name,
                     cluster_tag, cluster_lost, slot_number, slot_cycle);
          if (frame.lost) begin
            check(cluster_lost === 1'b1, $sformatf("%s: lost flag", frame.name));
          end else begin
            check(got_positions == frame.positions && got_longs == frame.longs,
                  $sformatf("%s: records %p long %p, expected %p long %p", frame.name,
                            got_positions, got_longs, frame.positions, frame.longs));
            check(cluster_truncated === 1'(frame.truncated),
                  $sformatf("%s: truncated %b, expected %0d", frame.name, cluster_truncated,
                            frame.truncated));
            check(cluster_lost === 1'b0, $sformatf("%s: lost flag clear", frame.name));
            check(cluster_invalid === (frame.error_after >= 0),
                  $sformatf("%s: invalid %b, expected %0d", frame.name, cluster_invalid,
                            frame.error_after >= 0));
          end
          check(cluster_tag === frame.tag && cluster_new === 1'(frame.use_new),
                $sformatf("%s: tag %h new %b, expected %h %0d", frame.name, cluster_tag,
                          cluster_new, frame.tag, frame.use_new));
        end
        got_positions.delete();
        got_longs.delete();
      end
    end
  end

  // SEQUENCE
  initial begin
    string path;
    int    positions[$];
    int    longs[$];
    int    truncated;
    int    disagreements;

    if (!$value$plusargs("vectors=%s", path)) path = "vectors.txt";
    read_vectors(path);

    // model against the specification's formulas
    disagreements = 0;
    foreach (frames[k]) begin
      reference(frames[k], positions, longs, truncated);
      if (positions != frames[k].positions || longs != frames[k].longs
          || truncated != frames[k].truncated) begin
        disagreements++;
        if (disagreements <= 10)
          $display("model and specification differ on %s: %p, specification %p",
                   frames[k].name, frames[k].positions, positions);
      end
    end
    check(disagreements == 0, $sformatf("model agrees with the specification on %0d frames",
                                        frames.size()));

    if ($test$plusargs("inject_error") && frames.size() > 1) begin
      frames[1].positions[0] = frames[1].positions[0] + 1;
      $display("inject_error: expected position of '%s' moved by one", frames[1].name);
    end

    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);

    // the frame timer loads, as it does once after every reset
    restart = 1'b1;
    epoch = !epoch;
    @(negedge clk);
    restart = 1'b0;
    repeat (10) @(negedge clk);

    foreach (frames[k]) begin
      bit follows;
      follows = k > 0 && frames[k].spacing == BACK_TO_BACK && frames[k - 1].spacing != BACK_TO_BACK;
      drive(frames[k], follows);
    end

    for (int wait_cycles = 0; wait_cycles < 5000 && expected.size() > 0; wait_cycles++)
      @(posedge clk);
    repeat (20) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d frames never ended", expected.size()));
    check(got_positions.size() == 0, "no records after the last frame end");

    $display("clusterer: %0d frames driven, %0d frame ends checked", headers_sent, frames_checked);
    $display("clusterer: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1);
    $finish;
  end

endmodule
