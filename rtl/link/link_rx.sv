// Link receiver: input delay, 1:4 deserialiser and alignment of one link.
module link_rx (
  input  logic       clk,              // word clock of the link's side
  input  logic       rst,
  input  logic       eclk,             // edge clock of the link's side
  input  logic       serial,           // from the LVDS input buffer

  output logic       char_valid,
  output logic       char_k,
  output logic [7:0] char_data,
  output logic       char_error,
  output logic       aligned,
  output logic [6:0] delay_tap,
  output logic [7:0] code_errors,
  output logic [7:0] realignments
);

  logic       delayed;
  logic       delay_load_n;
  logic       delay_move;
  logic       delay_direction;
  logic [3:0] bits;

  // INPUT DELAY AND DESERIALISER
  DELAYF #(
    .DEL_MODE("USER_DEFINED"),
    .DEL_VALUE(0)
  ) delay (
    .A(serial), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed), .CFLAG()
  );

  IDDRX2F deserialiser (
    .D(delayed), .SCLK(clk), .ECLK(eclk), .RST(rst), .ALIGNWD(1'b0),
    .Q0(bits[0]), .Q1(bits[1]), .Q2(bits[2]), .Q3(bits[3])
  );

  // ALIGNMENT
  link_align align (
    .clk, .rst, .bits,
    .delay_load_n, .delay_move, .delay_direction,
    .char_valid, .char_k, .char_data, .char_error, .aligned,
    .delay_tap, .code_errors, .realignments
  );

endmodule
