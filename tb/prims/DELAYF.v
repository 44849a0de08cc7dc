`timescale 1ps / 1ps
// Behavioural model of the ECP5 input delay cell in user-defined mode.
module DELAYF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter         DEL_MODE  = "USER_DEFINED",
  /* verilator lint_on UNUSEDPARAM */
  parameter integer DEL_VALUE = 0,
  parameter [63:0]  STEP      = 25,    // ps per tap
  parameter [63:0]  BASE      = 0      // ps at tap 0
) (
  input  A,
  input  LOADN,                        // low holds the delay at DEL_VALUE
  input  MOVE,                         // one tap per pulse, taken at the falling edge
  input  DIRECTION,                    // 0 increases the delay, 1 decreases it
  output reg Z,
  output CFLAG                         // the last move hit either end of the range
);

  integer tap;
  reg     limit;

  initial begin
    tap   = DEL_VALUE;
    limit = 1'b0;
    Z     = 1'b0;
  end

  always @(negedge LOADN or negedge MOVE) begin
    limit <= 1'b0;
    if (!LOADN) begin
      tap <= DEL_VALUE;
    end else if (!DIRECTION) begin
      if (tap < 127) tap <= tap + 1;
      else           limit <= 1'b1;
    end else begin
      if (tap > 0) tap <= tap - 1;
      else         limit <= 1'b1;
    end
  end

  assign CFLAG = limit;

  // TRANSPORT DELAY
  // Edges wait in a small ring, because an intra-assignment delay blocks the
  // process in some simulators and would swallow edges closer than the delay.
  time    due [0:15];
  reg     level [0:15];
  integer head;
  integer tail;
  event   pushed;

  initial begin
    head = 0;
    tail = 0;
  end

  always @(A) begin
    due[tail]   = $time + BASE + STEP * tap;
    level[tail] = A;
    tail        = (tail + 1) % 16;
    -> pushed;
  end

  always begin
    if (head == tail) begin
      @(pushed);
    end else begin
      /* verilator lint_off ZERODLY */
      if (due[head] > $time) #(due[head] - $time);
      /* verilator lint_on ZERODLY */
      Z    = level[head];
      head = (head + 1) % 16;
    end
  end

endmodule
