// Unit testbench of one link receiver fed by a serial 8b/10b source at 400 Mb/s.
`timescale 1ps / 1ps
`ifndef DELAY_CELL
`define DELAY_CELL dut.delay
`endif
module tb_link_rx;

  localparam int  BIT_PS      = 2500;
  localparam int  TAP_PS      = 25;
  localparam int  MARGIN_PS   = 500;       // least distance from a data edge to a sampling edge
  localparam int  JITTER_PS   = 80;
  localparam time REALIGN_MAX = 50_000_000;
  localparam logic [7:0] K_IDLE = 8'hBC;
  localparam logic [7:0] K_EOF  = 8'hDC;

  logic       eclk = 1'b0;
  logic       clk;
  logic       rst = 1'b1;
  logic       serial = 1'b0;

  logic       char_valid, char_k, char_error, aligned;
  logic [7:0] char_data;
  logic [6:0] delay_tap;
  logic [7:0] code_errors, realignments;

  // CLOCKS
  // wclk is the edge clock divided by two, as on the board.
  always #(BIT_PS) eclk = !eclk;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk));

  link_rx dut (.*);

  // CHECK COUNTING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // 8B/10B ENCODER
  // Codes are abcdei fghj with a in bit 9, sent first. Each table gives the code for a
  // negative running disparity and for a positive one.
  function automatic logic [11:0] six(input logic [4:0] x);
    case (x)
      5'd0:  return {6'b100111, 6'b011000};
      5'd1:  return {6'b011101, 6'b100010};
      5'd2:  return {6'b101101, 6'b010010};
      5'd3:  return {6'b110001, 6'b110001};
      5'd4:  return {6'b110101, 6'b001010};
      5'd5:  return {6'b101001, 6'b101001};
      5'd6:  return {6'b011001, 6'b011001};
      5'd7:  return {6'b111000, 6'b000111};
      5'd8:  return {6'b111001, 6'b000110};
      5'd9:  return {6'b100101, 6'b100101};
      5'd10: return {6'b010101, 6'b010101};
      5'd11: return {6'b110100, 6'b110100};
      5'd12: return {6'b001101, 6'b001101};
      5'd13: return {6'b101100, 6'b101100};
      5'd14: return {6'b011100, 6'b011100};
      5'd15: return {6'b010111, 6'b101000};
      5'd16: return {6'b011011, 6'b100100};
      5'd17: return {6'b100011, 6'b100011};
      5'd18: return {6'b010011, 6'b010011};
      5'd19: return {6'b110010, 6'b110010};
      5'd20: return {6'b001011, 6'b001011};
      5'd21: return {6'b101010, 6'b101010};
      5'd22: return {6'b011010, 6'b011010};
      5'd23: return {6'b111010, 6'b000101};
      5'd24: return {6'b110011, 6'b001100};
      5'd25: return {6'b100110, 6'b100110};
      5'd26: return {6'b010110, 6'b010110};
      5'd27: return {6'b110110, 6'b001001};
      5'd28: return {6'b001110, 6'b001110};
      5'd29: return {6'b101110, 6'b010001};
      5'd30: return {6'b011110, 6'b100001};
      default: return {6'b101011, 6'b010100};
    endcase
  endfunction

  function automatic logic [7:0] four_data(input logic [2:0] y);
    case (y)
      3'd0: return {4'b1011, 4'b0100};
      3'd1: return {4'b1001, 4'b1001};
      3'd2: return {4'b0101, 4'b0101};
      3'd3: return {4'b1100, 4'b0011};
      3'd4: return {4'b1101, 4'b0010};
      3'd5: return {4'b1010, 4'b1010};
      3'd6: return {4'b0110, 4'b0110};
      default: return {4'b1110, 4'b0001};
    endcase
  endfunction

  function automatic logic [7:0] four_control(input logic [2:0] y);
    case (y)
      3'd0: return {4'b1011, 4'b0100};
      3'd1: return {4'b0110, 4'b1001};
      3'd2: return {4'b1010, 4'b0101};
      3'd3: return {4'b1100, 4'b0011};
      3'd4: return {4'b1101, 4'b0010};
      3'd5: return {4'b0101, 4'b1010};
      3'd6: return {4'b1001, 4'b0110};
      default: return {4'b0111, 4'b1000};
    endcase
  endfunction

  logic disparity = 1'b0;  // 1 when positive

  function automatic int ones(input logic [5:0] bits);
    return $countones(bits);
  endfunction

  function automatic logic [9:0] encode(input logic k, input logic [7:0] value);
    logic [11:0] pair6;
    logic [7:0]  pair4;
    logic [5:0]  code6;
    logic [3:0]  code4;
    logic [4:0]  x;
    logic [2:0]  y;
    x = value[4:0];
    y = value[7:5];
    pair6 = (k && x == 5'd28) ? {6'b001111, 6'b110000} : six(x);
    code6 = disparity ? pair6[5:0] : pair6[11:6];
    if (ones(code6) != 3) disparity = !disparity;
    if (k) begin
      pair4 = four_control(y);
    end else if (y == 3'd7 && ((!disparity && (x == 17 || x == 18 || x == 20))
                               || (disparity && (x == 11 || x == 13 || x == 14)))) begin
      pair4 = {4'b0111, 4'b1000};
    end else begin
      pair4 = four_data(y);
    end
    code4 = disparity ? pair4[3:0] : pair4[7:4];
    if ($countones(code4) != 2) disparity = !disparity;
    return {code6, code4};
  endfunction

  // An invalid 6b block whose disparity is still legal, so one bad symbol gives one
  // code error and leaves the running disparity as it was.
  function automatic logic [9:0] bad_symbol();
    return disparity ? 10'b000011_1110 : 10'b111100_0001;
  endfunction

  // SERIAL SOURCE
  typedef struct {
    bit       k;
    bit [7:0] data;
    bit       bad;
    bit       flipped;   // sent from the wrong disparity column
  } character_t;

  // Every jump moves the data edges past at least one sampling edge, so the
  // symbol boundary slips and the link must fail and realign.
  int jumps[4] = '{3400, -3300, 2500, -4100};

  character_t queue_in[$];
  character_t sent[$];
  longint     last_edge = 0;
  // The IDDRX2F model samples cleanly when data change in the very time step of a
  // sampling edge, so no phase used here puts a tap step exactly onto an edge.
  int         phase_ps = 713;
  int         jump_ps = 0;
  int         frame_count = 0;
  int         data_count = 0;

  function automatic void put(input bit k, input bit [7:0] data, input bit bad = 0,
                              input bit flipped = 0);
    character_t c;
    c.k = k;
    c.data = data;
    c.bad = bad;
    c.flipped = flipped;
    queue_in.push_back(c);
  endfunction

  // one 80-character frame: data counting through every byte value, end, idles
  function automatic void put_frame();
    for (int i = 0; i < 60; i++) begin
      put(0, 8'(data_count));
      data_count++;
    end
    put(1, K_EOF);
    for (int i = 0; i < 19; i++) put(1, K_IDLE);
    frame_count++;
  endfunction

  // Each data edge leaves up to JITTER_PS away from its nominal time. The jitter,
  // not the setup window of the IDDRX2F model, closes the eye, because that model
  // never sees its data change when simulated by Verilator.
  initial begin
    logic [9:0] code;
    longint nominal, wait_ps;
    nominal = phase_ps;
    forever begin
      character_t c;
      if (queue_in.size() == 0) put_frame();
      c = queue_in.pop_front();
      if (c.flipped) disparity = !disparity;
      code = c.bad ? bad_symbol() : encode(c.k, c.data);
      sent.push_back(c);
      for (int i = 9; i >= 0; i--) begin
        int step, offset;
        step = (jump_ps < -2000) ? -2000 : jump_ps;
        offset = $urandom_range(0, 2 * JITTER_PS) - JITTER_PS;
        wait_ps = nominal + longint'(offset) - longint'($time);
        if (wait_ps > 0) #(wait_ps);
        if (serial != code[i]) last_edge = nominal;
        serial = code[i];
        nominal = nominal + longint'(BIT_PS + step);
        jump_ps -= step;
      end
    end
  end

  // RECEIVED CHARACTERS
  // The receiver finds its place in the sent stream from eight characters in a row and
  // then must follow it one for one.
  character_t received[$];
  int  next_index = -1;
  bit  verbose = $test$plusargs("verbose");
  int  compared = 0;
  int  mismatches = 0;
  int  error_pulses = 0;
  bit  compare_on = 0;

  int last_tap = -1;
  always @(posedge clk) begin
    if (verbose && delay_tap != last_tap) $display("%0t ps: tap %0d aligned %b", $time, delay_tap, aligned);
    last_tap = delay_tap;
    if (!rst && char_valid && char_error) error_pulses++;
    if (!rst && char_valid && aligned && compare_on) begin
      character_t c;
      c.k = char_k;
      c.data = char_data;
      c.bad = char_error;
      if (next_index < 0) begin
        received.push_back(c);
        if (received.size() > 8) void'(received.pop_front());
        // a window with data in it is unique, the data count wraps after 341 characters
        if (received.size() == 8 && !received[7].k)
          for (int p = sent.size() - 8; p >= 0 && p > sent.size() - 200 && next_index < 0; p--) begin
            bit same;
            same = 1;
            for (int i = 0; i < 8; i++)
              if (sent[p + i].bad || sent[p + i].k != received[i].k
                  || sent[p + i].data != received[i].data || received[i].bad)
                same = 0;
            if (same) next_index = p + 8;
          end
      end else begin
        character_t want;
        want = sent[next_index++];
        compared++;
        if (want.bad ? !c.bad : (c.bad || c.k != want.k || c.data != want.data)) begin
          mismatches++;
          if (mismatches <= 10)
            $display("mismatch at %0t ps: got k %b data %h error %b, sent k %b data %h bad %b",
                     $time, c.k, c.data, c.bad, want.k, want.data, want.bad);
        end
      end
    end
    if (!aligned || !compare_on) begin
      next_index = -1;
      received.delete();
    end
  end

  // SAMPLING MARGIN
  // Data edges reach the sampler at phase + delay modulo one bit, and both edges of
  // eclk sample at whole bits.

  initial
    if (verbose)
      forever begin
        #(5_000_000);
        $display("%0t ps: data edge at %0d, phase %0d, tap %0d, aligned %b", $time, last_edge, last_edge % BIT_PS,
                 delay_tap, aligned);
      end

  function automatic int margin(input int tap);
    int position;
    position = int'((last_edge + TAP_PS * tap) % BIT_PS);
    return (position < BIT_PS - position) ? position : BIT_PS - position;
  endfunction

  // STEPS
  task automatic wait_aligned(input string what, input time limit, output time took);
    time start;
    start = $time;
    while (!aligned && $time - start < limit) @(posedge clk);
    took = $time - start;
    check(aligned === 1'b1, $sformatf("%s: aligned within %0t ps (took %0t ps)", what, limit, took));
  endtask

  task automatic run_clean(input string what, input int characters);
    int before_mismatch, before_compared, before_errors;
    repeat (20) @(posedge clk);
    before_mismatch = mismatches;
    before_compared = compared;
    before_errors = error_pulses;
    compare_on = 1;
    repeat (characters * 5 / 2) @(posedge clk);
    check(compared - before_compared > characters / 2,
          $sformatf("%s: %0d characters compared", what, compared - before_compared));
    check(mismatches == before_mismatch && error_pulses == before_errors,
          $sformatf("%s: %0d mismatches, %0d code errors", what, mismatches - before_mismatch,
                    error_pulses - before_errors));
    check(aligned === 1'b1, $sformatf("%s: stays aligned", what));
    check(margin(`DELAY_CELL.tap) >= MARGIN_PS,
          $sformatf("%s: tap %0d with phase %0d ps leaves %0d ps margin", what,
                    `DELAY_CELL.tap, last_edge % BIT_PS, margin(`DELAY_CELL.tap)));
    check(int'(delay_tap) == `DELAY_CELL.tap,
          $sformatf("%s: delay_tap %0d reports the delay cell's tap %0d", what, delay_tap,
                    `DELAY_CELL.tap));
    compare_on = 0;
  endtask

  task automatic expect_loss(input string what, input int characters);
    time start;
    start = $time;
    while (aligned && $time - start < characters * 25_000) @(posedge clk);
    check(!aligned, $sformatf("%s: alignment lost", what));
  endtask

  task automatic realign(input string what);
    time took;
    int  count_before;
    count_before = realignments;
    expect_loss(what, 400);
    compare_on = 0;
    wait_aligned($sformatf("%s: realigned", what), REALIGN_MAX, took);
    $display("%s: realigned %0.1f us after the loss, tap %0d, margin %0d ps", what,
             took / 1.0e6, delay_tap, margin(delay_tap));
    check(realignments > count_before || realignments == 8'hFF,
          $sformatf("%s: realignment counted (%0d before, %0d after)", what, count_before,
                    realignments));
    run_clean($sformatf("after %s", what), 2000);
  endtask

  // SEQUENCE
  initial begin
    time  took;
    int   errors_before;
    int   jump;
    bit   inject;

    inject = $test$plusargs("inject_error");
    repeat (20) @(posedge clk);
    rst = 1'b0;

    // initial alignment and clean decode
    wait_aligned("first alignment", REALIGN_MAX, took);
    $display("first alignment after %0.1f us, tap %0d, margin %0d ps", took / 1.0e6, delay_tap,
             margin(delay_tap));
    run_clean("clean link", 4000);

    // three code errors in 64 characters are tolerated
    errors_before = code_errors;
    compare_on = 0;
    for (int i = 0; i < 3; i++) begin
      put(0, 8'hA0);
      put(0, 8'h00, 1);
      repeat (15) put(0, 8'h42);
    end
    repeat (80 * 3 * 5 / 2) @(posedge clk);
    check(aligned === 1'b1, "three code errors in 64 characters: still aligned");
    if (inject) errors_before++;
    check(code_errors == errors_before + 3, $sformatf("three code errors counted (%0d to %0d)",
                                                      errors_before, code_errors));
    run_clean("after three code errors", 1000);

    // four in 64 are not
    for (int i = 0; i < 4; i++) begin
      put(0, 8'hA0);
      put(0, 8'h00, 1);
      repeat (15) put(0, 8'h42);
    end
    realign("four code errors in 64 characters");

    // one running-disparity error is counted, four in 64 characters lose alignment
    errors_before = code_errors;
    compare_on = 0;
    put(0, 8'h00, 0, 1);
    repeat (15) put(0, 8'h42);
    repeat (100 * 5 / 2) @(posedge clk);
    check(aligned === 1'b1, "one disparity error: still aligned");
    check(code_errors == errors_before + 1, $sformatf("one disparity error counted once (%0d to %0d)",
                                                 errors_before, code_errors));
    run_clean("after one disparity error", 1000);
    for (int i = 0; i < 4; i++) begin
      put(0, 8'h00, 0, 1);
      repeat (15) put(0, 8'h42);
    end
    realign("four disparity errors in 64 characters");

    // 150 characters without an idle are tolerated, 160 are not
    compare_on = 0;
    repeat (150) put(0, 8'h17);
    put(1, K_IDLE);
    repeat (150 * 5 / 2 + 400) @(posedge clk);
    check(aligned === 1'b1, "150 characters without an idle: still aligned");
    repeat (170) put(0, 8'h17);
    put(1, K_IDLE);
    realign("170 characters without an idle");

    // phase jumps of one bit and a fraction, either way
    foreach (jumps[j]) begin
      jump_ps = jumps[j];
      phase_ps = ((phase_ps + jumps[j]) % BIT_PS + BIT_PS) % BIT_PS;
      realign($sformatf("phase jump of %0d ps", jumps[j]));
    end

    // a jump that puts the data edges onto the sampling edges
    jump = BIT_PS + (BIT_PS - (phase_ps + TAP_PS * delay_tap) % BIT_PS) + 10;
    jump_ps = jump;
    phase_ps = (phase_ps + jump) % BIT_PS;
    realign("phase jump onto the sampling edge");

    $display("link_rx: %0d characters compared, %0d frames sent", compared, frame_count);
    $display("link_rx: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("link_rx: time-out");
    $display("link_rx: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
