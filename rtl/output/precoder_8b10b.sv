// Disparity-free table stage of the 8b/10b encoder.
module precoder_8b10b (
  input  logic [7:0]  data,
  input  logic        k,                 // K28.y, data[4:0] is ignored
  output logic [17:0] precode
);

  logic [4:0] x;
  logic [2:0] y;
  logic [5:0] six;                       // abcdei for negative disparity, a in bit 5
  logic       six_flip;                  // complemented at positive disparity
  logic       six_toggle;                // changes the disparity
  logic [3:0] four;                      // fghj for negative disparity, f in bit 3
  logic       four_flip;
  logic       four_toggle;
  logic       seven;
  logic       alternate_negative;        // A7 instead of P7 at negative disparity
  logic       alternate_positive;

  assign x = k ? 5'd28 : data[4:0];
  assign y = data[7:5];

  // 5B/6B
  always_comb begin
    six_flip = 1'b1;
    unique case (x)
      5'd0:  six = 6'b100111;
      5'd1:  six = 6'b011101;
      5'd2:  six = 6'b101101;
      5'd3:  begin six = 6'b110001; six_flip = 1'b0; end
      5'd4:  six = 6'b110101;
      5'd5:  begin six = 6'b101001; six_flip = 1'b0; end
      5'd6:  begin six = 6'b011001; six_flip = 1'b0; end
      5'd7:  six = 6'b111000;
      5'd8:  six = 6'b111001;
      5'd9:  begin six = 6'b100101; six_flip = 1'b0; end
      5'd10: begin six = 6'b010101; six_flip = 1'b0; end
      5'd11: begin six = 6'b110100; six_flip = 1'b0; end
      5'd12: begin six = 6'b001101; six_flip = 1'b0; end
      5'd13: begin six = 6'b101100; six_flip = 1'b0; end
      5'd14: begin six = 6'b011100; six_flip = 1'b0; end
      5'd15: six = 6'b010111;
      5'd16: six = 6'b011011;
      5'd17: begin six = 6'b100011; six_flip = 1'b0; end
      5'd18: begin six = 6'b010011; six_flip = 1'b0; end
      5'd19: begin six = 6'b110010; six_flip = 1'b0; end
      5'd20: begin six = 6'b001011; six_flip = 1'b0; end
      5'd21: begin six = 6'b101010; six_flip = 1'b0; end
      5'd22: begin six = 6'b011010; six_flip = 1'b0; end
      5'd23: six = 6'b111010;
      5'd24: six = 6'b110011;
      5'd25: begin six = 6'b100110; six_flip = 1'b0; end
      5'd26: begin six = 6'b010110; six_flip = 1'b0; end
      5'd27: six = 6'b110110;
      5'd28: begin
        six      = k ? 6'b001111 : 6'b001110;
        six_flip = k;
      end
      5'd29: six = 6'b101110;
      5'd30: six = 6'b011110;
      default: six = 6'b101011;
    endcase
  end

  // D.07 is balanced but still alternates, so it does not change the disparity.
  assign six_toggle = six_flip && x != 5'd7;

  // 3B/4B
  always_comb begin
    four_flip = 1'b1;
    unique case (y)
      3'd0: four = 4'b1011;
      3'd1: begin four = 4'b1001; four_flip = 1'b0; end
      3'd2: begin four = 4'b0101; four_flip = 1'b0; end
      3'd3: four = 4'b1100;
      3'd4: four = 4'b1101;
      3'd5: begin four = 4'b1010; four_flip = 1'b0; end
      3'd6: begin four = 4'b0110; four_flip = 1'b0; end
      default: four = 4'b1110;
    endcase
  end

  assign four_toggle        = four_flip && y != 3'd3;
  assign seven              = y == 3'd7;
  assign alternate_negative = k || x == 5'd17 || x == 5'd18 || x == 5'd20;
  assign alternate_positive = k || x == 5'd11 || x == 5'd13 || x == 5'd14;

  assign precode = {k, alternate_positive, alternate_negative, seven, four_toggle, four_flip, four,
                    six_toggle, six_flip, six};

endmodule
