// Synchronisers, reset release, pulse and bus handshakes under unrelated clocks and resets.
`timescale 1ns / 1ps
module tb_cdc_handshake;

  logic src_clk = 0;
  logic dst_clk = 0;
  real src_delay, dst_delay;
  always begin
    src_delay = 19.8 + $urandom_range(0, 400) / 1000.0;  // rclk
    #(src_delay) src_clk = ~src_clk;
  end
  always begin
    dst_delay = 5.456 + $urandom_range(0, 200) / 1000.0;
    #(dst_delay) dst_clk = ~dst_clk;
  end

  int passed = 0;
  int failed = 0;
  bit inject = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) $display("FAIL at %0t: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else fail(message);
  endtask

  // SYNC_BIT
  logic       sync_rst = 1;
  logic [1:0] sync_in = 2'b00;
  logic [1:0] sync_out;

  sync_bit #(.WIDTH(2), .RESET_VALUE(2'b10)) sync (
    .clk(dst_clk), .rst(sync_rst), .async_in(sync_in), .sync_out);

  // RESET_SYNC
  logic async_rst = 1;
  logic domain_rst;

  reset_sync #(.STAGES(3)) reset_release (.clk(dst_clk), .async_rst, .rst(domain_rst));

  // PULSE_SYNC
  logic pulse_src_rst = 1;
  logic pulse_dst_rst = 1;
  logic src_pulse = 0;
  logic src_busy;
  logic dst_pulse;

  pulse_sync pulse (
    .src_clk, .src_rst(pulse_src_rst), .src_pulse, .src_busy,
    .dst_clk, .dst_rst(pulse_dst_rst), .dst_pulse);

  // BUS_HANDSHAKE
  logic        bus_src_rst = 1;
  logic        bus_dst_rst = 1;
  logic        src_valid = 0;
  logic        src_ready;
  logic [31:0] src_data = '0;
  logic        dst_valid;
  logic [31:0] dst_data;

  bus_handshake #(.WIDTH(32), .RESET_VALUE(32'h0000_003C)) bus (
    .src_clk, .src_rst(bus_src_rst), .src_valid, .src_ready, .src_data,
    .dst_clk, .dst_rst(bus_dst_rst), .dst_valid, .dst_data);

  // SYNC_BIT CHECKS
  task automatic test_sync_bit();
    int edges;
    sync_rst = 1;
    @(posedge dst_clk);
    #0.1;
    check(sync_out == 2'b10, $sformatf("sync_bit reset value %b", sync_out));
    @(negedge dst_clk);
    sync_rst = 0;
    repeat (4) @(posedge dst_clk);
    for (int step = 0; step < 40; step++) begin
      logic [1:0] value;
      value = sync_in ^ 2'($urandom_range(1, 3));
      #($urandom_range(0, 9000) / 1000.0);
      sync_in = value;
      edges = 0;
      while (sync_out != value && edges < 6) begin
        @(posedge dst_clk);
        #0.1;
        edges++;
      end
      check(sync_out == value && edges >= 2 && edges <= 3,
            $sformatf("sync_bit took %0d edges", edges));
      repeat (3) @(posedge dst_clk);
    end
  endtask

  // RESET_SYNC CHECKS
  task automatic test_reset_sync();
    int edges;
    for (int step = 0; step < 10; step++) begin
      @(posedge dst_clk);
      #(1.3 + step * 0.3);
      async_rst = 1;
      #0.01;
      check(domain_rst === 1'b1, "reset_sync did not assert without a clock edge");
      repeat (4) @(posedge dst_clk);
      @(negedge dst_clk);
      async_rst = 0;
      edges = 0;
      while (domain_rst && edges < 8) begin
        @(posedge dst_clk);
        #0.1;
        edges++;
      end
      check(edges == 3, $sformatf("reset_sync released after %0d edges, not 3", edges));
    end
  endtask

  // PULSE_SYNC CHECKS
  int dst_pulses = 0;
  bit dst_pulse_last = 0;
  always @(posedge dst_clk) begin
    if (dst_pulse) begin
      dst_pulses++;
      if (dst_pulse_last) fail("dst_pulse longer than one cycle");
    end
    if (pulse_dst_rst && dst_pulse) fail("dst_pulse in reset");
    dst_pulse_last <= dst_pulse;
  end

  task automatic send_pulse();
    @(posedge src_clk);
    while (src_busy) @(posedge src_clk);
    src_pulse <= 1;
    @(posedge src_clk);
    src_pulse <= 0;
  endtask

  task automatic test_pulse_sync();
    int sent;
    pulse_src_rst = 0;
    pulse_dst_rst = 0;
    repeat (10) @(posedge src_clk);
    check(dst_pulses == 0, "dst_pulse out of reset without a source pulse");
    dst_pulses = 0;
    sent = 0;
    for (int step = 0; step < 50; step++) begin
      send_pulse();
      sent++;
      repeat ($urandom_range(0, 3)) @(posedge src_clk);
    end
    repeat (20) @(posedge src_clk);
    check(dst_pulses == sent + inject, $sformatf("pulse_sync: %0d sent, %0d arrived", sent,
                                                 dst_pulses));
    check(!src_busy, "pulse_sync stays busy");

    // resets of either side alone while a pulse is under way, then a pulse in the first cycle
    for (int step = 0; step < 20; step++) begin
      fork
        send_pulse();
        begin
          repeat ($urandom_range(0, 4)) @(posedge dst_clk);
          #1.7;
          if (step % 2) pulse_src_rst = 1; else pulse_dst_rst = 1;
          repeat ($urandom_range(1, 6)) @(posedge src_clk);
          pulse_src_rst <= 0;
          pulse_dst_rst <= 0;
        end
      join
      repeat (20) @(posedge src_clk);
      check(!src_busy, "pulse_sync left busy after a reset");
      dst_pulses = 0;
      send_pulse();
      repeat (20) @(posedge src_clk);
      check(dst_pulses == 1, $sformatf("pulse after a reset arrived %0d times", dst_pulses));
    end
  endtask

  // BUS_HANDSHAKE CHECKS
  logic [31:0] delivered [$];
  always @(posedge dst_clk) begin
    if (dst_valid && !bus_dst_rst) delivered.push_back(dst_data);
    if (bus_dst_rst && dst_valid) fail("dst_valid in reset");
  end

  task automatic send_word(input logic [31:0] value);
    @(posedge src_clk);
    src_valid <= 1;
    src_data <= value;
    do @(posedge src_clk); while (!src_ready);
    src_valid <= 0;
    src_data <= 32'hDEAD_BEEF;  // the source may change its bus after the transfer
  endtask

  task automatic test_bus_handshake();
    logic [31:0] sent [$];
    logic [31:0] value;
    int first;
    @(negedge dst_clk);
    bus_src_rst = 0;
    bus_dst_rst = 0;
    repeat (6) @(posedge dst_clk);
    #0.1;
    check(dst_data == 32'h0000_003C, $sformatf("bus_handshake reset value %h", dst_data));
    delivered.delete();
    for (int step = 0; step < 60; step++) begin
      value = $urandom;
      sent.push_back(value);
      send_word(value);
      repeat ($urandom_range(0, 4)) @(posedge src_clk);
    end
    repeat (20) @(posedge src_clk);
    if (inject) sent[3] = ~sent[3];
    check(delivered.size() == sent.size(), $sformatf("bus_handshake: %0d sent, %0d delivered",
                                                     sent.size(), delivered.size()));
    foreach (sent[index])
      if (index < delivered.size())
        check(delivered[index] == sent[index], $sformatf("word %0d: %h arrived as %h", index,
                                                          sent[index], delivered[index]));

    // a reset of either side in mid-transfer leaves neither side waiting, and nothing but a
    // sent word ever arrives
    for (int step = 0; step < 20; step++) begin
      delivered.delete();
      value = $urandom;
      fork
        begin
          @(posedge src_clk);
          src_valid <= 1;
          src_data <= value;
          do @(posedge src_clk); while (!src_ready && !bus_src_rst);
          src_valid <= 0;
        end
        begin
          repeat ($urandom_range(0, 6)) @(posedge dst_clk);
          #0.9;
          if (step % 2) bus_src_rst = 1; else bus_dst_rst = 1;
          repeat ($urandom_range(1, 6)) @(posedge src_clk);
          bus_src_rst <= 0;
          bus_dst_rst <= 0;
        end
      join
      repeat (30) @(posedge src_clk);
      foreach (delivered[index])
        check(delivered[index] == value, $sformatf("word %h arrived as %h", value,
                                                   delivered[index]));
      delivered.delete();
      value = $urandom;
      send_word(value);
      repeat (30) @(posedge src_clk);
      check(delivered.size() == 1 && delivered[0] == value,
            $sformatf("word after a reset arrived %0d times", delivered.size()));
    end
  endtask

  initial begin
    inject = $test$plusargs("inject_error");
    #100;
    test_sync_bit();
    test_reset_sync();
    test_pulse_sync();
    test_bus_handshake();
    $display("cdc_handshake: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("cdc_handshake: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end
endmodule
