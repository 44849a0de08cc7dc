// Unit testbench of the frame checker against the receiver checks.
`timescale 1ns / 1ps
module tb_link_frame;

  localparam logic [7:0] K_IDLE = 8'hBC;
  localparam logic [7:0] K_EOF  = 8'hDC;
  localparam int         LINK   = 13;

  // CHARACTER AND FRAME RECORDS
  typedef struct {
    bit       k;
    bit [7:0] data;
    bit       error;
    bit       unaligned;
  } character_t;

  class Frame;
    string name;
    bit    header;
    int    number;
    bit    freeze;
    int    strips[$];
    int    heights[$];
    bit    invalid;
    bit    lost;
    int    errors;       // frame_error pulses seen
  endclass

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        char_valid = 1'b0;
  logic        char_k = 1'b0;
  logic [7:0]  char_data = '0;
  logic        char_error = 1'b0;
  logic        aligned = 1'b1;
  logic [4:0]  link_number = 5'(LINK);

  logic        header_valid;
  logic [15:0] header_frame;
  logic        header_freeze;
  logic        hit_valid;
  logic [9:0]  hit_strip;
  logic [7:0]  hit_height;
  logic        end_valid;
  logic        end_invalid;
  logic        end_lost;
  logic        frame_error;

  always #5 clk = !clk;

  link_frame dut (.*);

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

  // STREAM BUILDING
  character_t stream[$];
  Frame       expected[$];

  function automatic void put(input bit k, input bit [7:0] data, input bit error = 0,
                              input bit unaligned = 0);
    character_t c;
    c.k = k;
    c.data = data;
    c.error = error;
    c.unaligned = unaligned;
    stream.push_back(c);
  endfunction

  function automatic void idles(input int count);
    repeat (count) put(1, K_IDLE);
  endfunction

  // Hits are hybrid strip indices in increasing order. A fault inside a chip goes
  // before the second strip of chip fault_chip, so that chip needs two strips.
  typedef enum {
    NONE, CODE_ERROR, BAD_K, CHIP_SKIPPED, CHIP_REPEATED, CHIP_EXTRA, STRIP_EQUAL, STRIP_LOWER,
    WRONG_HYBRID, FEW_CHIPS, OVERLONG, STRIP_BEFORE_CHIP, END_IN_PAIR, LOSS
  } fault_t;

  function automatic void frame(input string name, input int number, input int strips[$],
                                input int heights[$], input fault_t fault = NONE,
                                input int fault_chip = 2, input bit freeze = 0,
                                input bit [7:0] bad_k = 8'h3C);
    Frame f;
    int   index, chips, start;
    bit   failed_now, stop;
    f = new();
    f.name = name;
    f.header = 1;
    f.number = number & 16'hFFFF;
    f.freeze = freeze;
    f.invalid = (fault != NONE && fault != LOSS);
    f.lost = (fault == LOSS);
    start = stream.size();

    put(0, {freeze, 2'b00, 5'((fault == WRONG_HYBRID) ? LINK + 1 : LINK)});
    put(0, 8'(number));
    put(0, 8'(number >> 8));
    put(0, 8'hA5);  // status byte, looks like a chip ID on purpose
    failed_now = (fault == WRONG_HYBRID);
    stop = 0;
    if (fault == STRIP_BEFORE_CHIP) begin
      put(0, 8'h05);
      put(0, 8'h30);
      failed_now = 1;
    end

    index = 0;
    chips = (fault == FEW_CHIPS) ? 5 : 6;
    for (int chip = 0; chip < chips && !stop; chip++) begin
      int last;
      last = -1;
      if (chip == fault_chip && fault == CHIP_SKIPPED) begin
        put(0, 8'hA0 + 8'(chip + 1));
        failed_now = 1;
        continue;
      end
      if (chip == fault_chip && fault == CHIP_REPEATED) begin
        put(0, 8'hA0 + 8'(chip - 1));
        failed_now = 1;
      end
      put(0, 8'hA0 + 8'(chip));
      put(0, 8'hA1 + 8'(chip));  // chip status, ignored
      while (index < strips.size() && strips[index] / 128 == chip && !stop) begin
        if (chip == fault_chip && !failed_now && last >= 0) begin
          case (fault)
            CODE_ERROR: put(0, 8'h00, 1);
            BAD_K: put(1, bad_k);
            STRIP_EQUAL: begin
              put(0, 8'(last));
              put(0, 8'h10);
            end
            STRIP_LOWER: begin
              put(0, 8'(last - 1));
              put(0, 8'h10);
            end
            LOSS: begin
              put(0, 8'h55, 0, 1);
              put(0, 8'h66, 0, 1);
              put(1, K_IDLE, 0, 1);
              stop = 1;
            end
            default: ;
          endcase
          if (fault inside {CODE_ERROR, BAD_K, STRIP_EQUAL, STRIP_LOWER, LOSS}) failed_now = 1;
        end
        if (stop) break;
        put(0, 8'(strips[index] % 128));
        put(0, 8'(heights[index]));
        if (!failed_now) begin
          f.strips.push_back(strips[index]);
          f.heights.push_back(heights[index]);
        end
        last = strips[index] % 128;
        index++;
      end
    end
    if (fault == CHIP_EXTRA) put(0, 8'hA6);
    if (fault == END_IN_PAIR) put(0, 8'h7F);

    // pairs received before the 80th character are still good hits
    if (fault == OVERLONG) begin
      for (int strip = 0; stream.size() - start < 84; strip++) begin
        put(0, 8'(strip));
        put(0, 8'h01);
        if (stream.size() - start <= 79) begin
          f.strips.push_back(640 + strip);
          f.heights.push_back(1);
        end
      end
    end
    if (fault != LOSS) put(1, K_EOF);
    expected.push_back(f);
  endfunction

  // DRIVER
  // Characters come at 40 M per second, two in five wclk cycles, or with random gaps.
  bit random_gaps = 0;
  bit long_gap = 0;
  int cycle = 0;

  always @(negedge clk) cycle <= cycle + 1;

  task automatic run_stream();
    while (stream.size() > 0) begin
      character_t c;
      int gap;
      c = stream.pop_front();
      @(negedge clk);
      char_valid = 1'b1;
      char_k     = c.k;
      char_data  = c.data;
      char_error = c.error;
      aligned    = !c.unaligned;
      @(negedge clk);
      char_valid = 1'b0;
      gap = random_gaps ? $urandom_range(0, 4) : (long_gap ? 2 : 1);
      long_gap = !long_gap;
      repeat (gap) @(negedge clk);
    end
  endtask

  // MONITOR
  Frame observed;
  Frame ended[$];
  int   ended_at[$];
  int   frames_checked = 0;
  int   stray_hits = 0;
  int   pending_errors = 0;

  initial observed = null;

  always @(posedge clk) begin
    if (!rst) begin
      if (header_valid) begin
        if (observed != null) check(0, "header inside an open frame");
        observed = new();
        observed.header = 1;
        observed.number = int'(header_frame);
        observed.freeze = header_freeze;
        observed.errors = pending_errors;
        pending_errors = 0;
      end
      if (hit_valid) begin
        if (observed == null) stray_hits++;
        else begin
          observed.strips.push_back(int'(hit_strip));
          observed.heights.push_back(int'(hit_height));
        end
      end
      // an error found in the header bytes comes before header_valid
      if (frame_error) begin
        if (observed != null) observed.errors++;
        else if (ended.size() > 0 && cycle - ended_at[$] <= 4) ended[$].errors++;
        else pending_errors++;
      end
      if (end_valid) begin
        if (observed == null) begin
          observed = new();
          observed.errors = pending_errors;
          pending_errors = 0;
        end
        observed.invalid = end_invalid;
        observed.lost = end_lost;
        ended.push_back(observed);
        ended_at.push_back(cycle);
        observed = null;
      end
      while (ended.size() > 0 && cycle - ended_at[0] > 4) begin
        compare(ended.pop_front());
        void'(ended_at.pop_front());
      end
    end
  end

  task automatic compare(Frame got);
    Frame want;
    if (expected.size() == 0) begin
      check(0, $sformatf("frame end %0h without an expected frame", got.number));
      return;
    end
    // resynchronise on the frame number, so one extra or missing frame fails once
    begin
      int match;
      match = -1;
      for (int j = 0; j < 3 && j < expected.size(); j++)
        if (match < 0 && got.header && got.number == expected[j].number) match = j;
      if (match < 0) begin
        check(0, $sformatf("unexpected frame: header %b number %h invalid %b lost %b, %0d hits, before '%s'",
                           got.header, got.number, got.invalid, got.lost, got.strips.size(),
                           expected[0].name));
        return;
      end
      for (int j = 0; j < match; j++)
        check(0, $sformatf("%s: frame missing", expected.pop_front().name));
    end
    want = expected.pop_front();
    frames_checked++;
    check(got.header && got.number == want.number && got.freeze == want.freeze,
          $sformatf("%s: header %b number %h freeze %b, expected %h %b", want.name, got.header,
                    got.number, got.freeze, want.number, want.freeze));
    check(got.strips == want.strips && got.heights == want.heights,
          $sformatf("%s: hits %p %p, expected %p %p", want.name, got.strips, got.heights,
                    want.strips, want.heights));
    if (want.lost) begin
      check(got.lost, $sformatf("%s: lost, got invalid %b lost %b", want.name, got.invalid,
                                got.lost));
    end else begin
      check(got.invalid == want.invalid && !got.lost,
            $sformatf("%s: invalid %b lost %b, expected invalid %b", want.name, got.invalid,
                      got.lost, want.invalid));
      check((got.errors > 0) == want.invalid,
            $sformatf("%s: %0d frame_error pulses, invalid %b", want.name, got.errors,
                      want.invalid));
    end
  endtask

  // RANDOM HITS
  function automatic void random_hits(input int pairs, ref int strips[$], ref int heights[$]);
    int used[int];
    strips.delete();
    heights.delete();
    while (used.num() < pairs) used[$urandom_range(0, 767)] = 1;
    foreach (used[s]) begin
      strips.push_back(s);
      heights.push_back($urandom_range(0, 255));
    end
  endfunction

  // CASE STREAMS
  task automatic read_streams(input string path);
    int    handle, code, hybrid, number, freeze, invalid, count, period, streams;
    string line, name, rest;
    bit    ended;
    Frame  f;
    handle = $fopen(path, "r");
    check(handle != 0, $sformatf("stream file %s opens", path));
    if (handle == 0) return;
    ended = 0;
    streams = 0;
    while (!$feof(handle)) begin
      code = $fgets(line, handle);
      if (code == 0) break;
      if (line.substr(0, 2) == "END") begin
        ended = 1;
        break;
      end
      case (line[0])
        "S": begin
          run_stream();
          idles(4);
          run_stream();
          code = $sscanf(line, "S %d %s", hybrid, name);
          link_number = 5'(hybrid);
          period = 0;
          streams++;
        end
        "I": begin
          idles(80);
          period++;
        end
        "F": begin
          int offset;
          f = new();
          code = $sscanf(line, "F %d %d %d %d", number, freeze, invalid, count);
          f.name = $sformatf("%s hybrid %0d period %0d", name, hybrid, period);
          f.header = 1;
          f.number = number;
          f.freeze = freeze[0];
          f.invalid = invalid[0];
          // hits follow the four fields
          offset = 0;
          for (int field = 0; field < 5 && offset < line.len(); offset++)
            if (line[offset] == " ") field++;
          rest = line.substr(offset, line.len() - 1);
          for (int k = 0; k < count; k++) begin
            int strip, height;
            code = $sscanf(rest, "%d %d", strip, height);
            f.strips.push_back(strip);
            f.heights.push_back(height);
            for (int skip = 0; skip < 2; skip++) begin
              offset = 0;
              while (offset < rest.len() && rest[offset] != " ") offset++;
              rest = (offset + 1 < rest.len()) ? rest.substr(offset + 1, rest.len() - 1) : "";
            end
          end
          expected.push_back(f);
        end
        "D", "K", "E": begin
          int position;
          position = 0;
          while (position < line.len()) begin
            if (line[position] == "E") begin
              put(0, 8'h00, 1);
              position += 2;
            end else if (line[position] == "D" || line[position] == "K") begin
              int value;
              code = $sscanf(line.substr(position + 1, position + 2), "%h", value);
              put(line[position] == "K", 8'(value));
              position += 4;
            end else begin
              position++;
            end
          end
          period++;
          run_stream();
        end
        default: check(0, $sformatf("stream line parses: %s", line.substr(0, 30)));
      endcase
    end
    $fclose(handle);
    run_stream();
    check(ended && streams > 0, $sformatf("stream file complete, %0d streams", streams));
  endtask

  // SEQUENCE
  initial begin
    int strips[$];
    int heights[$];
    int edge_strips[$];
    int number;
    fault_t faults[$];
    string path;
    int fault_chips[2] = '{2, 5};
    bit [7:0] k_codes[4] = '{8'h3C, 8'hFC, 8'h7C, 8'hF7};

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    idles(6);

    // directed frames
    strips.delete();
    heights.delete();
    frame("empty chips", 16'h1234, strips, heights);
    idles(3);
    frame("freeze flag and high number", 16'hBEEF, {5, 6, 7}, {8'h80, 8'hA2, 8'hFF}, NONE, 0, 1);
    idles(1);
    edge_strips = {0, 1, 127, 128, 255, 256, 383, 384, 511, 512, 639, 640, 766, 767};
    frame("chip-edge strips", 16'h0001, edge_strips,
          {8'h10, 8'h20, 8'h30, 8'h40, 8'h50, 8'h60, 8'h70, 8'h7F, 8'h80, 8'h81, 8'hA0, 8'hA1,
           8'hA5, 8'hFE});
    frame("directly after an end of frame", 16'h0002, {700}, {8'h33});
    idles(1);
    random_hits(31, strips, heights);
    frame("full load, 31 pairs", 16'hFFFF, strips, heights);
    idles(1);
    frame("number wraps to zero", 16'h0000, {3}, {8'h01});
    idles(2);

    // every invalid-data condition, each followed by a good frame
    faults = {CODE_ERROR, BAD_K, CHIP_SKIPPED, CHIP_REPEATED, CHIP_EXTRA, STRIP_EQUAL,
              STRIP_LOWER, WRONG_HYBRID, FEW_CHIPS, OVERLONG, STRIP_BEFORE_CHIP, END_IN_PAIR};
    number = 16'h0100;
    foreach (faults[k]) begin
      foreach (fault_chips[c]) begin
        strips = {5, 9, 130, 131, 260, 261, 262, 400, 650, 651, 700};
        heights = {8'h11, 8'hA2, 8'h33, 8'h44, 8'h80, 8'hA6, 8'h77, 8'h01, 8'hFF, 8'h00, 8'h7F};
        if (faults[k] == OVERLONG) begin
          strips = strips[0:7];
          heights = heights[0:7];
        end
        frame($sformatf("%s in chip %0d", faults[k].name(), fault_chips[c]), number++,
              strips, heights, faults[k], fault_chips[c]);
        idles(2);
        frame($sformatf("good frame after %s", faults[k].name()), number++, {10, 11}, {8'h20, 8'h21});
        idles(2);
      end
    end
    foreach (k_codes[k]) begin
      frame($sformatf("K character %h inside the frame", k_codes[k]), number++, {260, 261, 262},
            {8'h05, 8'h06, 8'h07}, BAD_K, 2, 0, k_codes[k]);
      idles(2);
    end

    // loss of alignment inside a frame
    frame("alignment lost inside the frame", number++, {129, 131, 260, 270}, {1, 2, 3, 4}, LOSS, 2);
    idles(4);
    frame("good frame after the loss", number++, {1, 2}, {3, 4});
    idles(2);

    if ($test$plusargs("inject_error")) begin
      expected[1].number = expected[1].number ^ 1;
      $display("inject_error: expected number of '%s' changed", expected[1].name);
    end
    run_stream();

    // random valid frames, with random character gaps in the second half
    for (int k = 0; k < 400; k++) begin
      random_gaps = (k >= 200);
      random_hits($urandom_range(0, 31), strips, heights);
      frame($sformatf("random frame %0d", k), $urandom_range(0, 65535), strips, heights);
      idles($urandom_range(1, 20));
      run_stream();
    end

    idles(20);
    run_stream();

    // streams of the committed cases against the model's receiver
    random_gaps = 0;
    if ($value$plusargs("streams=%s", path)) read_streams(path);
    else check(0, "no +streams file given");

    repeat (40) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d expected frames never ended", expected.size()));
    check(stray_hits == 0, $sformatf("%0d hits outside a frame", stray_hits));
    check(pending_errors == 0, $sformatf("%0d frame_error pulses outside a frame", pending_errors));
    $display("link_frame: %0d frames checked", frames_checked);
    $display("link_frame: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1);
    $finish;
  end

endmodule
