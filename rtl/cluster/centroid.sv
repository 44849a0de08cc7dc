// Pulse-height-weighted centroid of one cluster piece by reciprocal table.
module centroid #(
  parameter int PAYLOAD = 1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic [9:0]         in_start,    // first strip s0
  input  logic [2:0]         in_size,     // strips n, 1 to 6
  input  logic [9:0]         in_weight,   // W
  input  logic [10:0]        in_moment,   // M
  input  logic [PAYLOAD-1:0] in_payload,

  output logic               out_valid,
  output logic [13:0]        out_position,
  output logic               out_long,
  output logic [PAYLOAD-1:0] out_payload
);

  // RECIPROCAL TABLE
  // Entry W holds ceil(2^(L + 16) / W) with L the bit length of W. For N = 32 M + W below
  // 2^16 the product N * entry shifted right by L + 17 is exactly floor(N / (2 W)).
  // The table is a net array filled by a generate loop, because Icarus takes no array
  // parameter. Synthesis still sees a constant ROM.
  function automatic logic [17:0] reciprocal_entry(input int weight);
    int length;
    length = $clog2(weight + 1);
    return (weight == 0) ? 18'd0
        : 18'(((64'd1 << (length + 16)) + 64'(weight) - 64'd1) / 64'(weight));
  endfunction

  logic [17:0] reciprocal_table [1024];

  for (genvar weight = 0; weight < 1024; weight++) begin : table_entry
    assign reciprocal_table[weight] = reciprocal_entry(weight);
  end

  function automatic logic [3:0] bit_length(input logic [9:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < 10; i++)
      if (value[i]) length = 4'(i + 1);
    return length;
  endfunction

  // STAGE 1: NUMERATOR AND TABLE READ
  logic               valid_1;
  logic [15:0]        numerator_1;
  logic [3:0]         length_1;
  logic               zero_1;
  logic [9:0]         start_1;
  logic [2:0]         size_1;
  logic [PAYLOAD-1:0] payload_1;
  logic [17:0]        reciprocal_1;

  always_ff @(posedge clk) begin
    numerator_1  <= {in_moment, 5'd0} + {6'd0, in_weight};
    length_1     <= bit_length(in_weight);
    zero_1       <= in_weight == 10'd0;
    start_1      <= in_start;
    size_1       <= in_size;
    payload_1    <= in_payload;
    reciprocal_1 <= reciprocal_table[in_weight];
  end

  // STAGE 2: OPERAND REGISTERS
  logic               valid_2;
  logic [15:0]        numerator_2;
  logic [17:0]        reciprocal_2;
  logic [3:0]         length_2;
  logic               zero_2;
  logic [9:0]         start_2;
  logic [2:0]         size_2;
  logic [PAYLOAD-1:0] payload_2;

  always_ff @(posedge clk) begin
    numerator_2  <= numerator_1;
    reciprocal_2 <= reciprocal_1;
    length_2     <= length_1;
    zero_2       <= zero_1;
    start_2      <= start_1;
    size_2       <= size_1;
    payload_2    <= payload_1;
  end

  // STAGE 3: PRODUCT
  logic               valid_3;
  logic [33:0]        product_3;
  logic [3:0]         length_3;
  logic               zero_3;
  logic [9:0]         start_3;
  logic [2:0]         size_3;
  logic [PAYLOAD-1:0] payload_3;

  always_ff @(posedge clk) begin
    product_3 <= 34'(numerator_2) * 34'(reciprocal_2);
    length_3  <= length_2;
    zero_3    <= zero_2;
    start_3   <= start_2;
    size_3    <= size_2;
    payload_3 <= payload_2;
  end

  // STAGE 4: QUOTIENT
  logic               valid_4;
  logic [6:0]         quotient_4;
  logic               zero_4;
  logic [9:0]         start_4;
  logic [2:0]         size_4;
  logic [PAYLOAD-1:0] payload_4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]        shifted;         // quotient is at most 80
  /* verilator lint_on UNUSEDSIGNAL */

  assign shifted = product_3 >> (5'd17 + 5'(length_3));

  always_ff @(posedge clk) begin
    quotient_4 <= shifted[6:0];
    zero_4     <= zero_3;
    start_4    <= start_3;
    size_4     <= size_3;
    payload_4  <= payload_3;
  end

  // STAGE 5: OFFSET
  // The quotient register sits by the multiplier, often far from the rest, so the clamp and
  // the position add take a stage each.
  logic [6:0]         span;
  logic [6:0]         offset;
  logic               valid_5;
  logic [6:0]         offset_5;
  logic [9:0]         start_5;
  logic               long_5;
  logic [PAYLOAD-1:0] payload_5;

  always_comb begin
    span = {size_4 - 3'd1, 4'd0};
    if (zero_4)
      offset = {(size_4 - 3'd1) >> 1, 4'd0};
    else if (quotient_4 > span)
      offset = span;
    else
      offset = quotient_4;
  end

  always_ff @(posedge clk) begin
    offset_5  <= offset;
    start_5   <= start_4;
    long_5    <= size_4 >= 3'd4;
    payload_5 <= payload_4;
  end

  // STAGE 6: POSITION
  always_ff @(posedge clk) begin
    out_position <= {start_5, 4'd0} + {7'd0, offset_5};
    out_long     <= long_5;
    out_payload  <= payload_5;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      valid_4   <= 1'b0;
      valid_5   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      valid_4   <= valid_3;
      valid_5   <= valid_4;
      out_valid <= valid_5;
    end
  end

endmodule
