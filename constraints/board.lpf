# REFERENCE CLOCK
LOCATE COMP "ref_clk" SITE "C2";
IOBUF PORT "ref_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "ref_clk" 40 MHZ;

# LINK INPUTS, LEFT CABLE, BANK 7
LOCATE COMP "link_in[0]" SITE "C4";
LOCATE COMP "link_in[1]" SITE "D4";
LOCATE COMP "link_in[2]" SITE "B1";
LOCATE COMP "link_in[3]" SITE "D2";
LOCATE COMP "link_in[4]" SITE "E3";
LOCATE COMP "link_in[5]" SITE "F2";
LOCATE COMP "link_in[6]" SITE "E4";
LOCATE COMP "link_in[7]" SITE "F5";
LOCATE COMP "link_in[8]" SITE "H5";
LOCATE COMP "link_in[9]" SITE "J6";
LOCATE COMP "link_in[10]" SITE "H4";
LOCATE COMP "link_in[11]" SITE "K5";
IOBUF PORT "link_in[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# LINK INPUTS, RIGHT CABLE, BANK 2
LOCATE COMP "link_in[12]" SITE "C23";
LOCATE COMP "link_in[13]" SITE "D23";
LOCATE COMP "link_in[14]" SITE "B26";
LOCATE COMP "link_in[15]" SITE "D25";
LOCATE COMP "link_in[16]" SITE "E24";
LOCATE COMP "link_in[17]" SITE "F25";
LOCATE COMP "link_in[18]" SITE "E23";
LOCATE COMP "link_in[19]" SITE "F22";
LOCATE COMP "link_in[20]" SITE "H22";
LOCATE COMP "link_in[21]" SITE "J21";
LOCATE COMP "link_in[22]" SITE "H23";
LOCATE COMP "link_in[23]" SITE "K22";
IOBUF PORT "link_in[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_in[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# OUTPUT LANES AND HOLD, BANKS 7 AND 6
LOCATE COMP "lane_out[0]" SITE "K4";
LOCATE COMP "lane_out[1]" SITE "H3";
LOCATE COMP "lane_out[2]" SITE "K2";
LOCATE COMP "lane_out[3]" SITE "L2";
LOCATE COMP "lane_out[4]" SITE "N1";
LOCATE COMP "lane_out[5]" SITE "P4";
LOCATE COMP "fwd_clk_out" SITE "R4";
LOCATE COMP "lane_out[6]" SITE "V4";
LOCATE COMP "lane_out[7]" SITE "W4";
LOCATE COMP "lane_out[8]" SITE "T3";
LOCATE COMP "lane_out[9]" SITE "P2";
LOCATE COMP "lane_out[10]" SITE "V1";
LOCATE COMP "lane_out[11]" SITE "V3";
LOCATE COMP "hold_in" SITE "R6";
IOBUF PORT "lane_out[0]" IO_TYPE=LVDS;
IOBUF PORT "lane_out[1]" IO_TYPE=LVDS;
IOBUF PORT "lane_out[2]" IO_TYPE=LVDS;
IOBUF PORT "lane_out[3]" IO_TYPE=LVDS;
IOBUF PORT "lane_out[4]" IO_TYPE=LVDS;
IOBUF PORT "lane_out[5]" IO_TYPE=LVDS;
IOBUF PORT "fwd_clk_out" IO_TYPE=LVDS;
IOBUF PORT "lane_out[6]" IO_TYPE=LVDS;
IOBUF PORT "lane_out[7]" IO_TYPE=LVDS;
IOBUF PORT "lane_out[8]" IO_TYPE=LVDS;
IOBUF PORT "lane_out[9]" IO_TYPE=LVDS;
IOBUF PORT "lane_out[10]" IO_TYPE=LVDS;
IOBUF PORT "lane_out[11]" IO_TYPE=LVDS;
IOBUF PORT "hold_in" IO_TYPE=LVDS DIFFRESISTOR=100;

# SRAM A ADDRESS AND CONTROL, BANK 0
LOCATE COMP "sram_a_addr[0]" SITE "E6";
LOCATE COMP "sram_a_addr[1]" SITE "D6";
LOCATE COMP "sram_a_addr[2]" SITE "C6";
LOCATE COMP "sram_a_addr[3]" SITE "B6";
LOCATE COMP "sram_a_addr[4]" SITE "A5";
LOCATE COMP "sram_a_addr[5]" SITE "A6";
LOCATE COMP "sram_a_addr[6]" SITE "A8";
LOCATE COMP "sram_a_addr[7]" SITE "A9";
LOCATE COMP "sram_a_addr[8]" SITE "B8";
LOCATE COMP "sram_a_addr[9]" SITE "C8";
LOCATE COMP "sram_a_addr[10]" SITE "E8";
LOCATE COMP "sram_a_addr[11]" SITE "D8";
LOCATE COMP "sram_a_addr[12]" SITE "D9";
LOCATE COMP "sram_a_addr[13]" SITE "C9";
LOCATE COMP "sram_a_addr[14]" SITE "E10";
LOCATE COMP "sram_a_addr[15]" SITE "D10";
LOCATE COMP "sram_a_addr[16]" SITE "C10";
LOCATE COMP "sram_a_addr[17]" SITE "B10";
LOCATE COMP "sram_a_addr[18]" SITE "A10";
LOCATE COMP "sram_a_addr[19]" SITE "A11";
LOCATE COMP "sram_a_clk" SITE "C11";
LOCATE COMP "sram_a_ce_n" SITE "B11";
LOCATE COMP "sram_a_oe_n" SITE "E11";
LOCATE COMP "sram_a_gw_n" SITE "D11";
LOCATE COMP "sram_a_adsc_n" SITE "A12";
IOBUF PORT "sram_a_addr[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_addr[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_ce_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_oe_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_gw_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_adsc_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# SRAM A DATA, BANK 1
LOCATE COMP "sram_a_dq[0]" SITE "E13";
LOCATE COMP "sram_a_dq[1]" SITE "E14";
LOCATE COMP "sram_a_dq[2]" SITE "D13";
LOCATE COMP "sram_a_dq[3]" SITE "D14";
LOCATE COMP "sram_a_dq[4]" SITE "C13";
LOCATE COMP "sram_a_dq[5]" SITE "C14";
LOCATE COMP "sram_a_dq[6]" SITE "B13";
LOCATE COMP "sram_a_dq[7]" SITE "B14";
LOCATE COMP "sram_a_dq[8]" SITE "A14";
LOCATE COMP "sram_a_dq[9]" SITE "A15";
LOCATE COMP "sram_a_dq[10]" SITE "D16";
LOCATE COMP "sram_a_dq[11]" SITE "E16";
LOCATE COMP "sram_a_dq[12]" SITE "B16";
LOCATE COMP "sram_a_dq[13]" SITE "C16";
LOCATE COMP "sram_a_dq[14]" SITE "A16";
LOCATE COMP "sram_a_dq[15]" SITE "A17";
LOCATE COMP "sram_a_dq[16]" SITE "B17";
LOCATE COMP "sram_a_dq[17]" SITE "C17";
LOCATE COMP "sram_a_dq[18]" SITE "D17";
LOCATE COMP "sram_a_dq[19]" SITE "E17";
LOCATE COMP "sram_a_dq[20]" SITE "C18";
LOCATE COMP "sram_a_dq[21]" SITE "D18";
LOCATE COMP "sram_a_dq[22]" SITE "E19";
LOCATE COMP "sram_a_dq[23]" SITE "D19";
LOCATE COMP "sram_a_dq[24]" SITE "C19";
LOCATE COMP "sram_a_dq[25]" SITE "B19";
LOCATE COMP "sram_a_dq[26]" SITE "A18";
LOCATE COMP "sram_a_dq[27]" SITE "A19";
LOCATE COMP "sram_a_dq[28]" SITE "A21";
LOCATE COMP "sram_a_dq[29]" SITE "A22";
LOCATE COMP "sram_a_dq[30]" SITE "B21";
LOCATE COMP "sram_a_dq[31]" SITE "C21";
LOCATE COMP "sram_a_dq[32]" SITE "D21";
LOCATE COMP "sram_a_dq[33]" SITE "E21";
LOCATE COMP "sram_a_dq[34]" SITE "C22";
LOCATE COMP "sram_a_dq[35]" SITE "D22";
IOBUF PORT "sram_a_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[32]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[33]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[34]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_a_dq[35]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# SRAM B DATA, BANK 3
LOCATE COMP "sram_b_dq[0]" SITE "H24";
LOCATE COMP "sram_b_dq[1]" SITE "J24";
LOCATE COMP "sram_b_dq[2]" SITE "H25";
LOCATE COMP "sram_b_dq[3]" SITE "H26";
LOCATE COMP "sram_b_dq[4]" SITE "K25";
LOCATE COMP "sram_b_dq[5]" SITE "J26";
LOCATE COMP "sram_b_dq[6]" SITE "K24";
LOCATE COMP "sram_b_dq[7]" SITE "L24";
LOCATE COMP "sram_b_dq[8]" SITE "L25";
LOCATE COMP "sram_b_dq[9]" SITE "M26";
LOCATE COMP "sram_b_dq[10]" SITE "K26";
LOCATE COMP "sram_b_dq[11]" SITE "L26";
LOCATE COMP "sram_b_dq[12]" SITE "N26";
LOCATE COMP "sram_b_dq[13]" SITE "N25";
LOCATE COMP "sram_b_dq[14]" SITE "N24";
LOCATE COMP "sram_b_dq[15]" SITE "M24";
LOCATE COMP "sram_b_dq[16]" SITE "P23";
LOCATE COMP "sram_b_dq[17]" SITE "P22";
LOCATE COMP "sram_b_dq[18]" SITE "P21";
LOCATE COMP "sram_b_dq[19]" SITE "N23";
LOCATE COMP "sram_b_dq[20]" SITE "R23";
LOCATE COMP "sram_b_dq[21]" SITE "T22";
LOCATE COMP "sram_b_dq[22]" SITE "R21";
LOCATE COMP "sram_b_dq[23]" SITE "T23";
LOCATE COMP "sram_b_dq[24]" SITE "V23";
LOCATE COMP "sram_b_dq[25]" SITE "U22";
LOCATE COMP "sram_b_dq[26]" SITE "U21";
LOCATE COMP "sram_b_dq[27]" SITE "U23";
LOCATE COMP "sram_b_dq[28]" SITE "W23";
LOCATE COMP "sram_b_dq[29]" SITE "V21";
LOCATE COMP "sram_b_dq[30]" SITE "W22";
LOCATE COMP "sram_b_dq[31]" SITE "W21";
LOCATE COMP "sram_b_dq[32]" SITE "T24";
LOCATE COMP "sram_b_dq[33]" SITE "U24";
LOCATE COMP "sram_b_dq[34]" SITE "R24";
LOCATE COMP "sram_b_dq[35]" SITE "P24";
IOBUF PORT "sram_b_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[32]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[33]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[34]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_dq[35]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# SRAM B ADDRESS AND CONTROL, BANKS 3 AND 4
LOCATE COMP "sram_b_addr[0]" SITE "U25";
LOCATE COMP "sram_b_addr[1]" SITE "U26";
LOCATE COMP "sram_b_addr[2]" SITE "T26";
LOCATE COMP "sram_b_addr[3]" SITE "V24";
LOCATE COMP "sram_b_addr[4]" SITE "W26";
LOCATE COMP "sram_b_addr[5]" SITE "W25";
LOCATE COMP "sram_b_addr[6]" SITE "W24";
LOCATE COMP "sram_b_addr[7]" SITE "AB26";
LOCATE COMP "sram_b_addr[8]" SITE "AA26";
LOCATE COMP "sram_b_addr[9]" SITE "AD26";
LOCATE COMP "sram_b_addr[10]" SITE "AC26";
LOCATE COMP "sram_b_addr[11]" SITE "AF25";
LOCATE COMP "sram_b_addr[12]" SITE "AE26";
LOCATE COMP "sram_b_addr[13]" SITE "AE25";
LOCATE COMP "sram_b_addr[14]" SITE "AD25";
LOCATE COMP "sram_b_addr[15]" SITE "AB25";
LOCATE COMP "sram_b_addr[16]" SITE "AA25";
LOCATE COMP "sram_b_addr[17]" SITE "AB24";
LOCATE COMP "sram_b_addr[18]" SITE "AA24";
LOCATE COMP "sram_b_addr[19]" SITE "AA22";
LOCATE COMP "sram_b_clk" SITE "P25";
LOCATE COMP "sram_b_ce_n" SITE "P26";
LOCATE COMP "sram_b_oe_n" SITE "T25";
LOCATE COMP "sram_b_gw_n" SITE "R26";
LOCATE COMP "sram_b_adsc_n" SITE "V26";
IOBUF PORT "sram_b_addr[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_addr[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_ce_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_oe_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_gw_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_b_adsc_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# REGISTER BUS AND BOARD RESET, BANK 0
LOCATE COMP "board_rst_n" SITE "A2";
LOCATE COMP "spi_sck" SITE "A3";
LOCATE COMP "spi_cs_n" SITE "B4";
LOCATE COMP "spi_mosi" SITE "A4";
LOCATE COMP "spi_miso" SITE "D5";
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
