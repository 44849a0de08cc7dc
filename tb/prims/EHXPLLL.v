`timescale 1ps / 1ps
// Behavioural model of the ECP5 PLL: output frequencies and static phases from the divider parameters.
module EHXPLLL #(
  parameter integer CLKI_DIV       = 1,
  parameter integer CLKFB_DIV      = 1,
  parameter integer CLKOP_DIV      = 8,
  parameter integer CLKOS_DIV      = 8,
  parameter integer CLKOS2_DIV     = 8,
  parameter integer CLKOS3_DIV     = 8,
  parameter         CLKOP_ENABLE   = "ENABLED",
  parameter         CLKOS_ENABLE   = "DISABLED",
  parameter         CLKOS2_ENABLE  = "DISABLED",
  parameter         CLKOS3_ENABLE  = "DISABLED",
  parameter integer CLKOP_CPHASE   = 0,
  parameter integer CLKOS_CPHASE   = 0,
  parameter integer CLKOS2_CPHASE  = 0,
  parameter integer CLKOS3_CPHASE  = 0,
  parameter integer CLKOP_FPHASE   = 0,
  parameter integer CLKOS_FPHASE   = 0,
  parameter integer CLKOS2_FPHASE  = 0,
  parameter integer CLKOS3_FPHASE  = 0,
  parameter         FEEDBK_PATH    = "CLKOP",
  parameter         CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA = "DIVA",
  parameter         OUTDIVIDER_MUXB = "DIVB",
  parameter         OUTDIVIDER_MUXC = "DIVC",
  parameter         OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE  = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter         STDBY_ENABLE   = "DISABLED",
  parameter         REFIN_RESET    = "DISABLED",
  parameter         SYNC_ENABLE    = "DISABLED",
  parameter         INT_LOCK_STICKY = "ENABLED",
  parameter         DPHASE_SOURCE  = "DISABLED",
  parameter         PLLRST_ENA     = "DISABLED",
  parameter         INTFB_WAKE     = "DISABLED",
  parameter real    LOCK_TIME      = 5.0e6   // ps from the first reference edge to LOCK
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // The feedback divider is taken from the output named by FEEDBK_PATH, so
  // the VCO runs at CLKI * CLKFB_DIV * that output's divider / CLKI_DIV.
  localparam integer FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                                    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

  real      reference_period;
  real      vco_period;
  real      start_time;
  realtime  last_edge;
  integer   edges;
  integer   epoch;
  reg [3:0] clocks;
  event     start;

  initial begin
    reference_period = 0.0;
    vco_period       = 0.0;
    start_time       = 0.0;
    last_edge        = 0.0;
    edges            = 0;
    epoch            = 0;
    clocks           = 4'd0;
    LOCK             = 1'b0;
  end

  // REFERENCE MEASUREMENT
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      edges = 0;
      epoch = epoch + 1;
      LOCK  = 1'b0;
    end else begin
      if (edges > 0) reference_period = $realtime - last_edge;
      last_edge = $realtime;
      edges     = edges + 1;
      if (edges == 3) begin
        vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        start_time = $realtime;
        -> start;
      end
    end
  end

  always @(start) begin : lock_delay
    integer own_epoch;
    own_epoch = epoch;
    #(LOCK_TIME);
    if (own_epoch == epoch) LOCK = 1'b1;
  end

  // OUTPUT DIVIDERS
  function integer divider(input integer index);
    divider = (index == 0) ? CLKOP_DIV : (index == 1) ? CLKOS_DIV :
              (index == 2) ? CLKOS2_DIV : CLKOS3_DIV;
  endfunction

  // A coarse phase of DIV - 1 VCO cycles is zero phase, and a fine step is
  // one eighth of a VCO cycle.
  function real phase(input integer index);
    integer coarse, fine;
    coarse = (index == 0) ? CLKOP_CPHASE : (index == 1) ? CLKOS_CPHASE :
             (index == 2) ? CLKOS2_CPHASE : CLKOS3_CPHASE;
    fine   = (index == 0) ? CLKOP_FPHASE : (index == 1) ? CLKOS_FPHASE :
             (index == 2) ? CLKOS2_FPHASE : CLKOS3_FPHASE;
    phase  = (coarse - (divider(index) - 1)) + fine / 8.0;
  endfunction

  function enabled(input integer index);
    enabled = (index == 0) ? (CLKOP_ENABLE == "ENABLED") : (index == 1) ? (CLKOS_ENABLE == "ENABLED") :
              (index == 2) ? (CLKOS2_ENABLE == "ENABLED") : (CLKOS3_ENABLE == "ENABLED");
  endfunction

  genvar output_index;
  generate
    for (output_index = 0; output_index < 4; output_index = output_index + 1) begin : outputs
      always @(start) begin : run
        integer  own_epoch;
        integer  half;
        real     period, next;
        own_epoch = epoch;
        period    = vco_period * divider(output_index);
        next      = start_time + phase(output_index) * vco_period;
        while (next < $realtime) next = next + period;
        half = 0;
        while (own_epoch == epoch && enabled(output_index)) begin
          if (next > $realtime) #(next - $realtime);
          clocks[output_index] = (half % 2 == 0) && own_epoch == epoch;
          half = half + 1;
          next = next + period / 2.0;
        end
        clocks[output_index] = 1'b0;
      end
    end
  endgenerate

  assign CLKOP    = clocks[0];
  assign CLKOS    = clocks[1];
  assign CLKOS2   = clocks[2];
  assign CLKOS3   = clocks[3];
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
