`timescale 1ps / 1ps
// Behavioural model of the ECP5 1:4 input gearing with a setup and hold window.
module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter         GSR   = "ENABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter [63:0]  SETUP = 60,        // ps, a change of D this close to an edge samples a random bit
  parameter [63:0]  HOLD  = 60
) (
  input      D,
  input      SCLK,                     // ECLK / 2 from CLKDIVF
  input      ECLK,
  input      RST,
  /* verilator lint_off UNUSEDSIGNAL */
  input      ALIGNWD,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0                        // earliest bit
);

  time      last_change;
  time      edge_time;
  reg [31:0] random_word;
  reg       sample;
  reg [3:0] shift;
  reg [3:0] group;

  initial begin
    last_change = 0;
    shift       = 4'd0;
    group       = 4'd0;
    {Q3, Q2, Q1, Q0} = 4'd0;
  end

  // An edge list, because Verilator does not wake a plain @(D) on a port driven from a delay
  always @(posedge D or negedge D) last_change = $time;

  // SAMPLING ON BOTH EDGES
  // A group closes at the falling ECLK edge in the low half of SCLK, so the
  // SCLK edge that takes it never races with the sampling.
  always @(ECLK) begin
    edge_time = $time;
    sample    = D;
    #(HOLD);
    if (edge_time - last_change < SETUP || last_change > edge_time) begin
      random_word = $random;
      sample      = ^random_word;
    end
    shift = {sample, shift[3:1]};
    if (!ECLK && !SCLK) group = shift;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= 4'd0;
    else     {Q3, Q2, Q1, Q0} <= group;
  end

endmodule
