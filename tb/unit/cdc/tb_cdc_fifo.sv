// Crossing FIFO under unrelated jittered clocks, one-side resets and the stale-pointer case.
`timescale 1ns / 1ps
module tb_cdc_fifo;

  int passed [3];
  int failed [3];
  bit done [3];

  fifo_bench #(.DEPTH(64),  .WRITE_HALF(5.000), .READ_HALF(5.556), .INDEX(0)) bench_64 (
    .passed(passed[0]), .failed(failed[0]), .done(done[0]));
  fifo_bench #(.DEPTH(16),  .WRITE_HALF(5.556), .READ_HALF(4.000), .INDEX(1)) bench_16 (
    .passed(passed[1]), .failed(failed[1]), .done(done[1]));
  fifo_bench #(.DEPTH(512), .WRITE_HALF(4.000), .READ_HALF(5.556), .INDEX(2)) bench_512 (
    .passed(passed[2]), .failed(failed[2]), .done(done[2]));

  initial begin
    int total_passed, total_failed;
    wait (done.and());
    total_passed = passed.sum();
    total_failed = failed.sum();
    $display("cdc_fifo: %0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL watchdog: simulation did not finish");
    $display("cdc_fifo: 0 passed, 1 failed");
    $fatal(1);
  end
endmodule

// One FIFO with its own clocks, writer, reader and reset schedule.
module fifo_bench #(
  parameter int  DEPTH      = 64,
  parameter real WRITE_HALF = 5.0,
  parameter real READ_HALF  = 5.556,
  parameter int  INDEX      = 0
) (
  output int passed,
  output int failed,
  output bit done
);
  localparam int ADDR = $clog2(DEPTH);

  // CLOCKS WITH JITTER
  logic wr_clk = 0;
  logic rd_clk = 0;
  real write_delay, read_delay;
  always begin
    write_delay = WRITE_HALF - 0.2 + $urandom_range(0, 400) / 1000.0;
    #(write_delay) wr_clk = ~wr_clk;
  end
  always begin
    read_delay = READ_HALF - 0.2 + $urandom_range(0, 400) / 1000.0;
    #(read_delay) rd_clk = ~rd_clk;
  end

  // DUT
  logic            wr_rst = 0;
  logic            wr_valid = 0;
  logic            wr_ready;
  logic [35:0]     wr_data = '0;
  logic [ADDR:0]   wr_space;
  logic            wr_flushed;
  logic            rd_rst = 0;
  logic            rd_valid;
  logic            rd_ready = 0;
  logic [35:0]     rd_data;
  logic [ADDR:0]   rd_count;
  logic            rd_flushed;

  cdc_fifo #(.WIDTH(36), .DEPTH(DEPTH)) dut (
    .wr_clk, .wr_rst, .wr_valid, .wr_ready, .wr_data, .wr_space, .wr_flushed,
    .rd_clk, .rd_rst, .rd_valid, .rd_ready, .rd_data, .rd_count, .rd_flushed);

  task automatic fail(input string message);
    failed++;
    if (failed <= 10 || $test$plusargs("verbose")) $display("FAIL depth %0d at %0t: %s", DEPTH, $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else fail(message);
  endtask

  // Every offer carries a new serial number. The writer keeps the acceptance order and time of
  // each serial and which acceptances were the first after the write port opened.
  int        serial = 0;
  int        accepted = 0;
  int        accept_index [int];
  realtime   accept_time [int];
  bit        first_after_open [int];
  int        last_accepted = -1;
  int        write_rate = 7;     // out of 10
  int        read_rate = 7;
  bit        writing = 0;
  bit        reading = 1;
  int        read_total = 0;
  realtime   last_reset = 0;
  realtime   flush_reset = 0;
  int        last_read = -1;
  bit        read_flush_seen = 0;
  bit        write_open = 0;
  bit        read_open = 0;
  bit        open_pending = 0;
  int        write_flushes = 0;
  int        read_flushes = 0;
  int        corrupt = -1;
  int        capacity = 0;
  int        fill_start = 0;
  int        manual_offers = 0;
  bit        counting = 0;       // no flush yet, so every accepted entry is held or read

  initial if ($test$plusargs("inject_error") && INDEX == 0) corrupt = 100;

  task automatic offer();
    wr_valid <= 1;
    wr_data <= 36'(serial);
    serial++;
  endtask

  // a reset that rises at the clock edge itself is not checked at that edge
  bit read_reset_settled = 0;
  bit write_reset_settled = 0;
  always @(negedge rd_clk) read_reset_settled = rd_rst;
  always @(negedge wr_clk) write_reset_settled = wr_rst;

  // WRITER
  always @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      write_open <= 0;
    end else begin
      if (counting && capacity > 0 && wr_space > capacity - (accepted - read_total))
        fail($sformatf("wr_space %0d above the %0d free entries", wr_space,
                       capacity - (accepted - read_total)));
      if (wr_flushed) begin
        write_open <= 1;
        write_flushes++;
        open_pending = 1;
      end
      if (wr_valid && wr_ready) begin
        if (!write_open && !wr_flushed) fail("write accepted before the port opened");
        accept_index[int'(wr_data)] = accepted;
        accept_time[int'(wr_data)] = $realtime;
        first_after_open[int'(wr_data)] = open_pending;
        open_pending = 0;
        last_accepted = int'(wr_data);
        accepted++;
        wr_valid <= 0;
      end
      if (!write_open && !wr_flushed && wr_space != 0) fail("wr_space not zero while closed");
      if (write_open && (wr_space != 0) != wr_ready)
        fail($sformatf("wr_ready %b with wr_space %0d", wr_ready, wr_space));
      if ((!wr_valid || wr_ready) && manual_offers > 0) begin
        offer();
        manual_offers--;
      end else if (writing && (!wr_valid || wr_ready) && $urandom_range(0, 9) < write_rate) begin
        offer();
      end
    end
  end

  always @(posedge wr_clk) if (write_reset_settled && wr_rst && wr_ready) fail("wr_ready high in reset");

  // READER
  always @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      read_open <= 0;
    end else begin
      if (counting && rd_count > accepted - read_total)
        fail($sformatf("rd_count %0d above the %0d entries held", rd_count,
                       accepted - read_total));
      if (rd_flushed) begin
        read_open <= 1;
        read_flushes++;
        read_flush_seen = 1;
        flush_reset = last_reset;
      end
      if (rd_valid && rd_ready) begin
        int value;
        value = int'(rd_data);
        if (read_total == corrupt) value = value ^ 1;
        read_total++;
        if (!read_open && !rd_flushed) fail("read before the port opened");
        if (!accept_index.exists(value)) begin
          fail($sformatf("entry %0d was never written", value));
        end else if (read_flush_seen) begin
          if (accept_time[value] < flush_reset)
            fail($sformatf("stale entry %0d read after a flush", value));
          else if (!first_after_open[value])
            fail($sformatf("entry %0d after a flush is not the first written after it", value));
          else passed++;
        end else if (last_read < 0 || accept_index[value] != accept_index[last_read] + 1) begin
          fail($sformatf("entry %0d follows %0d", value, last_read));
        end else passed++;
        read_flush_seen = 0;
        last_read = value;
      end
      if (!read_open && !rd_flushed && (rd_count != 0 || rd_valid))
        fail("rd_count or rd_valid set while closed");
      rd_ready <= reading && $urandom_range(0, 9) < read_rate;
    end
  end

  always @(posedge rd_clk) if (read_reset_settled && rd_rst && rd_valid) fail("rd_valid high in reset");

  // RESETS
  task automatic reset_write(input int cycles);
    last_reset = $realtime;
    wr_rst = 1;
    repeat (cycles) @(posedge wr_clk);
    wr_rst <= 0;
  endtask

  task automatic reset_read(input int cycles);
    last_reset = $realtime;
    rd_rst = 1;
    repeat (cycles) @(posedge rd_clk);
    rd_rst <= 0;
  endtask

  task automatic settle();
    // both ports open and no flush handshake left
    fork
      begin
        repeat (2) @(posedge wr_clk);
        wait (write_open);
      end
      begin
        repeat (2) @(posedge rd_clk);
        wait (read_open);
      end
    join
  endtask

  task automatic drain();
    writing = 0;
    reading = 1;
    read_rate = 10;
    repeat (20) @(posedge wr_clk);
    wait ((!wr_valid && manual_offers == 0) || wr_rst);
    repeat (DEPTH + 40) @(posedge rd_clk);
    read_rate = 7;
  endtask

  // SCHEDULE
  initial begin
    int flushes_before;
    passed = 0;
    failed = 0;
    done = 0;
    // raise the resets after time zero so that the reset edge is seen
    #0.5;
    wr_rst = 1;
    rd_rst = 1;
    #(37.0 * INDEX + 3.3);
    fork
      begin repeat (4) @(posedge wr_clk); wr_rst <= 0; end
      begin repeat (6) @(posedge rd_clk); rd_rst <= 0; end
    join
    settle();
    check(write_flushes == 1 && read_flushes == 1, "one flushed pulse per side after start");

    // plain traffic
    counting = 1;
    writing = 1;
    reading = 1;
    repeat (20 * DEPTH + 4000) @(posedge wr_clk);
    drain();
    check(last_read == last_accepted && last_read > 1000,
          $sformatf("traffic lost entries: wrote up to %0d, read up to %0d", last_accepted,
                    last_read));

    // fill and check the counts, which must agree with the entries held
    reading = 0;
    writing = 1;
    write_rate = 10;
    fill_start = accepted;
    repeat (DEPTH + 50) @(posedge wr_clk);
    writing = 0;
    repeat (20) @(posedge wr_clk);
    capacity = accepted - fill_start;
    @(posedge wr_clk);
    check(wr_space == 0 && !wr_ready, $sformatf("full FIFO shows wr_space %0d", wr_space));
    check(capacity >= DEPTH, $sformatf("FIFO of depth %0d holds only %0d", DEPTH, capacity));
    @(posedge rd_clk);
    check(rd_count == capacity, $sformatf("full FIFO shows rd_count %0d of %0d", rd_count,
                                          capacity));
    write_rate = 7;
    drain();
    @(posedge wr_clk);
    check(wr_space == DEPTH, $sformatf("empty FIFO shows wr_space %0d", wr_space));
    counting = 0;

    // stale pointer: 30 entries written and read, then the write side resets alone
    reading = 1;
    flushes_before = read_total;
    manual_offers = 30;
    wait (manual_offers == 0);
    drain();
    check(read_total == flushes_before + 30 && last_read == last_accepted,
          $sformatf("%0d of 30 entries written after a fill and drain were read",
                    read_total - flushes_before));
    flushes_before = read_flushes;
    @(negedge wr_clk);
    reset_write(5);
    settle();
    check(read_flushes == flushes_before + 1, "read side not flushed by a write reset");
    reading = 1;
    repeat (300) @(posedge rd_clk);
    check(read_total > 0 && !rd_valid && rd_count == 0,
          $sformatf("idle FIFO after a write reset shows %0d entries", rd_count));

    // each side alone and both, in mid-traffic, with a transfer offered in the first cycle
    for (int round = 0; round < 60; round++) begin
      int side;
      writing = 1;
      reading = 1;
      write_rate = $urandom_range(3, 10);
      read_rate = $urandom_range(3, 10);
      repeat ($urandom_range(10, 4 * DEPTH)) @(posedge wr_clk);
      #($urandom_range(0, 9000) / 1000.0);
      side = round % 3;
      fork
        if (side != 1) reset_write($urandom_range(1, 40));
        if (side != 0) reset_read($urandom_range(1, 40));
      join
      if (side != 1) begin
        // the writer offers in the first cycle after its reset; acceptance waits for the port
        @(posedge wr_clk);
      end
      settle();
      repeat ($urandom_range(10, 2 * DEPTH)) @(posedge rd_clk);
    end
    drain();
    check(last_read == last_accepted,
          $sformatf("entries lost after the resets: wrote up to %0d, read up to %0d",
                    last_accepted, last_read));
    check(write_flushes == read_flushes,
          $sformatf("flushed pulses differ: write %0d, read %0d", write_flushes, read_flushes));
    $display("measure depth %0d: capacity %0d, %0d written, %0d read, %0d flushes", DEPTH,
             capacity, accepted, read_total, read_flushes);
    done = 1;
  end
endmodule
