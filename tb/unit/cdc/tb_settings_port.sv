// Settings port: capture of a stable staged bus, bank switch, acknowledge and one-side resets.
`timescale 1ns / 1ps
module tb_settings_port;

  localparam int               WIDTH   = 40;
  localparam logic [WIDTH-1:0] DEFAULT = 40'hA5_0F0F_1234;

  logic src_clk = 0;
  logic dst_clk = 0;
  real  src_delay, dst_delay;
  always begin
    src_delay = 19.8 + $urandom_range(0, 400) / 1000.0;
    #(src_delay) src_clk = ~src_clk;
  end
  always begin
    dst_delay = 5.456 + $urandom_range(0, 200) / 1000.0;
    #(dst_delay) dst_clk = ~dst_clk;
  end

  // DUT
  logic             src_rst = 0;
  logic [WIDTH-1:0] staged = '0;
  logic [31:0]      commit_frame = '0;
  logic             commit = 0;
  logic             busy;
  logic             done;
  logic             late;
  logic             dst_board_rst = 0;
  logic             all_switched = 0;
  logic             unit_late = 0;
  logic [WIDTH-1:0] bank_old;
  logic [WIDTH-1:0] bank_new;
  logic [31:0]      switch_frame;
  logic             switch_pending;

  settings_port #(.WIDTH(WIDTH), .DEFAULT(DEFAULT), .SETTLE(4)) dut (
    .src_clk, .src_rst, .staged, .commit_frame, .commit, .busy, .done, .late,
    .dst_clk, .dst_board_rst, .all_switched, .unit_late, .bank_old, .bank_new, .switch_frame,
    .switch_pending);

  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) $display("FAIL at %0t: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else fail(message);
  endtask

  // MONITORS
  logic [WIDTH-1:0] committed [$];
  int   dones = 0;
  int   lates = 0;
  int   captures = 0;
  int   pending_cycles = 0;
  int   shortest_pending = 1000;
  bit   pending_last = 0;
  logic [WIDTH-1:0] new_last;
  logic [WIDTH-1:0] old_last;

  always @(posedge src_clk) begin
    if (done) dones++;
    if (late) lates++;
    if (late && !done) fail("late without done");
  end

  always @(posedge dst_clk) begin
    if (switch_pending && !pending_last) begin
      captures++;
      pending_cycles = 0;
      if (committed.size() == 0 || bank_new != committed[$])
        fail($sformatf("bank_new %h is not the committed value", bank_new));
    end
    if (switch_pending) pending_cycles++;
    if (!switch_pending && pending_last) begin
      if (pending_cycles < shortest_pending) shortest_pending = pending_cycles;
      if (bank_old != new_last) fail($sformatf("bank_old %h did not take bank_new %h", bank_old,
                                               new_last));
    end
    if (switch_pending && pending_last && bank_new != new_last)
      fail("bank_new changed during a pending switch");
    if (switch_pending && pending_last && bank_old != old_last)
      fail("bank_old changed during a pending switch");
    pending_last <= switch_pending;
    new_last <= bank_new;
    old_last <= bank_old;
  end

  // Units answer a pending switch after a random delay and drop the flag when it clears.
  bit units_respond = 1;
  bit late_units = 0;
  always @(posedge dst_clk) begin
    if (!switch_pending) begin
      all_switched <= 0;
      unit_late <= 0;
    end else if (units_respond && $urandom_range(0, 19) == 0) begin
      all_switched <= 1;
      unit_late <= late_units;
    end
  end

  task automatic commit_settings(input logic [WIDTH-1:0] value, input logic [31:0] frame);
    @(posedge src_clk);
    staged <= value;
    commit_frame <= frame;
    @(posedge src_clk);
    commit <= 1;
    committed.push_back(value);
    @(posedge src_clk);
    commit <= 0;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    @(posedge src_clk);
    while (busy && cycles < 2000) begin
      @(posedge src_clk);
      cycles++;
    end
    check(!busy, "commit stays busy");
  endtask

  initial begin
    logic [WIDTH-1:0] value;
    int previous;
    bit inject;
    inject = $test$plusargs("inject_error");

    // board reset
    #0.5;
    src_rst = 1;
    dst_board_rst = 1;
    repeat (4) @(posedge src_clk);
    src_rst <= 0;
    @(posedge dst_clk);
    dst_board_rst <= 0;
    repeat (10) @(posedge src_clk);
    check(bank_old == (inject ? ~DEFAULT : DEFAULT) && !switch_pending && !busy,
          $sformatf("after board reset bank_old %h, pending %b, busy %b", bank_old,
                    switch_pending, busy));

    // plain commits with and without late units
    for (int step = 0; step < 20; step++) begin
      value = {$urandom, $urandom};
      late_units = (step % 4 == 3);
      previous = lates;
      commit_settings(value, $urandom);
      @(posedge src_clk);
      check(busy, "busy not set by a commit");
      wait (switch_pending);
      #1;
      check(switch_frame == commit_frame, $sformatf("switch_frame %h, committed %h",
                                                    switch_frame, commit_frame));
      wait_idle();
      repeat (3) @(posedge src_clk);
      check(bank_old == value && !switch_pending, $sformatf("bank_old %h after commit of %h",
                                                            bank_old, value));
      check((lates - previous) == (late_units ? 1 : 0), "late pulse does not follow unit_late");
    end
    check(dones == 20 && captures == 20, $sformatf("20 commits gave %0d captures, %0d done",
                                                   captures, dones));
    late_units = 0;

    // all_switched already high at the capture is ignored for the settle cycles
    units_respond = 0;
    force all_switched = 1;
    commit_settings({$urandom, $urandom}, 32'h10);
    wait_idle();
    release all_switched;
    units_respond = 1;
    check(shortest_pending >= 4, $sformatf("switch completed after %0d cycles",
                                           shortest_pending));

    // commit while busy is ignored
    units_respond = 0;
    previous = captures;
    commit_settings({$urandom, $urandom}, 32'h20);
    repeat (20) @(posedge src_clk);
    @(posedge src_clk);
    commit <= 1;
    @(posedge src_clk);
    commit <= 0;
    units_respond = 1;
    wait_idle();
    repeat (40) @(posedge src_clk);
    check(captures == previous + 1, $sformatf("commit while busy gave %0d captures",
                                            captures - previous));

    // source reset during a switch: busy clears, the switch completes, a new commit waits
    for (int step = 0; step < 6; step++) begin
      units_respond = 0;
      value = {$urandom, $urandom};
      commit_settings(value, 32'h100 + step);
      wait (switch_pending);
      repeat ($urandom_range(0, 5)) @(posedge src_clk);
      #3.1;
      src_rst = 1;
      repeat (3) @(posedge src_clk);
      src_rst <= 0;
      @(posedge src_clk);
      check(!busy, "busy survives the source reset");
      // a commit in the first cycle after the reset
      committed.push_back({$urandom, $urandom});
      staged <= committed[$];
      commit_frame <= 32'h200 + step;
      commit <= 1;
      @(posedge src_clk);
      commit <= 0;
      repeat (30) @(posedge src_clk);
      check(switch_pending && bank_new == value, "switch in progress lost by the source reset");
      units_respond = 1;
      wait (!switch_pending);
      #1;
      check(bank_old == value, "switch in progress did not complete");
      wait_idle();
      repeat (5) @(posedge src_clk);
      check(bank_old == committed[$] && !switch_pending,
            "commit made in the first cycle after the reset did not complete");
    end

    // board reset of the destination
    @(posedge dst_clk);
    dst_board_rst <= 1;
    repeat (3) @(posedge dst_clk);
    dst_board_rst <= 0;
    repeat (4) @(posedge dst_clk);
    check(bank_old == DEFAULT && !switch_pending, "destination board reset keeps the banks");

    $display("settings_port: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("settings_port: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end
endmodule
