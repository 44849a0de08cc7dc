Pin and bank plan
=================

The LFE5U-85F in CABGA554 bonds 259 I/O in eight banks. We place the 39 LVDS
pairs on the 2.5 V banks of the left and right edges, SRAM A on the two top
banks and SRAM B on the lower right and bottom right banks, both at 3.3 V, and
the register bus and board reset beside SRAM A. The plan uses 205 pins. It is
the board's plan, so it is committed once and never moved. The constraints
are in ``constraints/board.lpf`` and the port list is the module header of
``barwing_top``.

Banks
-----

====  ============  =====  ===  ====  =================================================
Bank  Side          VCCIO  I/O  Used  Use
====  ============  =====  ===  ====  =================================================
0     top left      3.3 V  32   30    SRAM A address and control, SPI, board reset
1     top right     3.3 V  40   36    SRAM A data
2     right upper   2.5 V  32   24    link inputs 12 to 23
3     right lower   3.3 V  48   48    SRAM B data and control, address 0 to 6
4     bottom right  3.3 V  14   13    SRAM B address 7 to 19
6     left lower    2.5 V  48   26    output lanes 1 to 11, forwarded clock, hold
7     left upper    2.5 V  32   28    reference clock, link inputs 0 to 11, lane 0
8     bottom left   3.3 V  13   0     configuration flash only
====  ============  =====  ===  ====  =================================================

The Used column counts the complement pin of every LVDS pair. The 54 free
pins are two in bank 0 (A13, C5), four in bank 1 (A23, B23, A24, A25), eight
in bank 2, one in bank 4 (AA23), the 22 free C/D pins of bank 6, four in bank
7 (M4, M6, N5, N6) and the 13 pins of bank 8. Bank 8 carries the
configuration flash at 3.3 V and no user signal.

Placing the SRAMs
-----------------

Each SRAM is a 1M x 36 pipelined synchronous burst device with 72 signal
pins. We wire 61 of them and tie the other 11 on the board (see SRAM pins
below), so the two devices need 122 FPGA pins. The requirement's total of
about 225 assumes about 71 pins per SRAM (78 + 142 + 5 = 225). With 61 per
device the total is 205.

The requirement puts the SRAMs on the top and bottom edges. On this package
that cannot hold:

- the top edge (banks 0 and 1) has 72 I/O;
- the bottom edge has 27 I/O, of which bank 8 (13) is configuration only and
  bank 4 has 14;
- top plus bottom is 99 I/O, less than the 122 that two 61-pin SRAMs need and
  far less than the 142 that the requirement's figure assumes.

We keep the package figure and record this as a contradiction resolved in
its favour. SRAM A takes the top edge (66 of 72 pins with SPI and reset).
SRAM B needs 61 pins at 3.3 V away from the LVDS banks. Bank 3 (48) and bank
4 (14) give 62, so SRAM B takes 61 of them. Banks 2, 6 and 7 stay at 2.5 V for
the LVDS pairs, which need 27 pairs on the left (54 of the 80 pins of banks 6
and 7) and 12 pairs on the right (24 of the 32 pins of bank 2).

LVDS pairs
----------

A differential port is one top-level port, LOCATEd on the true pin of a pair
(PIO A or C) with ``IO_TYPE=LVDS``. The complement pin (PIO B or D of the same
PIC) is taken implicitly. It appears in the Complement column of the port
table and is never given to another port. The rules are:

- every LVDS port is on a left or right bank (2, 3, 6, 7), because DELAYF,
  IDDRX2F and ODDRX2F exist only there;
- link inputs may use an A or a C pin;
- true LVDS outputs exist only on A/B pairs and need a 2.5 V bank, so
  ``lane_out`` and ``fwd_clk_out`` are on PIO A of banks 6 and 7;
- LVDS inputs use the on-die 100 ohm termination (``DIFFRESISTOR=100``), so
  the board carries no termination resistor for them, and the receivers on
  the downstream board terminate the lanes.

Note that nextpnr 0.11 accepts two of these faults without a message: an
LVDS output on a PIO C pin, where the device has no true LVDS driver, and a
single-ended port on the complement pin of an LVDS input. The pin check
rejects both (cases ``lvds_output_pio_c`` and ``complement_reused``).

The left cable's twelve links are in bank 7 in order along the edge, starting
at PIC row 11 (C4) and alternating C and A pins down to row 41 (K5). The
reference clock is on the ULC PLL input pair (C2, function ULC_GPLL0T_IN) so
it reaches the ULC PLL without fabric routing. Bank 6 has only 12 A/B pairs,
so lane 0 is on the last A/B pair of bank 7 (K4) and lanes 1 to 11 follow
down bank 6. The forwarded clock is in the middle of the lanes (R4), with six
lanes on either side, and the hold pair is on the C/D pair of the same PIC
(R6), because it comes from the same downstream board. The right cable's
links mirror the left ones in bank 2 from row 11 (C23) to row 41 (K22). The
URC PLL input pair (C25, C26) stays free. H5 and H22 are the VREF pins of
banks 7 and 2, and they serve as ordinary link inputs because no bank uses a
referenced I/O standard.

SRAM pins
---------

Both SRAMs are wired alike (``x`` stands for ``a`` or ``b``). The controller
starts every access with ADSC_n and writes all 36 bits with GW_n, so byte
writes and burst advance are not needed.

==========================  ==================  ===================================
SRAM pin                    Connection          Note
==========================  ==================  ===================================
A[19:0]                     ``sram_x_addr``     address bit ``i`` to A\ ``i``
DQa to DQd, DQPa to DQPd    ``sram_x_dq``       36 data bits
CLK                         ``sram_x_clk``
CE1_n                       ``sram_x_ce_n``
OE_n                        ``sram_x_oe_n``
GW_n                        ``sram_x_gw_n``     global write of all four bytes
ADSC_n                      ``sram_x_adsc_n``   starts every access
BWa_n to BWd_n              tied high           byte writes unused
BWE_n                       tied high           byte write enable unused
ADSP_n                      tied high           processor strobe unused
ADV_n                       tied high           burst counter never advances
CE2                         tied high           second enable always active
CE2_n                       tied low            third enable always active
ZZ                          tied low            sleep never entered
MODE                        tied low            linear burst order
==========================  ==================  ===================================

MODE only selects the burst order, which has no effect while ADV_n is tied
high. We tie it low (linear) rather than leaving it open, because an open
MODE pin selects interleaved order on most such parts and we want a defined
level. The SRAM I/O supply is 3.3 V to match banks 0, 1, 3 and 4.

SRAM A has its address and control pins in bank 0 next to its data in bank 1,
with the clock and control pins (C11 to A12) at the bank boundary. SRAM B has
its data in bank 3 from PIC row 47 to row 83, the clock and control pins at
rows 86 and 89, address bits 0 to 6 at rows 89 and 92 and address bits 7 to
19 in bank 4 along the bottom edge from the corner. SRAM outputs and data use
``SLEWRATE=FAST`` and ``DRIVE=8`` for the 125 MHz interface. ``board_rst_n``
and ``spi_cs_n`` have pull-ups so an open connector leaves the board out of
reset and the SPI slave deselected.

Checks
------

``scripts/pincheck.py`` reads the LPF, the port list of ``barwing_top`` (from
yosys ``write_json``) and the Trellis ``iodb.json`` of the LFE5U-85F. It
reports one line per fault and exits non-zero when it finds any. It checks
that:

- every LPF line is a comment, ``LOCATE COMP``, ``IOBUF PORT`` or
  ``FREQUENCY PORT`` statement, and anything else is a fault;
- every port bit has exactly one LOCATE and one IOBUF with an IO_TYPE, and
  every LPF entry names a port bit of the top module;
- every pin exists in CABGA554, is outside bank 8 and is used once, counting
  the implicit complement of each LVDS pair;
- LVDS follows the rules above, and LVCMOS33 and LVCMOS25 sit only on banks
  whose VCCIO in the bank table is 3.3 V and 2.5 V;
- ``DIFFRESISTOR`` is only on LVDS inputs, ``SLEWRATE`` and ``DRIVE`` only on
  single-ended outputs and ``PULLMODE`` only on single-ended ports;
- with ``--doc``, the bank table and the port table of this document match
  the LPF and the database.

.. list-table::
   :header-rows: 1

   * - Target
     - Run
   * - ``pins-check``
     - extracts the ports of ``barwing_top`` with yosys and runs the check on
       ``constraints/board.lpf`` and this document
   * - ``pins-test``
     - runs the check on the real LPF, which must pass, and on every bad
       variant in ``tests/cases/pincheck``, each of which must fail with
       exactly its expected faults
   * - ``pins-smoke``
     - synthesizes ``tests/cases/pincheck/pin_smoke.sv`` with ``synth_ecp5``
       and places and routes it with ``nextpnr-ecp5`` on the LPF, without
       ``--lpf-allow-unconstrained``

The smoke design has exactly the ports of ``barwing_top`` and drives them
through the primitives of the real design: both edge PLLs from ``ref_clk``,
a CLKDIVF per side, DELAYF and IDDRX2F on all 24 links, ODDRX2F on the 13
LVDS outputs and tristate buffers on both data buses. nextpnr places every
port on its LOCATEd pin and promotes the left edge clock to the ECLKs of
banks 6 and 7 and the right one to bank 2. A second run with one output lane
moved to bank 1 must fail in nextpnr's packer, which shows that the flow
rejects a misplaced ODDRX2F.

The plan has not been checked for simultaneous switching noise, signal
integrity or board skew. In particular SRAM A switches 36 data pins in bank 1
and SRAM B 48 pins in bank 3 at 125 MHz with ``SLEWRATE=FAST``, and the
ground and supply ball counts of those banks have not been compared with the
device's limits.

Ports
-----

The table is printed by ``scripts/pincheck.py --table`` and checked against
the LPF by ``make pins-check``. Rows are in bank order and along each bank.

===============  ====  ==========  ====  ========  =========
Port             Pin   Complement  Bank  IO_TYPE   Direction
===============  ====  ==========  ====  ========  =========
board_rst_n      A2                0     LVCMOS33  input
spi_sck          A3                0     LVCMOS33  input
spi_cs_n         B4                0     LVCMOS33  input
spi_mosi         A4                0     LVCMOS33  input
spi_miso         D5                0     LVCMOS33  output
sram_a_addr[0]   E6                0     LVCMOS33  output
sram_a_addr[1]   D6                0     LVCMOS33  output
sram_a_addr[2]   C6                0     LVCMOS33  output
sram_a_addr[3]   B6                0     LVCMOS33  output
sram_a_addr[4]   A5                0     LVCMOS33  output
sram_a_addr[5]   A6                0     LVCMOS33  output
sram_a_addr[6]   A8                0     LVCMOS33  output
sram_a_addr[7]   A9                0     LVCMOS33  output
sram_a_addr[8]   B8                0     LVCMOS33  output
sram_a_addr[9]   C8                0     LVCMOS33  output
sram_a_addr[10]  E8                0     LVCMOS33  output
sram_a_addr[11]  D8                0     LVCMOS33  output
sram_a_addr[12]  D9                0     LVCMOS33  output
sram_a_addr[13]  C9                0     LVCMOS33  output
sram_a_addr[14]  E10               0     LVCMOS33  output
sram_a_addr[15]  D10               0     LVCMOS33  output
sram_a_addr[16]  C10               0     LVCMOS33  output
sram_a_addr[17]  B10               0     LVCMOS33  output
sram_a_addr[18]  A10               0     LVCMOS33  output
sram_a_addr[19]  A11               0     LVCMOS33  output
sram_a_clk       C11               0     LVCMOS33  output
sram_a_ce_n      B11               0     LVCMOS33  output
sram_a_oe_n      E11               0     LVCMOS33  output
sram_a_gw_n      D11               0     LVCMOS33  output
sram_a_adsc_n    A12               0     LVCMOS33  output
sram_a_dq[0]     E13               1     LVCMOS33  inout
sram_a_dq[1]     E14               1     LVCMOS33  inout
sram_a_dq[2]     D13               1     LVCMOS33  inout
sram_a_dq[3]     D14               1     LVCMOS33  inout
sram_a_dq[4]     C13               1     LVCMOS33  inout
sram_a_dq[5]     C14               1     LVCMOS33  inout
sram_a_dq[6]     B13               1     LVCMOS33  inout
sram_a_dq[7]     B14               1     LVCMOS33  inout
sram_a_dq[8]     A14               1     LVCMOS33  inout
sram_a_dq[9]     A15               1     LVCMOS33  inout
sram_a_dq[10]    D16               1     LVCMOS33  inout
sram_a_dq[11]    E16               1     LVCMOS33  inout
sram_a_dq[12]    B16               1     LVCMOS33  inout
sram_a_dq[13]    C16               1     LVCMOS33  inout
sram_a_dq[14]    A16               1     LVCMOS33  inout
sram_a_dq[15]    A17               1     LVCMOS33  inout
sram_a_dq[16]    B17               1     LVCMOS33  inout
sram_a_dq[17]    C17               1     LVCMOS33  inout
sram_a_dq[18]    D17               1     LVCMOS33  inout
sram_a_dq[19]    E17               1     LVCMOS33  inout
sram_a_dq[20]    C18               1     LVCMOS33  inout
sram_a_dq[21]    D18               1     LVCMOS33  inout
sram_a_dq[22]    E19               1     LVCMOS33  inout
sram_a_dq[23]    D19               1     LVCMOS33  inout
sram_a_dq[24]    C19               1     LVCMOS33  inout
sram_a_dq[25]    B19               1     LVCMOS33  inout
sram_a_dq[26]    A18               1     LVCMOS33  inout
sram_a_dq[27]    A19               1     LVCMOS33  inout
sram_a_dq[28]    A21               1     LVCMOS33  inout
sram_a_dq[29]    A22               1     LVCMOS33  inout
sram_a_dq[30]    B21               1     LVCMOS33  inout
sram_a_dq[31]    C21               1     LVCMOS33  inout
sram_a_dq[32]    D21               1     LVCMOS33  inout
sram_a_dq[33]    E21               1     LVCMOS33  inout
sram_a_dq[34]    C22               1     LVCMOS33  inout
sram_a_dq[35]    D22               1     LVCMOS33  inout
link_in[12]      C23   C24         2     LVDS      input
link_in[13]      D23   D24         2     LVDS      input
link_in[14]      B26   B24         2     LVDS      input
link_in[15]      D25   E26         2     LVDS      input
link_in[16]      E24   D26         2     LVDS      input
link_in[17]      F25   F26         2     LVDS      input
link_in[18]      E23   F24         2     LVDS      input
link_in[19]      F22   F23         2     LVDS      input
link_in[20]      H22   H21         2     LVDS      input
link_in[21]      J21   K21         2     LVDS      input
link_in[22]      H23   L22         2     LVDS      input
link_in[23]      K22   J23         2     LVDS      input
sram_b_dq[0]     H24               3     LVCMOS33  inout
sram_b_dq[1]     J24               3     LVCMOS33  inout
sram_b_dq[2]     H25               3     LVCMOS33  inout
sram_b_dq[3]     H26               3     LVCMOS33  inout
sram_b_dq[4]     K25               3     LVCMOS33  inout
sram_b_dq[5]     J26               3     LVCMOS33  inout
sram_b_dq[6]     K24               3     LVCMOS33  inout
sram_b_dq[7]     L24               3     LVCMOS33  inout
sram_b_dq[8]     L25               3     LVCMOS33  inout
sram_b_dq[9]     M26               3     LVCMOS33  inout
sram_b_dq[10]    K26               3     LVCMOS33  inout
sram_b_dq[11]    L26               3     LVCMOS33  inout
sram_b_dq[12]    N26               3     LVCMOS33  inout
sram_b_dq[13]    N25               3     LVCMOS33  inout
sram_b_dq[14]    N24               3     LVCMOS33  inout
sram_b_dq[15]    M24               3     LVCMOS33  inout
sram_b_dq[16]    P23               3     LVCMOS33  inout
sram_b_dq[17]    P22               3     LVCMOS33  inout
sram_b_dq[18]    P21               3     LVCMOS33  inout
sram_b_dq[19]    N23               3     LVCMOS33  inout
sram_b_dq[20]    R23               3     LVCMOS33  inout
sram_b_dq[21]    T22               3     LVCMOS33  inout
sram_b_dq[22]    R21               3     LVCMOS33  inout
sram_b_dq[23]    T23               3     LVCMOS33  inout
sram_b_dq[24]    V23               3     LVCMOS33  inout
sram_b_dq[25]    U22               3     LVCMOS33  inout
sram_b_dq[26]    U21               3     LVCMOS33  inout
sram_b_dq[27]    U23               3     LVCMOS33  inout
sram_b_dq[28]    W23               3     LVCMOS33  inout
sram_b_dq[29]    V21               3     LVCMOS33  inout
sram_b_dq[30]    W22               3     LVCMOS33  inout
sram_b_dq[31]    W21               3     LVCMOS33  inout
sram_b_dq[32]    T24               3     LVCMOS33  inout
sram_b_dq[33]    U24               3     LVCMOS33  inout
sram_b_dq[34]    R24               3     LVCMOS33  inout
sram_b_dq[35]    P24               3     LVCMOS33  inout
sram_b_clk       P25               3     LVCMOS33  output
sram_b_ce_n      P26               3     LVCMOS33  output
sram_b_oe_n      T25               3     LVCMOS33  output
sram_b_gw_n      R26               3     LVCMOS33  output
sram_b_adsc_n    V26               3     LVCMOS33  output
sram_b_addr[0]   U25               3     LVCMOS33  output
sram_b_addr[1]   U26               3     LVCMOS33  output
sram_b_addr[2]   T26               3     LVCMOS33  output
sram_b_addr[3]   V24               3     LVCMOS33  output
sram_b_addr[4]   W26               3     LVCMOS33  output
sram_b_addr[5]   W25               3     LVCMOS33  output
sram_b_addr[6]   W24               3     LVCMOS33  output
sram_b_addr[19]  AA22              4     LVCMOS33  output
sram_b_addr[17]  AB24              4     LVCMOS33  output
sram_b_addr[18]  AA24              4     LVCMOS33  output
sram_b_addr[15]  AB25              4     LVCMOS33  output
sram_b_addr[16]  AA25              4     LVCMOS33  output
sram_b_addr[13]  AE25              4     LVCMOS33  output
sram_b_addr[14]  AD25              4     LVCMOS33  output
sram_b_addr[11]  AF25              4     LVCMOS33  output
sram_b_addr[12]  AE26              4     LVCMOS33  output
sram_b_addr[9]   AD26              4     LVCMOS33  output
sram_b_addr[10]  AC26              4     LVCMOS33  output
sram_b_addr[7]   AB26              4     LVCMOS33  output
sram_b_addr[8]   AA26              4     LVCMOS33  output
lane_out[1]      H3    J3          6     LVDS      output
lane_out[2]      K2    J1          6     LVDS      output
lane_out[3]      L2    M1          6     LVDS      output
lane_out[4]      N1    N2          6     LVDS      output
lane_out[5]      P4    P5          6     LVDS      output
fwd_clk_out      R4    T5          6     LVDS      output
hold_in          R6    T4          6     LVDS      input
lane_out[6]      V4    U5          6     LVDS      output
lane_out[7]      W4    V6          6     LVDS      output
lane_out[8]      T3    U3          6     LVDS      output
lane_out[9]      P2    P1          6     LVDS      output
lane_out[10]     V1    U2          6     LVDS      output
lane_out[11]     V3    W1          6     LVDS      output
ref_clk          C2    C1          7     LVDS      input
link_in[0]       C4    C3          7     LVDS      input
link_in[1]       D4    D3          7     LVDS      input
link_in[2]       B1    B3          7     LVDS      input
link_in[3]       D2    E1          7     LVDS      input
link_in[4]       E3    D1          7     LVDS      input
link_in[5]       F2    F1          7     LVDS      input
link_in[6]       E4    F3          7     LVDS      input
link_in[7]       F5    F4          7     LVDS      input
link_in[8]       H5    H6          7     LVDS      input
link_in[9]       J6    K6          7     LVDS      input
link_in[10]      H4    L5          7     LVDS      input
link_in[11]      K5    J4          7     LVDS      input
lane_out[0]      K4    L4          7     LVDS      output
===============  ====  ==========  ====  ========  =========
