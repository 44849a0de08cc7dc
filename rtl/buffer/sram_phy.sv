// SRAM pin registers with read capture on the phase-shifted clock.
module sram_phy (
  input  logic        clk,
  input  logic        clk_shift,
  input  logic        rst,

  input  logic [19:0] sram_addr,
  input  logic        sram_ce_n,
  input  logic        sram_adsc_n,
  input  logic        sram_gw_n,
  input  logic        sram_oe_n,
  input  logic [35:0] sram_dq_out,
  input  logic        sram_dq_oe,
  output logic [35:0] sram_dq_in,

  output logic [19:0] pin_addr,
  output logic        pin_ce_n,
  output logic        pin_adsc_n,
  output logic        pin_gw_n,
  output logic        pin_oe_n,
  output logic [35:0] pin_dq_o,
  output logic [35:0] pin_dq_oe,
  input  logic [35:0] pin_dq_i
);

  // OUTPUT REGISTERS
  // One enable register per bit so that each can sit in its I/O cell.
  (* syn_useioff *) logic [35:0] dq_oe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pin_ce_n <= 1'b1;
      pin_adsc_n <= 1'b1;
      pin_gw_n <= 1'b1;
      pin_oe_n <= 1'b1;
      dq_oe <= '0;
    end else begin
      pin_ce_n <= sram_ce_n;
      pin_adsc_n <= sram_adsc_n;
      pin_gw_n <= sram_gw_n;
      pin_oe_n <= sram_oe_n;
      dq_oe <= {36{sram_dq_oe}};
    end
  end

  always_ff @(posedge clk) begin
    pin_addr <= sram_addr;
    pin_dq_o <= sram_dq_out;
  end

  assign pin_dq_oe = dq_oe;

  // READ CAPTURE
  // clk_shift lags clk so that its edge falls inside the read data window.
  // The capture register feeds the sclk register at the next clk edge,
  // a path of one period minus the shift.
  logic [35:0] captured;

  always_ff @(posedge clk_shift) captured <= pin_dq_i;
  always_ff @(posedge clk) sram_dq_in <= captured;

endmodule
