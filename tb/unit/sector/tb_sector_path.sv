// Unit testbench of the sector path: frame timer, routers, mergers and sector frame words.
`timescale 1ns / 1ps
module tb_sector_path;
  import barwing_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic board_rst = 1'b1;

  logic [HYBRIDS-1:0]            header_valid = '0;
  logic [HYBRIDS-1:0][15:0]      header_frame = '0;
  logic [HYBRIDS-1:0]            hit_valid = '0;
  logic [HYBRIDS-1:0][9:0]       hit_strip = '0;
  logic [HYBRIDS-1:0][7:0]       hit_height = '0;
  logic [HYBRIDS-1:0]            end_valid = '0;
  logic [HYBRIDS-1:0]            end_invalid = '0;
  logic [HYBRIDS-1:0]            end_lost = '0;
  logic [HYBRIDS-1:0]            aligned = '1;
  logic [HYBRIDS-1:0]            frame_error = '0;

  wclk_settings_t                bank_old = WCLK_SETTINGS_DEFAULT;
  wclk_settings_t                bank_new = WCLK_SETTINGS_DEFAULT;
  logic [HYBRIDS-1:0][11:0][2:0] route_old = '1;
  logic [HYBRIDS-1:0][11:0][2:0] route_new = '1;
  logic [31:0]                   switch_frame = '0;
  logic                          switch_pending = 1'b0;
  logic                          switched;
  logic                          switch_late;
  logic [7:0]                    skew = 8'd60;

  logic [SECTORS-1:0]            frame_valid;
  logic [SECTORS-1:0]            frame_ready = '1;
  logic [SECTORS-1:0][35:0]      frame_data;
  logic [SECTORS-1:0][9:0]       frame_space = '1;

  logic                          locked;
  logic [31:0]                   slot_number;
  logic [HYBRIDS-1:0][7:0]       lost_sync_count;

  always #5 clk = !clk;

  sector_path dut (.*);

  // CHECK COUNTING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 60) $display("FAIL %s", what);
    end
  endtask

  // CASE FILE
  typedef struct {
    int    cycle;
    string text;
  } event_t;

  string   case_name;
  event_t  events[$];
  string   expected[string];   // words by frame and sector
  bit      optional[string];
  bit      seen[string];
  longint  first_frame, last_frame;
  int      end_cycle;
  int      handle;
  bit      file_done = 0;
  bit      inject = 0;
  bit      injected = 0;

  function automatic string key(input logic [31:0] frame, input int sector);
    return $sformatf("%08h %0d", frame, sector);
  endfunction

  // Reads one case, found is 0 at the end of the file.
  task automatic read_case(output bit found);
    string line, word;
    int    code, cycle, sector, offset;
    longint frame;
    events.delete();
    expected.delete();
    optional.delete();
    seen.delete();
    first_frame = -1;
    last_frame = -1;
    case_name = "";
    found = 0;
    forever begin
      code = $fgets(line, handle);
      if (code == 0) return;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      case (line[0])
        "C": case_name = line.substr(2, line.len() - 1);
        "W", "O": begin
          code = $sscanf(line.substr(2, line.len() - 1), "%h %d", frame, sector);
          // words start after the sector field
          offset = 2;
          for (int field = 0; field < 2 && offset < line.len(); offset++)
            if (line[offset] == " ") field++;
          if (line[0] == "W") begin
            string words;
            words = (offset < line.len()) ? line.substr(offset, line.len() - 1) : "";
            if (inject && !injected) begin
              words = {(words[0] == "F") ? "E" : "F", words.substr(1, words.len() - 1)};
              injected = 1;
              $display("inject_error: first expected word of frame %08h sector %0d changed",
                       frame, sector);
            end
            expected[key(32'(frame), sector)] = words;
            if (first_frame < 0 || frame < first_frame) first_frame = frame;
            if (frame > last_frame) last_frame = frame;
          end else begin
            optional[key(32'(frame), sector)] = 1;
          end
        end
        "@": begin
          event_t item;
          code = $sscanf(line, "@ %d", cycle);
          offset = 2;
          while (offset < line.len() && line[offset] != " ") offset++;
          item.cycle = cycle;
          item.text = line.substr(offset + 1, line.len() - 1);
          events.push_back(item);
        end
        "Z": begin
          code = $sscanf(line, "Z %d", end_cycle);
          found = 1;
          return;
        end
        "E": return;
        default: check(0, $sformatf("case file line parses: %s", line.substr(0, 40)));
      endcase
    end
  endtask

  // EVENTS
  int cycle = 0;
  int reset_hold = 0;  // cycles of a wclk reset alone
  int pulse_header[$], pulse_hit[$], pulse_end[$], pulse_error[$];

  function automatic logic [3:0] hex_digit(input byte character);
    if (character >= "0" && character <= "9") return 4'(character - "0");
    return 4'(character - "A" + 10);
  endfunction

  task automatic apply(input string text);
    int    hybrid, a, b, code;
    string route;
    case (text[0])
      "H": begin
        code = $sscanf(text, "H %d %h %d", hybrid, a, b);
        header_valid[hybrid] = 1'b1;
        header_frame[hybrid] = 16'(a);
      end
      "T": begin
        code = $sscanf(text, "T %d %d %h", hybrid, a, b);
        hit_valid[hybrid]  = 1'b1;
        hit_strip[hybrid]  = 10'(a);
        hit_height[hybrid] = 8'(b);
      end
      "X": begin
        code = $sscanf(text, "X %d", hybrid);
        frame_error[hybrid] = 1'b1;
      end
      "E": begin
        code = $sscanf(text, "E %d %d %d", hybrid, a, b);
        end_valid[hybrid]   = 1'b1;
        end_invalid[hybrid] = a[0];
        end_lost[hybrid]    = b[0];
      end
      "A": begin
        code = $sscanf(text, "A %d %d", hybrid, a);
        aligned[hybrid] = a[0];
      end
      "K": begin
        code = $sscanf(text, "K %d", a);
        skew = 8'(a);
      end
      "F": begin
        code = $sscanf(text, "F %d %d", a, b);
        frame_space[a] = 10'(b);
      end
      "N": begin
        int   cluster_max, band;
        longint commit;
        code = $sscanf(text, "N %d %d %h %s", cluster_max, band, commit, route);
        check(code == 4 && route.len() == HYBRIDS * 12, $sformatf("settings line parses: %s", text));
        bank_new.cluster_max = 5'(cluster_max);
        bank_new.band = 11'(band);
        for (int h = 0; h < HYBRIDS; h++)
          for (int bin = 0; bin < 12; bin++) route_new[h][bin] = 3'(hex_digit(route[12 * h + bin]));
        switch_frame = 32'(commit);
        switch_pending = 1'b1;
      end
      "R": begin
        code = $sscanf(text, "R %d", a);
        reset_hold = a;
      end
      "Y": begin
        code = $sscanf(text, "Y %d %d", hybrid, a);
        check(int'(lost_sync_count[hybrid]) == a,
              $sformatf("%s: cycle %0d lost-sync count of hybrid %0d is %0d, expected %0d",
                        case_name, cycle, hybrid, lost_sync_count[hybrid], a));
      end
      "L": begin
        string number;
        code = $sscanf(text, "L %d %s", a, number);
        if (number == "-") begin
          check(locked === a[0], $sformatf("%s: cycle %0d locked %b, expected %0d", case_name, cycle,
                                           locked, a));
        end else begin
          longint value;
          code = $sscanf(number, "%h", value);
          check(locked === a[0] && slot_number === 32'(value),
                $sformatf("%s: cycle %0d locked %b slot %h, expected %0d %h", case_name, cycle,
                          locked, slot_number, a, value));
        end
      end
      default: check(0, $sformatf("event parses: %s", text));
    endcase
  endtask

  // settings bank follows the switch, as the settings port does
  always @(negedge clk) begin
    if (switch_pending && switched) begin
      bank_old = bank_new;
      route_old = route_new;
      switch_pending = 1'b0;
    end
  end

  // MONITOR
  string  words_of[SECTORS];
  logic [35:0] header_word[SECTORS];
  bit     in_frame[SECTORS];
  int     frames_checked = 0;
  int     case_failures = 0;
  int     unexpected = 0;
  string  first_unexpected;
  bit     monitor_on = 0;
  bit     verbose = $test$plusargs("verbose");

  always @(posedge clk) begin
    if (monitor_on) begin
      for (int sector = 0; sector < SECTORS; sector++) begin
        if (frame_valid[sector] && frame_ready[sector]) begin
          logic [35:0] word;
          word = frame_data[sector];
          if (word[35] && word[34:33] == CTRL_HEADER) begin
            if (in_frame[sector]) check(0, $sformatf("%s: sector %0d header inside a frame", case_name, sector));
            in_frame[sector] = 1;
            header_word[sector] = word;
            words_of[sector] = $sformatf("%09h", word);
          end else if (!in_frame[sector]) begin
            check(0, $sformatf("%s: sector %0d word %09h outside a frame", case_name, sector, word));
          end else begin
            words_of[sector] = {words_of[sector], $sformatf(" %09h", word)};
            if (word[35] && word[34:33] == CTRL_TRAILER) begin
              in_frame[sector] = 0;
              finish_frame(sector, {header_word[sector][32:25], word[23:0]});
            end else if (word[35]) begin
              check(0, $sformatf("%s: sector %0d control word %09h inside a frame", case_name,
                                 sector, word));
            end
          end
        end
      end
    end
  end

  task automatic finish_frame(input int sector, input logic [31:0] frame);
    string name, got;
    name = key(frame, sector);
    got = words_of[sector].toupper();
    if (verbose) $display("%s: cycle %0d frame %s: %s", case_name, cycle, name, got);
    if (seen.exists(name)) begin
      check(0, $sformatf("%s: frame %s written twice", case_name, name));
    end else if (expected.exists(name)) begin
      seen[name] = 1;
      frames_checked++;
      check(got == expected[name], $sformatf("%s: frame %s\n  got      %s\n  expected %s", case_name,
                                             name, got, expected[name]));
      if (got != expected[name]) case_failures++;
    end else if (optional.exists(name)) begin
      seen[name] = 1;
    end else if (first_frame < 0 || longint'(frame) <= last_frame) begin
      if (unexpected == 0) first_unexpected = $sformatf("%s: %s", name, got);
      unexpected++;
    end
  endtask

  // SEQUENCE
  initial begin
    string path;
    inject = $test$plusargs("inject_error");
    if (!$value$plusargs("events=%s", path)) path = "events.txt";
    handle = $fopen(path, "r");
    check(handle != 0, $sformatf("event file %s opens", path));

    forever begin
      int index;
      int missing;
      bit found;
      if (handle == 0) break;
      read_case(found);
      if (!found) break;
      case_failures = 0;
      unexpected = 0;

      // reset and defaults
      @(negedge clk);
      rst = 1'b1;
      board_rst = 1'b1;
      monitor_on = 0;
      aligned = '1;
      skew = 8'd60;
      frame_space = '1;
      bank_old = WCLK_SETTINGS_DEFAULT;
      bank_new = WCLK_SETTINGS_DEFAULT;
      route_old = '1;
      route_new = '1;
      switch_pending = 1'b0;
      for (int sector = 0; sector < SECTORS; sector++) in_frame[sector] = 0;
      reset_hold = 0;
      repeat (10) @(negedge clk);
      rst = 1'b0;
      board_rst = 1'b0;
      monitor_on = 1;

      // events, one wclk cycle each
      index = 0;
      for (cycle = 0; cycle <= end_cycle; cycle++) begin
        header_valid = '0;
        hit_valid = '0;
        end_valid = '0;
        end_invalid = '0;
        end_lost = '0;
        frame_error = '0;
        while (index < events.size() && events[index].cycle == cycle) begin
          apply(events[index].text);
          index++;
        end
        rst = (reset_hold > 0);
        if (reset_hold > 0) reset_hold--;
        @(negedge clk);
      end
      header_valid = '0;
      hit_valid = '0;
      end_valid = '0;
      frame_error = '0;

      check(unexpected == 0, $sformatf("%s: %0d unexpected frames, the first %s", case_name,
                                       unexpected, first_unexpected));
      missing = 0;
      foreach (expected[name])
        if (!seen.exists(name)) begin
          missing++;
          check(0, $sformatf("%s: frame %s never written", case_name, name));
        end
      $display("%s: %0d expected frames, %0d missing, %0d wrong, %0d unexpected", case_name,
               expected.size(), missing, case_failures, unexpected);
    end

    $display("sector_path: %0d frames checked", frames_checked);
    $display("sector_path: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1);
    $finish;
  end

endmodule
