// Register bus through its SPI pins: register map, staged settings, commit and resets.
`timescale 1ns / 1ps
module tb_register_bus;
  import barwing_pkg::*;

  logic clk = 0;
  logic wclk = 0;
  logic mclk = 0;
  always #20 clk = ~clk;
  always #5.003 wclk = ~wclk;
  always #5.557 mclk = ~mclk;

  // DUT
  logic                          rst = 0;
  logic                          board_rst = 0;
  logic                          spi_sck = 0;
  logic                          spi_cs_n = 1;
  logic                          spi_mosi = 0;
  logic                          spi_miso;
  logic                          spi_miso_enable;
  logic [3:0]                    pll_lock = 4'b1011;
  logic [3:0]                    soft_reset;
  logic [4:0]                    spy_select;
  logic [11:0]                   spy_address;
  logic [8:0]                    spy_data;
  logic [11:0]                   spy_pointer = 12'h5A5;
  logic                          spy_wrapped = 1;
  logic                          spy_frozen = 0;
  logic                          spy_freeze_on_error;
  logic                          spy_freeze_on_flag;
  logic                          spy_freeze_now;
  logic                          spy_release;
  logic                          wclk_rst = 0;
  logic                          wclk_board_rst = 0;
  logic [31:0]                   slot_number = 32'h0001_2345;
  logic                          timer_locked = 1;
  logic [HYBRIDS-1:0][31:0]      link_status;
  logic [7:0]                    skew;
  logic                          wclk_all_switched = 0;
  logic                          wclk_unit_late = 0;
  wclk_settings_t                wclk_settings_old;
  wclk_settings_t                wclk_settings_new;
  logic [HYBRIDS-1:0][11:0][2:0] route_old;
  logic [HYBRIDS-1:0][11:0][2:0] route_new;
  logic [31:0]                   wclk_switch_frame;
  logic                          wclk_switch_pending;
  logic                          mclk_board_rst = 0;
  logic                          mclk_all_switched = 0;
  logic                          mclk_unit_late = 0;
  match_settings_t               match_settings_old;
  match_settings_t               match_settings_new;
  logic [31:0]                   mclk_switch_frame;
  logic                          mclk_switch_pending;

  register_bus dut (
    .clk, .rst, .board_rst, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable,
    .pll_lock, .soft_reset, .spy_select, .spy_address, .spy_data, .spy_pointer, .spy_wrapped,
    .spy_frozen, .spy_freeze_on_error, .spy_freeze_on_flag, .spy_freeze_now, .spy_release,
    .wclk, .wclk_rst, .wclk_board_rst, .slot_number, .timer_locked, .link_status, .skew,
    .wclk_all_switched, .wclk_unit_late, .wclk_settings_old, .wclk_settings_new, .route_old,
    .route_new, .wclk_switch_frame, .wclk_switch_pending, .mclk, .mclk_board_rst,
    .mclk_all_switched, .mclk_unit_late, .match_settings_old, .match_settings_new,
    .mclk_switch_frame, .mclk_switch_pending);

  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 40) $display("FAIL at %0t: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else fail(message);
  endtask

  task automatic check_value(input logic [31:0] got, input logic [31:0] expected,
                             input string name);
    if (got === expected) passed++;
    else fail($sformatf("%s reads %08h, expected %08h", name, got, expected));
  endtask

  // LINK STATUS AND SPY MODELS
  for (genvar hybrid = 0; hybrid < HYBRIDS; hybrid++) begin : links
    assign link_status[hybrid] = {8'(hybrid + 3), 8'(hybrid * 7), 8'(hybrid ^ 8'h5A), 7'(hybrid),
                                  1'(hybrid % 2)};
  end

  function automatic logic [8:0] spy_entry(input logic [4:0] link, input logic [11:0] address);
    return {address[0] ^ link[0], address[7:0] ^ {link, 3'b101}};
  endfunction

  logic [8:0] spy_pipe [6];
  always @(posedge clk) begin
    spy_pipe[0] <= spy_entry(spy_select, spy_address);
    for (int stage = 1; stage < 6; stage++) spy_pipe[stage] <= spy_pipe[stage - 1];
  end
  assign spy_data = spy_pipe[5];

  int freeze_pulses = 0;
  int release_pulses = 0;
  always @(posedge clk) begin
    if (spy_freeze_now) freeze_pulses++;
    if (spy_release) release_pulses++;
  end

  // UNITS OF THE DATA DOMAINS
  bit wclk_respond = 1;
  bit mclk_respond = 1;
  bit late_units = 0;
  int wclk_captures = 0;
  int mclk_captures = 0;
  bit wclk_pending_last = 0;
  bit mclk_pending_last = 0;

  always @(posedge wclk) begin
    if (wclk_switch_pending && !wclk_pending_last) wclk_captures++;
    wclk_pending_last <= wclk_switch_pending;
    if (!wclk_switch_pending || wclk_rst) begin
      wclk_all_switched <= 0;
      wclk_unit_late <= 0;
    end else if (wclk_respond && $urandom_range(0, 30) == 0) begin
      wclk_all_switched <= 1;
      wclk_unit_late <= late_units;
    end
  end

  always @(posedge mclk) begin
    if (mclk_switch_pending && !mclk_pending_last) mclk_captures++;
    mclk_pending_last <= mclk_switch_pending;
    if (!mclk_switch_pending) begin
      mclk_all_switched <= 0;
      mclk_unit_late <= 0;
    end else if (mclk_respond && $urandom_range(0, 30) == 0) begin
      mclk_all_switched <= 1;
      mclk_unit_late <= 0;
    end
  end

  // SPI MASTER
  real half_period = 100.0;  // SCK high and low time
  int  miso_enable_errors = 0;

  always @(spi_cs_n or spi_miso_enable) begin
    #0.5;
    if (spi_miso_enable !== !spi_cs_n) miso_enable_errors++;
  end

  task automatic spi_bit(input bit out, output bit in);
    spi_mosi = out;
    #(half_period);
    spi_sck = 1;
    in = spi_miso;
    #(half_period);
    spi_sck = 0;
  endtask

  // One transaction: command, address, then words written or read.
  task automatic spi_access(input bit read, input logic [15:0] address,
                            input logic [31:0] write_words [$], input int read_count,
                            output logic [31:0] read_words [$]);
    bit unused;
    bit in;
    logic [31:0] word;
    read_words.delete();
    #(half_period);
    spi_cs_n = 0;
    #(half_period);
    for (int index = 7; index >= 0; index--) spi_bit(index == 7 ? read : 1'b0, unused);
    for (int index = 15; index >= 0; index--) spi_bit(address[index], unused);
    if (read) begin
      for (int index = 0; index < 8; index++) spi_bit(1'b0, unused);
      for (int count = 0; count < read_count; count++) begin
        for (int index = 31; index >= 0; index--) begin
          spi_bit(1'b0, in);
          word[index] = in;
        end
        read_words.push_back(word);
      end
    end else begin
      foreach (write_words[count])
        for (int index = 31; index >= 0; index--) spi_bit(write_words[count][index], unused);
    end
    #(half_period);
    spi_cs_n = 1;
    #(2 * half_period);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    logic [31:0] none [$];
    words.push_back(value);
    spi_access(0, address, words, 0, none);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] none [$];
    logic [31:0] words [$];
    spi_access(1, address, none, 1, words);
    value = words[0];
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    read_register(address, value);
    check_value(value, expected, name);
  endtask

  // EXPECTED STAGED SETTINGS
  logic [31:0] staged [logic [15:0]];

  task automatic default_staged();
    staged.delete();
    staged[16'h0100] = 16;
    staged[16'h0101] = 512;
    staged[16'h0110] = 96;
    staged[16'h0111] = 320;
    staged[16'h0112] = 24;
    staged[16'h0113] = 21845;
    staged[16'h0114] = 43691;
    staged[16'h0115] = 512;
    staged[16'h0116] = 512;
    for (int hybrid = 0; hybrid < HYBRIDS; hybrid++)
      for (int bin = 0; bin < 12; bin++) staged[16'h0200 + 16 * hybrid + bin] = 7;
  endtask

  function automatic logic [31:0] staged_mask(input logic [15:0] address);
    case (address)
      16'h0100: return 32'h1F;
      16'h0101: return 32'h7FF;
      16'h0110: return 32'h7F;
      16'h0111, 16'h0112, 16'h0115, 16'h0116: return 32'hFFF;
      16'h0113, 16'h0114: return 32'hFFFF;
      default: return 32'h7;
    endcase
  endfunction

  function automatic wclk_settings_t expected_wclk();
    return '{cluster_max: staged[16'h0100][4:0], band: staged[16'h0101][10:0]};
  endfunction

  function automatic match_settings_t expected_match();
    return '{dx_window: staged[16'h0110][6:0], uv_window: staged[16'h0111][11:0],
             y_window: staged[16'h0112][11:0], ku: staged[16'h0113][15:0],
             kv: staged[16'h0114][15:0], su: staged[16'h0115][11:0], sv: staged[16'h0116][11:0]};
  endfunction

  function automatic bit route_matches(input logic [HYBRIDS-1:0][11:0][2:0] route);
    for (int hybrid = 0; hybrid < HYBRIDS; hybrid++)
      for (int bin = 0; bin < 12; bin++)
        if (route[hybrid][bin] != staged[16'h0200 + 16 * hybrid + bin][2:0]) return 0;
    return 1;
  endfunction

  task automatic check_staged_readback(input string when);
    logic [31:0] none [$];
    logic [31:0] words [$];
    int errors = 0;
    spi_access(1, 16'h0100, none, 2, words);
    for (int index = 0; index < 2; index++)
      if (words[index] !== staged[16'h0100 + index]) errors++;
    spi_access(1, 16'h0110, none, 7, words);
    for (int index = 0; index < 7; index++)
      if (words[index] !== staged[16'h0110 + index]) errors++;
    for (int hybrid = 0; hybrid < HYBRIDS; hybrid++) begin
      spi_access(1, 16'h0200 + 16 * hybrid, none, 16, words);
      for (int bin = 0; bin < 16; bin++)
        if (words[bin] !== (bin < 12 ? staged[16'h0200 + 16 * hybrid + bin] : 32'd0)) errors++;
    end
    check(errors == 0, $sformatf("%s: %0d staged registers read wrong", when, errors));
  endtask

  task automatic status(output logic [31:0] value);
    read_register(16'h0001, value);
  endtask

  task automatic wait_not_busy(input string when);
    logic [31:0] value;
    int tries = 0;
    do begin
      status(value);
      tries++;
    end while (value[1] && tries < 200);
    check(!value[1], $sformatf("%s: commit stays busy", when));
  endtask

  task automatic board_reset();
    rst = 1;
    board_rst = 1;
    wclk_rst = 1;
    wclk_board_rst = 1;
    mclk_board_rst = 1;
    repeat (4) @(posedge clk);
    rst <= 0;
    board_rst <= 0;
    @(posedge wclk);
    wclk_rst <= 0;
    wclk_board_rst <= 0;
    @(posedge mclk);
    mclk_board_rst <= 0;
    repeat (4) @(posedge clk);
  endtask

  // SCHEDULE
  initial begin
    logic [31:0] value;
    logic [31:0] words [$];
    logic [31:0] none [$];
    logic [31:0] identity;
    logic [31:0] burst [$];
    logic [15:0] unlisted [7];
    logic [31:0] match_values [7];
    int previous;
    unlisted = '{16'h000C, 16'h0050, 16'h0102, 16'h0117, 16'h020C, 16'h0380, 16'hFFFF};
    match_values = '{32'hFFFF_FF50, 32'h0000_0140, 32'h0000_1020, 32'h0001_1234, 32'h0000_F00D,
                     32'h0000_0333, 32'h0000_0444};
    identity = $test$plusargs("inject_error") ? 32'h42574332 : 32'h42574331;

    #0.5;
    board_reset();
    default_staged();

    // IDENTITY AND RESET VALUES
    expect_register(16'h0000, identity, "ID");
    write_register(16'h0000, 32'h0);
    expect_register(16'h0000, 32'h42574331, "ID after a write");
    repeat (50) @(posedge clk);
    status(value);
    check_value(value & 32'h1FF, {23'd0, 1'b0, 4'b1011, 4'b0001}, "STATUS after reset");
    expect_register(16'h0002, 32'h0, "STATUS_CLEAR");
    expect_register(16'h0003, 32'h0, "SOFT_RESET after reset");
    expect_register(16'h0005, 32'h0, "COMMIT after reset");
    expect_register(16'h0006, 32'h0, "SPY_CONTROL after reset");
    expect_register(16'h0007, 32'h0, "SPY_SELECT after reset");
    expect_register(16'h0008, 32'h0, "SPY_ADDRESS after reset");
    expect_register(16'h000B, 32'd60, "SKEW after reset");
    check(skew == 8'd60, $sformatf("skew output %0d after reset", skew));
    check(wclk_settings_old == WCLK_SETTINGS_DEFAULT && match_settings_old == MATCH_SETTINGS_DEFAULT
          && route_matches(route_old) && !wclk_switch_pending && !mclk_switch_pending,
          "active settings after board reset are not the defaults");
    check_staged_readback("after board reset");

    // STATUS AND SNAPSHOT REGISTERS
    pll_lock = 4'b0110;
    spy_frozen = 1;
    repeat (10) @(posedge clk);
    status(value);
    check_value(value & 32'h1F1, {23'd0, 1'b1, 4'b0110, 4'b0001}, "STATUS lock and frozen bits");
    expect_register(16'h0004, slot_number, "FRAME");
    spi_access(1, 16'h0010, none, HYBRIDS, words);
    foreach (words[hybrid]) check_value(words[hybrid], link_status[hybrid],
                                        $sformatf("LINK_STATUS %0d", hybrid));
    spi_access(1, 16'h0028, none, 2, words);
    check(words[0] == 0 && words[1] == 0, "addresses after LINK_STATUS read nonzero");

    // SOFT RESET
    write_register(16'h0003, 32'h1F);
    expect_register(16'h0003, 32'hF, "SOFT_RESET");
    check(soft_reset == 4'hF, $sformatf("soft_reset output %b", soft_reset));
    write_register(16'h0003, 32'h5);
    check(soft_reset == 4'h5, $sformatf("soft_reset output %b", soft_reset));
    write_register(16'h0003, 32'h0);
    check(soft_reset == 4'h0, $sformatf("soft_reset output %b", soft_reset));

    // SKEW
    write_register(16'h000B, 32'hA7);
    expect_register(16'h000B, 32'hA7, "SKEW");
    repeat (20) @(posedge wclk);
    check(skew == 8'hA7, $sformatf("skew output %h", skew));

    // SPY
    write_register(16'h0007, 32'd5);
    write_register(16'h0008, 32'd100);
    check(spy_select == 5 && spy_address == 100, "spy select or address outputs");
    expect_register(16'h0009, {23'd0, spy_entry(5, 100)}, "SPY_DATA");
    expect_register(16'h0008, 32'd101, "SPY_ADDRESS after a SPY_DATA read");
    expect_register(16'h0009, {23'd0, spy_entry(5, 101)}, "SPY_DATA next entry");
    expect_register(16'h000A, {18'd0, 1'b1, 1'b1, 12'h5A5}, "SPY_STATUS");
    write_register(16'h0006, 32'h3);
    expect_register(16'h0006, 32'h3, "SPY_CONTROL");
    repeat (10) @(posedge wclk);
    check(spy_freeze_on_error && spy_freeze_on_flag, "spy freeze enables not set");
    previous = freeze_pulses;
    write_register(16'h0006, 32'h7);
    repeat (30) @(posedge wclk);
    check(freeze_pulses == previous + 1, $sformatf("freeze now gave %0d pulses",
                                                 freeze_pulses - previous));
    expect_register(16'h0006, 32'h3, "SPY_CONTROL after freeze now");
    previous = release_pulses;
    write_register(16'h0006, 32'h8);
    repeat (30) @(posedge wclk);
    check(release_pulses == previous + 1, $sformatf("release gave %0d pulses",
                                                  release_pulses - previous));
    check(!spy_freeze_on_error && !spy_freeze_on_flag, "spy freeze enables not cleared");

    // UNLISTED ADDRESSES
    foreach (unlisted[index]) begin
      logic [15:0] address;
      address = unlisted[index];
      write_register(address, 32'hFFFF_FFFF);
      expect_register(address, 32'h0, $sformatf("unlisted address %04h", address));
    end

    // STAGED WRITES, BURST AND MASKS
    burst.delete();
    foreach (match_values[index]) burst.push_back(match_values[index]);
    spi_access(0, 16'h0110, burst, 0, words);
    for (int index = 0; index < 7; index++)
      staged[16'h0110 + index] = match_values[index] & staged_mask(16'h0110 + index);
    write_register(16'h0100, 32'd8);
    staged[16'h0100] = 8;
    write_register(16'h0101, 32'd1024);
    staged[16'h0101] = 1024;
    for (int bin = 3; bin < 6; bin++) begin
      write_register(16'h0200 + 16 * 5 + bin, 32'hE);
      staged[16'h0200 + 16 * 5 + bin] = 6;
    end
    write_register(16'h0200 + 16 * 23 + 11, 32'h1);
    staged[16'h0200 + 16 * 23 + 11] = 1;
    check_staged_readback("after staged writes");
    check(wclk_settings_old == WCLK_SETTINGS_DEFAULT && match_settings_old == MATCH_SETTINGS_DEFAULT,
          "staged writes changed the active settings");

    // COMMIT
    wclk_respond = 0;
    mclk_respond = 0;
    write_register(16'h0005, 32'h0001_2350);
    status(value);
    check(value[1], "commit not busy");
    repeat (20) @(posedge wclk);
    check(wclk_switch_pending && wclk_switch_frame == 32'h0001_2350 &&
          wclk_settings_new == expected_wclk() && route_matches(route_new),
          "wclk pending bank differs from the staged settings");
    check(mclk_switch_pending && mclk_switch_frame == 32'h0001_2350 &&
          match_settings_new == expected_match(),
          "mclk pending bank differs from the staged settings");

    // writes while busy are refused (second review, case 3)
    write_register(16'h0100, 32'd3);
    write_register(16'h0200, 32'd0);
    write_register(16'h0005, 32'h0001_9999);
    write_register(16'h0050, 32'h1);
    status(value);
    check(value[1] && value[2], $sformatf("STATUS %h: refused bit not set while busy", value));
    expect_register(16'h0100, staged[16'h0100], "CLUSTER_MAX after a refused write");
    expect_register(16'h0200, staged[16'h0200], "ROUTE after a refused write");
    expect_register(16'h0005, 32'h0001_2350, "COMMIT after a refused write");
    wclk_respond = 1;
    mclk_respond = 1;
    wait_not_busy("commit");
    check(wclk_settings_old == expected_wclk() && route_matches(route_old) &&
          match_settings_old == expected_match(), "active settings did not switch");
    check(wclk_captures == 1 && mclk_captures == 1,
          $sformatf("one commit gave %0d and %0d captures", wclk_captures, mclk_captures));
    status(value);
    check(value[2] && !value[3], $sformatf("STATUS %h after the commit", value));
    write_register(16'h0002, 32'h0);
    status(value);
    check(!value[2] && !value[3], $sformatf("STATUS %h after STATUS_CLEAR", value));

    // late commit
    late_units = 1;
    write_register(16'h0101, 32'd77);
    staged[16'h0101] = 77;
    write_register(16'h0005, 32'h0000_0010);
    wait_not_busy("late commit");
    late_units = 0;
    status(value);
    check(value[3] && !value[2], $sformatf("STATUS %h after a late commit", value));
    write_register(16'h0002, 32'h0);
    status(value);
    check(!value[3], "late bit survives STATUS_CLEAR");

    // RCLK RESET ALONE, IN A COMMIT, AND AN ACCESS IN THE FIRST CYCLE AFTER IT
    write_register(16'h0003, 32'h2);
    write_register(16'h0007, 32'h9);
    write_register(16'h0006, 32'h1);
    wclk_respond = 0;
    mclk_respond = 0;
    write_register(16'h0101, 32'd99);
    staged[16'h0101] = 99;
    write_register(16'h0005, 32'h0000_0400);
    write_register(16'h0100, 32'd1);
    repeat (20) @(posedge clk);
    #3;
    rst = 1;
    repeat (3) @(posedge clk);
    rst <= 0;
    repeat (2) @(posedge clk);
    status(value);
    check(!value[1] && !value[2] && !value[3], $sformatf("STATUS %h after the rclk reset", value));
    expect_register(16'h0003, 32'h0, "SOFT_RESET after the rclk reset");
    check(soft_reset == 0, "soft_reset output after the rclk reset");
    expect_register(16'h0007, 32'h0, "SPY_SELECT after the rclk reset");
    expect_register(16'h0006, 32'h1, "SPY_CONTROL after the rclk reset");
    expect_register(16'h000B, 32'hA7, "SKEW after the rclk reset");
    expect_register(16'h0005, 32'h0000_0400, "COMMIT after the rclk reset");
    check_staged_readback("after the rclk reset");
    wclk_respond = 1;
    mclk_respond = 1;
    repeat (400) @(posedge wclk);
    check(wclk_settings_old == expected_wclk() && match_settings_old == expected_match() &&
          !wclk_switch_pending && !mclk_switch_pending,
          "commit in flight at the rclk reset did not complete");

    // a transaction that starts in the first rclk cycle after the reset ends
    rst = 1;
    repeat (3) @(posedge clk);
    rst <= 0;
    spi_cs_n = 0;
    begin
      bit unused;
      bit in;
      logic [31:0] word;
      #(half_period);
      for (int index = 7; index >= 0; index--) spi_bit(index == 7, unused);
      for (int index = 15; index >= 0; index--) spi_bit(1'b0, unused);
      for (int index = 0; index < 8; index++) spi_bit(1'b0, unused);
      for (int index = 31; index >= 0; index--) begin
        spi_bit(1'b0, in);
        word[index] = in;
      end
      #(half_period);
      spi_cs_n = 1;
      #(2 * half_period);
      check_value(word, 32'h42574331, "ID read starting in the first cycle after the rclk reset");
    end

    // FULL SCK RATE, PHASE UNRELATED TO RCLK
    half_period = 80.0;
    for (int step = 0; step < 16; step++) begin
      #(7.3 * step);
      expect_register(16'h0000, 32'h42574331, "ID at 6.25 MHz");
      expect_register(16'h000B, 32'hA7, "SKEW at 6.25 MHz");
    end
    half_period = 100.0;

    check(miso_enable_errors == 0, $sformatf("miso enable differs from cs_n %0d times",
                                             miso_enable_errors));
    $display("register_bus: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL watchdog");
    $display("register_bus: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end
endmodule
