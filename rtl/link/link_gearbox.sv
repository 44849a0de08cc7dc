// Four-to-ten bit gearbox with comma search over every bit offset.
module link_gearbox (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,             // bit 0 received first
  input  logic       search,           // adopt the boundary of any comma seen
  output logic       symbol_valid,
  output logic [9:0] symbol,           // bit 0 received first
  output logic       slipped           // the boundary moved to a comma
);

  logic [3:0]  received;
  logic [8:0]  history;                // bit 0 oldest
  logic [12:0] shifted;
  logic [3:0]  fill;                   // unconsumed bits at the top of history, 0 to 9
  logic [4:0]  filled;
  logic [3:0]  comma;

  assign shifted = {received, history};
  assign filled  = {1'b0, fill} + 5'd4;

  // Window j holds the symbol that starts at history bit j, so a symbol with
  // f unconsumed bits sits in window 13 - f.
  // The comma (abcdeif 0011111 or 1100000) is matched by its shape, which
  // covers both disparities with one compare.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      comma[j] = (shifted[j] == shifted[j + 1]) && (shifted[j + 1] != shifted[j + 2]) &&
                 (shifted[j + 2 +: 5] == {5{shifted[j + 2]}});
    end
  end

  // GEARBOX
  logic       found;
  logic [1:0] found_window;
  logic [1:0] window;

  always_comb begin
    found        = search && (comma != 4'b0000);
    found_window = comma[0] ? 2'd0 : comma[1] ? 2'd1 : comma[2] ? 2'd2 : 2'd3;
    window       = found ? found_window : 2'(5'd13 - filled);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      received     <= '0;
      history      <= '0;
      fill         <= '0;
      symbol_valid <= 1'b0;
      symbol       <= '0;
      slipped      <= 1'b0;
    end else begin
      received     <= bits;
      history      <= shifted[12:4];
      symbol       <= shifted[{2'b00, window} +: 10];
      symbol_valid <= found || filled >= 5'd10;
      slipped      <= found && (filled != 5'd13 - 5'(found_window));
      if (found)                fill <= 4'(2'd3 - found_window);
      else if (filled >= 5'd10) fill <= 4'(filled - 5'd10);
      else                      fill <= filled[3:0];
    end
  end

endmodule
