// Behavioural model of the ECP5 one-to-two output DDR register.
`timescale 1ps/1ps
module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output reg  Q
);

  reg d0_hold, d1_hold;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      d0_hold <= 1'b0;
      d1_hold <= 1'b0;
    end else begin
      d0_hold <= D0;
      d1_hold <= D1;
    end
  end

  // D0 leaves while SCLK is high and D1 while it is low, one cycle after capture.
  always @(*) Q = SCLK ? d0_hold : d1_hold;

endmodule
