`timescale 1ps / 1ps
// Behavioural model of the ECP5 4:1 output gearing.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,                     // ECLK / 2 from CLKDIVF
  input      ECLK,
  input      RST,
  input      D3,
  input      D2,
  input      D1,
  input      D0,                       // sent first
  output reg Q
);

  reg [3:0] shadow;
  reg [3:0] current;
  integer   index;

  initial begin
    shadow  = 4'd0;
    current = 4'd0;
    index   = 0;
    Q       = 1'b0;
  end

  always @(posedge SCLK) shadow <= {D3, D2, D1, D0};

  // A word is taken at the falling ECLK edge in the high half of SCLK, away
  // from the SCLK edge that loads it.
  always @(ECLK) begin
    if (!ECLK && SCLK) begin
      current = RST ? 4'd0 : shadow;
      index   = 0;
    end
    Q     <= current[index];
    index = (index + 1) % 4;
  end

endmodule
