// 8b/10b line code of the top-level testbench, written apart from the design's.
`timescale 1ps/1ps

package tb_line_code_pkg;

  localparam int BIT_PS       = 2500;
  localparam int CHARACTER_PS = 25000;
  localparam int FRAME_CHARACTERS = 80;

  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_6 = 8'hDC;

  // Balanced, in neither disparity column, and forms no comma or run above five
  // beside a data character, K28.5 or K28.6.
  localparam logic [9:0] INVALID_CODE = 10'b0011110001;

  // Codes are written abcdei fghj with bit a in [9]; bit a leaves first.

  // 5B/6B, RD- column
  function automatic logic [5:0] six_negative(input logic [4:0] value);
    case (value)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3B/4B, RD- column
  function automatic logic [3:0] four_negative(input logic [2:0] value, input logic alternate,
                                               input logic control);
    case (value)
      3'd0: return 4'b1011;
      3'd1: return control ? 4'b0110 : 4'b1001;
      3'd2: return control ? 4'b1010 : 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return control ? 4'b0101 : 4'b1010;
      3'd6: return control ? 4'b1001 : 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] code, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += code[i];
    return count;
  endfunction

  // Returns {disparity after, code}; disparity 0 is RD-.
  function automatic logic [10:0] encode(input logic [7:0] data, input logic control,
                                         input logic disparity);
    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic       alternate;

    low  = data[4:0];
    high = data[7:5];

    six = (control && low == 5'd28) ? 6'b001111 : six_negative(low);
    if (disparity && (ones({4'b0, six}, 6) != 3 || six == 6'b111000))
      six = ~six;
    middle = (ones({4'b0, six}, 6) == 3) ? disparity : ~disparity;

    alternate = control ||
                (!middle && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
                ( middle && (low == 5'd11 || low == 5'd13 || low == 5'd14));
    four = four_negative(high, alternate, control);
    if (middle && (ones({6'b0, four}, 4) != 2 || four == 4'b1100))
      four = ~four;
    if (control && middle && ones({6'b0, four}, 4) == 2 && four != 4'b0011)
      four = ~four;

    return {(ones({6'b0, four}, 4) == 2) ? middle : ~middle, six, four};
  endfunction

  function automatic logic is_valid_control(input logic [7:0] data);
    return data[4:0] == 5'd28 ||
           data == 8'hF7 || data == 8'hFB || data == 8'hFD || data == 8'hFE;
  endfunction

  // Decode table row for case n = {disparity, control, data}: {used, index, entry}
  // with index {disparity, code} and entry {valid, control, data, disparity after}.
  function automatic logic [22:0] decode_row(input logic [9:0] n);
    logic [10:0] coded;
    if (n[8] && !is_valid_control(n[7:0])) return '0;
    coded = encode(n[7:0], n[8], n[9]);
    return {1'b1, n[9], coded[9:0], 1'b1, n[8], n[7:0], coded[10]};
  endfunction

  // SELF TEST
  // Known code groups, disparity, run length and comma position of every code.
  function automatic int self_test();
    int errors = 0;
    logic [10:0] coded;
    logic [10:0] table_entries [0:2047];
    logic [16:0] pair;
    logic        prefixes [0:255];
    logic [22:0] row;
    int run;
    int valid_codes = 0;

    coded = encode(K28_5, 1'b1, 1'b0);
    if (coded != {1'b1, 10'b0011111010}) errors++;
    coded = encode(K28_5, 1'b1, 1'b1);
    if (coded != {1'b0, 10'b1100000101}) errors++;
    coded = encode(8'h00, 1'b0, 1'b0);
    if (coded != {1'b0, 10'b1001110100}) errors++;
    coded = encode(8'hB5, 1'b0, 1'b0);
    if (coded != {1'b0, 10'b1010101010}) errors++;
    coded = encode(K28_3, 1'b1, 1'b0);
    if (coded != {1'b1, 10'b0011110011}) errors++;
    coded = encode(K28_6, 1'b1, 1'b0);
    if (coded != {1'b1, 10'b0011110110}) errors++;
    coded = encode(8'hF1, 1'b0, 1'b1);
    if (coded[9:0] != 10'b1000110001) errors++;
    coded = encode(8'hF1, 1'b0, 1'b0);
    if (coded[9:0] != 10'b1000110111) errors++;
    coded = encode(8'hF4, 1'b0, 1'b0);
    if (coded[9:0] != 10'b0010110111) errors++;
    coded = encode(8'hEB, 1'b0, 1'b1);
    if (coded[9:0] != 10'b1101001000) errors++;
    coded = encode(8'h07, 1'b0, 1'b1);
    if (coded[9:0] != 10'b0001110100) errors++;

    for (int index = 0; index < 2048; index++) table_entries[index] = '0;
    for (int index = 0; index < 256; index++) prefixes[index] = 1'b0;
    for (int n = 0; n < 1024; n++) begin
      row = decode_row(n[9:0]);
      if (row[22]) begin
        if (table_entries[row[21:11]][10]) errors++;
        table_entries[row[21:11]] = row[10:0];
      end
    end
    for (int index = 0; index < 2048; index++)
      if (table_entries[index][10]) begin
        valid_codes++;
        if (ones(index[9:0], 10) != 5 &&
            ones(index[9:0], 10) != (index[10] ? 4 : 6)) errors++;
        if ((ones(index[9:0], 10) == 5) != (table_entries[index][0] == index[10])) errors++;
        if ((index[9:3] == 7'b0011111 || index[9:3] == 7'b1100000) !=
            (table_entries[index][9] &&
             (table_entries[index][8:1] == 8'h3C || table_entries[index][8:1] == 8'hBC ||
              table_entries[index][8:1] == 8'hFC))) errors++;
        for (int offset = 1; offset < 4; offset++)
          if (index[9 - offset -: 7] == 7'b0011111 || index[9 - offset -: 7] == 7'b1100000)
            errors++;
      end
    if (valid_codes != 2 * (256 + 12)) errors++;
    if (table_entries[{1'b0, INVALID_CODE}][10] || table_entries[{1'b1, INVALID_CODE}][10] ||
        ones(INVALID_CODE, 10) != 5) errors++;

    // run length and comma across the boundary of two characters
    for (int index = 0; index < 2048; index++)
      if (table_entries[index][10]) prefixes[{index[10], index[9:3]}] = 1'b1;
    for (int first = 0; first < 2048; first++)
      if (table_entries[first][10])
        for (int prefix = 0; prefix < 128; prefix++)
          if (prefixes[{table_entries[first][0], prefix[6:0]}]) begin
            pair = {first[9:0], prefix[6:0]};
            run = 1;
            for (int i = 15; i >= 0; i--) begin
              run = (pair[i] == pair[i + 1]) ? run + 1 : 1;
              if (run > 5) errors++;
            end
            if (table_entries[first][9:1] != {1'b1, 8'hFC})
              for (int offset = 4; offset < 10; offset++)
                if (pair[16 - offset -: 7] == 7'b0011111 || pair[16 - offset -: 7] == 7'b1100000)
                  errors++;
          end
    return errors;
  endfunction

endpackage
