`timescale 1ps / 1ps
// Behavioural model of the ECP5 edge clock synchroniser with glitch-free stop.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stopped;

  initial stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & !stopped;

endmodule
