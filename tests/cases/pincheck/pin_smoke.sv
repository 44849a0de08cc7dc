// Smoke design that drives every board port through the I/O primitive the real design uses.
module pin_smoke (
  input  logic        ref_clk,
  input  logic        board_rst_n,
  input  logic [23:0] link_in,
  output logic [11:0] lane_out,
  output logic        fwd_clk_out,
  input  logic        hold_in,
  output logic        sram_a_clk,
  output logic [19:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_oe_n,
  output logic        sram_a_gw_n,
  output logic        sram_a_adsc_n,
  output logic        sram_b_clk,
  output logic [19:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_oe_n,
  output logic        sram_b_gw_n,
  output logic        sram_b_adsc_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // EDGE CLOCKS
  logic eclk_left, eclk_right, wclk, wclk_right, lock_left;

  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "200" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) pll_left (
    .CLKI(ref_clk), .CLKFB(eclk_left), .CLKOP(eclk_left), .LOCK(lock_left),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "200" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) pll_right (
    .CLKI(ref_clk), .CLKFB(eclk_right), .CLKOP(eclk_right),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  CLKDIVF #(.DIV("2.0")) divide_left (.CLKI(eclk_left), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(wclk));
  CLKDIVF #(.DIV("2.0")) divide_right (.CLKI(eclk_right), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(wclk_right));

  // LINK INPUTS
  logic [23:0] delayed;
  logic [3:0]  nibble [24];

  for (genvar link = 0; link < 24; link++) begin : g_link
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(link_in[link]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed[link])
    );
    if (link < 12) begin : g_left
      IDDRX2F gear (
        .D(delayed[link]), .SCLK(wclk), .ECLK(eclk_left), .RST(1'b0), .ALIGNWD(1'b0),
        .Q0(nibble[link][0]), .Q1(nibble[link][1]), .Q2(nibble[link][2]), .Q3(nibble[link][3])
      );
    end else begin : g_right
      IDDRX2F gear (
        .D(delayed[link]), .SCLK(wclk_right), .ECLK(eclk_right), .RST(1'b0), .ALIGNWD(1'b0),
        .Q0(nibble[link][0]), .Q1(nibble[link][1]), .Q2(nibble[link][2]), .Q3(nibble[link][3])
      );
    end
  end

  logic [3:0] sum_left, sum_right, right_meta, right_sync;

  always_ff @(posedge wclk_right) begin
    logic [3:0] fold;
    fold = '0;
    for (int link = 12; link < 24; link++) fold ^= nibble[link];
    sum_right <= fold;
  end

  always_ff @(posedge wclk) begin
    right_meta <= sum_right;
    right_sync <= right_meta;
  end

  // SAMPLED INPUTS
  logic [35:0] read_a, read_b;
  logic [7:0]  sampled;

  always_ff @(posedge wclk) begin
    logic [3:0] fold;
    fold = right_sync;
    for (int link = 0; link < 12; link++) fold ^= nibble[link];
    sum_left <= fold;
    read_a <= sram_a_dq;
    read_b <= sram_b_dq;
    sampled <= {hold_in, board_rst_n, spi_sck, spi_cs_n, spi_mosi, lock_left, ^read_a, ^read_b};
  end

  // COUNTER
  logic [23:0] count;

  always_ff @(posedge wclk) count <= count + {sampled, sum_left, 12'd1};

  // OUTPUT LANES
  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    ODDRX2F gear (
      .D0(count[lane]), .D1(count[lane + 1]), .D2(count[lane + 2]), .D3(count[lane + 3]),
      .SCLK(wclk), .ECLK(eclk_left), .RST(1'b0), .Q(lane_out[lane])
    );
  end

  ODDRX2F clock_gear (
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .SCLK(wclk), .ECLK(eclk_left), .RST(1'b0), .Q(fwd_clk_out)
  );

  // SRAM PINS
  assign sram_a_clk    = count[0];
  assign sram_a_addr   = count[19:0];
  assign sram_a_ce_n   = count[20];
  assign sram_a_oe_n   = count[21];
  assign sram_a_gw_n   = count[22];
  assign sram_a_adsc_n = count[23];
  assign sram_a_dq     = count[22] ? 'z : {count[11:0], count[23:0]};

  assign sram_b_clk    = count[1];
  assign sram_b_addr   = count[23:4];
  assign sram_b_ce_n   = count[19];
  assign sram_b_oe_n   = count[18];
  assign sram_b_gw_n   = count[17];
  assign sram_b_adsc_n = count[16];
  assign sram_b_dq     = count[17] ? 'z : {count[23:0], count[11:0]};

  // REGISTER BUS
  assign spi_miso = spi_cs_n ? 1'bz : count[5];

endmodule
