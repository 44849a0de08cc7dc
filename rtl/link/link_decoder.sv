// 8b/10b decoder with code and running-disparity checks.
module link_decoder (
  input  logic       clk,
  input  logic       rst,
  input  logic       symbol_valid,
  input  logic [9:0] symbol,           // bit 0 (a) received first
  output logic       char_valid,
  output logic       char_k,
  output logic [7:0] char_data,
  output logic       code_error,
  output logic       disparity_error
);

  logic [5:0] six;                     // abcdei
  logic [3:0] four;                    // fghj
  logic [4:0] x;
  logic [2:0] y;
  logic       six_valid;
  logic       six_positive, six_negative, six_fixed, six_needs_positive;
  logic       four_positive, four_negative, four_fixed, four_needs_positive;
  logic       k28, k_seven, valid, needs_positive, rd_after;
  logic       disparity;

  assign six  = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign four = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // 5B/6B
  // An unbalanced code decodes like its complement, so one table serves both
  // disparities.
  always_comb begin
    six_valid = 1'b1;
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110, 6'b001111, 6'b110000: x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      default: begin
        x         = 5'd0;
        six_valid = 1'b0;
      end
    endcase
  end

  assign six_positive       = ($countones(six) == 4);
  assign six_negative       = ($countones(six) == 2);
  assign six_fixed          = six_positive || six_negative || six == 6'b111000 || six == 6'b000111;
  assign six_needs_positive = six_negative || six == 6'b000111;
  assign k28                = (six == 6'b001111) || (six == 6'b110000);

  // 3B/4B
  // K28.y after 110000 is the complement of the data code.
  always_comb begin
    case (four ^ {4{six == 6'b110000}})
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase
  end

  assign four_positive       = ($countones(four) == 3);
  assign four_negative       = ($countones(four) == 1);
  assign four_fixed          = four_positive || four_negative || four == 4'b1100 || four == 4'b0011;
  assign four_needs_positive = four_negative || four == 4'b0011;

  // VALIDITY
  // A fixed first block sets the disparity between the blocks, which a fixed
  // second block must then agree with.
  assign k_seven = (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30) &&
                   ((six_positive && four == 4'b1000) || (six_negative && four == 4'b0111));

  always_comb begin
    valid = six_valid && four != 4'b0000 && four != 4'b1111;
    if (six_fixed && four_fixed && four_needs_positive != (six_positive || six == 6'b000111))
      valid = 1'b0;
    if (k28 && (four == 4'b1110 || four == 4'b0001)) valid = 1'b0;
    if (!k28 && four == 4'b1110 && (x == 5'd17 || x == 5'd18 || x == 5'd20)) valid = 1'b0;
    if (!k28 && four == 4'b0001 && (x == 5'd11 || x == 5'd13 || x == 5'd14)) valid = 1'b0;
    if (!k28 && !k_seven && four == 4'b0111 && !(x == 5'd17 || x == 5'd18 || x == 5'd20)) valid = 1'b0;
    if (!k28 && !k_seven && four == 4'b1000 && !(x == 5'd11 || x == 5'd13 || x == 5'd14)) valid = 1'b0;
  end

  assign needs_positive = six_fixed ? six_needs_positive : four_needs_positive;

  always_comb begin
    if (four_positive || four_negative)    rd_after = four_positive;
    else if (six_positive || six_negative) rd_after = six_positive;
    else if (six_fixed || four_fixed)      rd_after = needs_positive;
    else                                   rd_after = disparity;
  end

  // DECODE
  // A symbol that is legal only for the other disparity is a disparity error
  // and resynchronises the running disparity to it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      disparity       <= 1'b0;
      char_valid      <= 1'b0;
      char_k          <= 1'b0;
      char_data       <= '0;
      code_error      <= 1'b0;
      disparity_error <= 1'b0;
    end else begin
      char_valid <= symbol_valid;
      if (symbol_valid) begin
        char_k          <= valid && (k28 || k_seven);
        char_data       <= {y, x};
        code_error      <= !valid;
        disparity_error <= valid && (six_fixed || four_fixed) && (needs_positive != disparity);
        if (valid) disparity <= rd_after;
      end
    end
  end

endmodule
