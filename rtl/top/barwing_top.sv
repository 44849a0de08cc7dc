// Board top level of the strip cluster and tracklet former.
module barwing_top
  import barwing_pkg::*;
(
  // REFERENCE AND RESET
  input  logic        ref_clk,        // 40 MHz, LVDS
  input  logic        board_rst_n,

  // LINKS
  input  logic [23:0] link_in,        // LVDS, 400 Mb/s, 0 to 11 left cable

  // OUTPUT LANES
  output logic [11:0] lane_out,       // LVDS, 400 Mb/s
  output logic        fwd_clk_out,    // LVDS, 200 MHz
  input  logic        hold_in,        // LVDS

  // SRAM A, SECTORS 0 TO 2
  output logic        sram_a_clk,
  output logic [19:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_oe_n,
  output logic        sram_a_gw_n,
  output logic        sram_a_adsc_n,

  // SRAM B, SECTORS 3 TO 5
  output logic        sram_b_clk,
  output logic [19:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_oe_n,
  output logic        sram_b_gw_n,
  output logic        sram_b_adsc_n,

  // REGISTER BUS
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso        // driven only while spi_cs_n is low
);

endmodule
