`timescale 1ps / 1ps
// Behavioural model of the ECP5 edge clock divider for DIV "2.0" and "4.0".
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  integer count;

  initial begin
    count = 0;
    CDIVX = 1'b0;
    if (DIV != "2.0" && DIV != "4.0") begin
      $display("CLKDIVF model: DIV %s is not modelled", DIV);
      $finish;
    end
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count = 0;
      CDIVX <= 1'b0;
    end else if (DIV == "2.0") begin
      CDIVX <= !CDIVX;
    end else begin
      if (count == 0) CDIVX <= !CDIVX;
      count = (count + 1) % 2;
    end
  end

endmodule
