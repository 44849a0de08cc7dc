// Unit testbench of the centroid divide over every reachable weight sum and moment.
`timescale 1ns / 1ps
module tb_centroid;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [9:0]  in_start = '0;
  logic [2:0]  in_size = 3'd1;
  logic [9:0]  in_weight = '0;
  logic [10:0] in_moment = '0;
  logic [31:0] in_payload = '0;
  logic        out_valid;
  logic [13:0] out_position;
  logic        out_long;
  logic [31:0] out_payload;

  always #5 clk = !clk;

  centroid #(.PAYLOAD(32)) dut (.*);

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

  // EXPECTED RESULTS
  typedef struct {
    int start, size, weight, moment, position, long_flag;
  } vector_t;

  vector_t expected[$];
  int      sent = 0;
  int      received = 0;
  bit      inject = 0;

  function automatic int offset_of(input int size, input int weight, input int moment);
    int offset;
    if (weight == 0) offset = 16 * ((size - 1) >> 1);
    else             offset = (32 * moment + weight) / (2 * weight);
    if (offset > 16 * (size - 1)) offset = 16 * (size - 1);
    return offset;
  endfunction

  // Smallest moment of a weight sum spread over n strips of at most 127 each.
  function automatic int moment_low(input int size, input int weight);
    int rest, moment;
    rest = weight;
    moment = 0;
    for (int i = 0; i < size && rest > 0; i++) begin
      moment += i * ((rest > 127) ? 127 : rest);
      rest -= (rest > 127) ? 127 : rest;
    end
    return moment;
  endfunction

  task automatic send(input int size, input int weight, input int moment);
    vector_t vector;
    vector.start     = $urandom_range(0, 768 - size);
    vector.size      = size;
    vector.weight    = weight;
    vector.moment    = moment;
    vector.position  = 16 * vector.start + offset_of(size, weight, moment);
    vector.long_flag = (size >= 4);
    if (inject && sent == 1000) vector.position++;
    expected.push_back(vector);
    in_valid   = 1'b1;
    in_start   = 10'(vector.start);
    in_size    = 3'(size);
    in_weight  = 10'(weight);
    in_moment  = 11'(moment);
    in_payload = sent;
    sent++;
    @(negedge clk);
  endtask

  // MONITOR
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (expected.size() == 0) begin
        check(0, "output without input");
      end else begin
        vector_t vector;
        vector = expected.pop_front();
        check(out_payload == 32'(received) && int'(out_position) == vector.position
              && int'(out_long) == vector.long_flag,
              $sformatf("n %0d W %0d M %0d start %0d: position %0d long %b payload %0d, expected %0d %0d %0d",
                        vector.size, vector.weight, vector.moment, vector.start, out_position,
                        out_long, out_payload, vector.position, vector.long_flag, received));
        received++;
      end
    end
  end

  // SEQUENCE
  initial begin
    inject = $test$plusargs("inject_error");
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);

    // every reachable W and M, one per cycle
    for (int size = 1; size <= 6; size++)
      for (int weight = 0; weight <= 127 * size; weight++) begin
        int low, high;
        low  = moment_low(size, weight);
        high = (size - 1) * weight - low;
        for (int moment = low; moment <= high; moment++) send(size, weight, moment);
      end

    // the same with gaps between inputs
    for (int k = 0; k < 20000; k++) begin
      int size, weight, low, high;
      size   = $urandom_range(1, 6);
      weight = $urandom_range(0, 127 * size);
      low    = moment_low(size, weight);
      high   = (size - 1) * weight - low;
      send(size, weight, $urandom_range(low, high));
      in_valid = 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    in_valid = 1'b0;

    repeat (100) @(negedge clk);
    check(received == sent, $sformatf("%0d of %0d results out", received, sent));
    $display("centroid: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1);
    $finish;
  end

endmodule
