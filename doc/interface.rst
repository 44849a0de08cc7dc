Ports and registers
===================

The board meets the outside world at 24 link inputs, 12 output lanes with a
forwarded clock and a hold input, two SRAM ports and an SPI register bus,
besides its reference clock and board reset. Everything that a testbench or
the board controller can observe at them is fixed below, in operation and
around every reset, together with the outcome wherever two requests meet on
one register or resource. Formats, character maps, register fields and default
values are fixed in the specification and are not repeated here. Where the
outcome of a meeting is left free, a testbench must accept every outcome
listed and no other.

Figures marked *assumed* are typical values for the device or the board.
They must be replaced by the data sheets of the chosen parts and the routed
delays of the release run. Times are given at the FPGA pins unless a row
says otherwise.

Reference and reset
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 18 62

   * - Port
     - Dir
     - Standard
     - Behaviour
   * - ``ref_clk``
     - in
     - LVDS, 100 ohm on die
     - 40 MHz timing reference, the same one that the hybrids use, so the
       links are mesochronous. All four PLLs depend on it (Clock and reset
       plan, section PLLs), so its loss unlocks them and resets every
       domain.
   * - ``board_rst_n``
     - in
     - LVCMOS33, pull-up
     - Low resets every domain at once and holds the four PLLs in reset. It
       is not synchronised for assertion, so any low pulse acts. The board
       must hold it low for at least the PLL reset pulse (1 ms, assumed).
       After it rises each domain leaves reset three edges of its own clock
       after its PLL locks (15 ms at most, assumed).

Links
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 18 62

   * - Port
     - Dir
     - Standard
     - Behaviour
   * - ``link_in[23:0]``
     - in
     - LVDS 2.5 V, 100 ohm on die
     - 400 Mb/s 8b/10b, bit ``a`` first, 80 characters per 2 µs frame as in
       the specification, section Link format. Links 0 to 11 are received
       in wclk, links 12 to 23 in wclk_r.

A receiver takes characters only while it is aligned. After a reset of its
domain, or after a loss of alignment (specification, section Receiver
checks), it scans the input delay, centres it and waits for a K28.5. Until
then its characters are ignored, its hybrid is missing with lost lock in
every slot, and LINK_STATUS bit 0 reads 0. The hybrids must send at least
one K28.5 in every frame, and their phase must stay inside the drift
allowance below, because beyond it the receiver sees errors and realigns.

.. list-table:: Link input budget
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - unit interval
     - 2.5 ns
   * - DELAYF tap
     - 25 ps (assumed), so 128 taps span 3.2 ns, more than one unit
       interval
   * - scan step and dwell
     - 4 taps (0.1 ns), 4 settling and 40 counted characters per step
   * - IDDRX2F setup plus hold
     - 0.64 ns (assumed, the device family's figure for centred x2 input)
   * - centring error
     - one scan step, 0.1 ns
   * - drift allowance after alignment
     - ±0.2 ns (assumed)
   * - eye that hybrid and cable must deliver at the pin
     - 0.64 + 2 x 0.1 + 2 x 0.2 = 1.24 ns, half a unit interval
   * - realignment time, load and scan
     - 0.04 µs + 32 x 1.1 µs + 31 x 0.08 µs = 37.7 µs
   * - realignment time, centring and comma search
     - at most 2.5 µs and 6.4 µs
   * - realignment time, total
     - at most 46.6 µs against the specification's 50 µs, and 42.2 µs
       when the link sends one K28.5 per frame

The time counts from the loss decision, which itself takes at most 64
characters on errors or 160 characters without an idle. A link that shows no
error-free scan step starts the scan again, so the 50 µs bound holds only for
links that meet the eye figure.

Output lanes, forwarded clock and hold
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 18 62

   * - Port
     - Dir
     - Standard
     - Behaviour
   * - ``lane_out[11:0]``
     - out
     - LVDS 2.5 V, terminated at the receiver
     - 400 Mb/s 8b/10b, bit ``a`` first, one character per 25 ns character
       period on every lane
   * - ``fwd_clk_out``
     - out
     - LVDS 2.5 V
     - 200 MHz square wave. Every data bit starts at a clock edge, and bit
       ``a`` of every character starts at a rising edge.
   * - ``hold_in``
     - in
     - LVDS, 100 ohm on die
     - asynchronous level, high stops the words

Every character period is one of three kinds:

- an alignment period, with K28.3 on all 12 lanes and no word, every 256th
  period counted from the release of the board reset (periods 255, 511 and
  so on);
- a period with one to three words in slots 0 to 2 and K28.5 on the lanes
  of the unused slots (specification, section Lanes);
- an idle period with K28.5 on all 12 lanes.

The running disparity of each lane starts negative after the board reset and
is never reset otherwise. Sector frames leave in the order and word format of
the specification (sections Output words and Order). The words of one sector
frame are consecutive in the word sequence, but any number of idle and
alignment periods can fall between any two words, so the downstream board
must cut sector frames at end-of-frame words and never at period
boundaries. After the board reset no word leaves until every sector has
delivered a frame end (specification, section Order).

As built, the framer hands up to two words per wclk cycle to the lanes, so
every character period with words waiting carries three words.

.. list-table:: Output lane budget
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - unit interval
     - 2.5 ns
   * - data transition about each clock edge at the pins
     - ±0.16 ns (assumed, the device family's figure for aligned x2
       output)
   * - pair-to-pair skew of board, connector and cable
     - ±0.2 ns (assumed)
   * - receiver setup and hold
     - 0.3 ns each (assumed)
   * - sampling point the downstream board must use
     - 1.25 ns after every edge of ``fwd_clk_out``
   * - margin on each side
     - 1.25 - 0.16 - 0.2 - 0.3 = 0.59 ns

The downstream board must delay its sampling by a quarter clock period, find
the character boundary from K28.5 and align the 12 lanes on K28.3. The
forwarded clock marks no character boundary.

Hold is synchronised to wclk by two flip-flops and is reset by the board
reset alone. It is sampled once per period, when the period is formed. A
period formed while the synchronised hold is high sends K28.5 on all lanes,
unless it is an alignment period, which is sent unchanged. Words are held
back whole and in order, and none is lost. A hold pulse shorter than 30 ns
can be missed.

.. list-table:: Hold response
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - ``hold_in`` to the synchronised level
     - 1 to 3 wclk cycles
   * - periods formed meanwhile, which can still carry words
     - at most 2
   * - from forming a period to its last bit at the pin (encode, gearbox
       and ODDRX2F with a latency of 1.5 wclk cycles, assumed)
     - at most 9 wclk cycles
   * - periods with words after hold rises at the pin
     - at most 6, against the specification's 8
   * - from hold falling to the first word at the pin, with words waiting
     - at most 6 periods, one more if an alignment period comes first

The downstream board must accept up to 24 words (eight periods of three)
after it raises hold. A hold longer than the buffer queues can absorb turns
frames into overflow runs, which leave as one flagged end-of-frame word per
frame and sector (specification, section Order).

SRAM A and B
------------

The pins, their banks and the tied-off SRAM pins are in the Pin and bank
plan (section SRAM pins). SRAM A holds the queues of sectors 0 to 2 and SRAM
B those of sectors 3 to 5, at the word addresses of the specification
(section Buffer queues). Both ports run on sclk (125 MHz, 8 ns), and all
their pins are LVCMOS33, outputs with fast slew and 8 mA drive.
``sram_x_clk`` is sclk sent through an ODDRX1F, so it rises with sclk and
keeps running whenever the LRC PLL is locked, also while sclk is in reset.

Every access is a single access started by ``adsc_n`` (specification,
section SRAM interface). In SRAM clock edges at the SRAM, the pins do this:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pin
     - Read started at edge ``k``
     - Write started at edge ``k``
     - No access at an edge
   * - ``adsc_n``, ``ce_n``
     - low at ``k``
     - low at ``k``
     - high
   * - ``addr``
     - valid at ``k``
     - valid at ``k``
     - any value
   * - ``gw_n``
     - high at ``k + 1``
     - low at ``k + 1``
     - high unless it serves the access of the edge before
   * - ``dq``
     - driven by the SRAM from tCO after ``k + 2`` until tOH after
       ``k + 3``
     - driven by the FPGA, set up and held about ``k + 1``
     - released by the FPGA
   * - ``oe_n``
     - low while the read data are due
     - high
     - high

A new access can start at every edge, so ``gw_n`` at an edge always belongs
to the access started at the edge before. The first write data edge after a
read is at least two edges after the last read data edge.

The pad logic of the SRAM ports is not yet in the tree. The budgets below
state what it and the board must provide, with the specification's SRAM
figures and these assumed FPGA figures:

- ``t_out``, sclk at the output register or ODDRX1F to the pin, 4.5 ns, with
  ±0.3 ns between any two pins of one port;
- ``t_in``, DQ pin to the capture register less the insertion delay of its
  clock, 0.5 ns;
- setup and hold of the capture register, 0.2 ns each.

.. list-table:: SRAM read capture, from sclk edge E that sends ``k + 2``
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - data valid at the capture register,
       ``t_out`` + 0.6 + tCO + 0.6 + ``t_in``
     - E + 9.3 ns
   * - data held at the capture register,
       8 + ``t_out`` + 0.6 + tOH + 0.6 + ``t_in``
     - E + 15.2 ns
   * - capture edge, sclk_shift after SRAM edge ``k + 3`` (8 + 2 x 1.333 ns)
     - E + 10.67 ns
   * - setup margin, 10.67 - 9.3 - 0.2
     - 1.17 ns
   * - hold margin, 15.2 - 10.67 - 0.2
     - 4.33 ns
   * - data move from sclk_shift to sclk
     - 5.33 ns path

The data window is 5.9 ns wide whatever the FPGA delays. As built, the
capture edge trails sclk by three VCO periods (4.0 ns), which takes the word
1.3 to 7.2 ns after the sclk edge that ends its cycle at the assumed 4.5 ns
clock to pad and 0.5 ns pad to register, with setup 2.5 ns and hold 2.0 ns.
That phase works while clock to pad plus pad to register stays between 2.5
and 7.0 ns, and it must be checked against the routed delays.

.. list-table:: SRAM inputs (address, control and write data) at the SRAM
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - SRAM clock edge and outputs launched by the same sclk edge arrive
     - together, ±0.6 ns
   * - setup margin to the next edge, 8 - 0.6 - tS
     - 6.0 ns
   * - hold margin, 0 - 0.6 - tH
     - -1.0 ns, fails
   * - outputs launched half a period later (falling sclk edge), setup
     - 4 - 0.6 - 1.4 = 2.0 ns
   * - outputs launched half a period later, hold
     - 4 - 0.6 - 0.4 = 3.0 ns

The SRAM clock leaves through the same kind of register as the outputs, so
an output launched with the clock edge that samples it changes at the SRAM
together with that edge and misses tH. The pad logic must launch address,
control and write data half a sclk period after the clock edge (for example
through an ODDRX1F per pin), which leaves the read capture unchanged. This is
an open point.

.. list-table:: Read to write turnaround at the DQ pins
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - ``oe_n`` rises at the SRAM, launched with SRAM edge ``k + 3``
     - ``k + 3`` ±0.3 ns
   * - SRAM releases DQ, tOEHZ after ``oe_n`` (3.0 ns, assumed)
     - by ``k + 3`` + 3.3 ns
   * - FPGA drives write data for edge ``k + 4``, launched half a period
       after ``k + 3``
     - from ``k + 3`` + 3.7 ns
   * - gap without contention
     - 0.4 ns

``oe_n`` is asynchronous at the SRAM, so it may change with the clock edge.
A part whose tOEHZ exceeds 3.4 ns needs a second idle edge at every read to
write turnaround. Because ``oe_n`` rises with edge ``k + 3``, the last read
data can leave the bus as early as that edge (tOEHZ minimum 0, assumed),
which cuts the hold margin of the read capture from 4.33 ns to 3.0 ns and
must be kept in mind when the capture phase is moved later.

SPI
---

.. list-table::
   :header-rows: 1
   :widths: 14 6 18 62

   * - Port
     - Dir
     - Standard
     - Behaviour
   * - ``spi_cs_n``
     - in
     - LVCMOS33, pull-up
     - low frames one transaction
   * - ``spi_sck``
     - in
     - LVCMOS33
     - mode 0, at most 6.25 MHz (rclk / 4), low when idle
   * - ``spi_mosi``
     - in
     - LVCMOS33
     - command, address and write data, most significant bit first
   * - ``spi_miso``
     - out
     - LVCMOS33, three-state
     - driven exactly while the ``spi_cs_n`` pin is low, through a
       combinational enable. It reads 0 until the first data bit of a read
       and during writes.

The three inputs pass two-flop synchronisers in rclk. A transaction is
framed as in the specification (section Register map):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Transaction
     - SCK edges
     - Content
   * - write
     - 24 + 32 n
     - command 0x00, 16-bit address, then ``n`` words, each written to the
       current address at its 32nd bit, after which the address increments
   * - read
     - 32 + 32 n
     - command 0x80, 16-bit address, 8 dummy bits, then ``n`` words on
       MISO from the current address, which increments after each word
   * - other command byte
     - any
     - ignored until ``spi_cs_n`` rises

Each read word is copied whole into the shift register at the last rising
SCK edge of the word before it (or of the dummy byte), and it is the value
that the register file held 0 to 40 ns after that edge. A write lands 120 to
160 ns after the last rising SCK edge of its word. The address wraps from
0xFFFF to 0x0000. Because a burst always increments, two accesses to one
address need two transactions, and any two writes are at least 32 SCK
periods (5.12 µs) apart.

.. list-table:: SPI budget at 6.25 MHz
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - rclk period
     - 40 ns
   * - SCK period, high and low time
     - at least 160, 80 and 80 ns
   * - SCK rise to the rclk edge that samples it
     - 0 to 40 ns
   * - MOSI must be stable (pin skew 5 ns, assumed)
     - from 10 ns before to 50 ns after each rising SCK edge
   * - MOSI margin with a mode 0 master, which changes it at the falling
       edge
     - 70 ns before, 30 ns after
   * - MISO changes after a rising SCK edge (pad delays in and out 10 ns,
       board 1 ns, assumed)
     - 80 to 131 ns
   * - MISO setup at the next rising edge (master setup 10 ns, assumed)
     - 160 - 131 - 10 = 19 ns
   * - MISO hold after the sampling edge
     - at least 80 ns
   * - ``spi_cs_n`` low before the first rising SCK edge
     - at least 80 ns (10 ns needed)
   * - ``spi_cs_n`` low after the last rising SCK edge
     - at least 80 ns (50 ns needed)
   * - ``spi_cs_n`` high between transactions
     - at least 160 ns (80 ns needed)

A transaction aborted by ``spi_cs_n`` rising mid-word loses that word only.
The words completed before it were written or read, a partial write word is
discarded and a partial SPY_DATA word does not advance SPY_ADDRESS. An abort
during the command, address or dummy bits has no effect.

Registers
---------

The map and the bit fields are in the specification (section Register map).
The register file runs on rclk. Values that belong to other domains reach it
through the crossings of the Clock and reset plan (section Crossings), which
sets the delays below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Register
     - Held in
     - Reset
     - Read and write
   * - ID
     - constant
     -
     - reads 0x42574331, writes are ignored
   * - STATUS
     - see right
     - see right
     - ``[0]`` timer locked, from the wclk snapshot (below). ``[1]`` commit
       busy, ``[2]`` refused and ``[3]`` late, held in rclk and cleared by
       the rclk reset. ``[4]`` ULC, ``[5]`` URC, ``[6]`` LRC and ``[7]``
       LLC locked, and ``[8]`` spy frozen, each through a two-flop
       synchroniser, at most 120 ns old. Writes are ignored.
   * - STATUS_CLEAR
     - rclk
     -
     - reads 0. A write clears STATUS ``[2]`` and ``[3]`` as it lands.
   * - SOFT_RESET
     - rclk
     - rclk reset, 0
     - reads ``[3:0]`` as written. Each bit set holds its domain in reset
       from the write on, and a domain leaves reset three edges of its own
       clock after its bit clears. Writing 1 to ``[4]`` resets rclk for 16
       cycles, and ``[4]`` reads 0.
   * - FRAME
     - wclk
     - wclk reset, 0
     - the slot number from the wclk snapshot. It reads 0 after a wclk reset
       until the timer loads. Writes are ignored.
   * - COMMIT
     - rclk
     - board reset, 0
     - reads the last accepted commit frame. A write while not busy is
       accepted (see Settings and commit). Refused writes leave it
       unchanged.
   * - SPY_CONTROL
     - rclk
     - board reset, 0
     - reads ``[1:0]``, ``[3:2]`` read 0. The enables reach wclk within
       30 ns of the write, freeze now and release within 0.1 µs.
   * - SPY_SELECT
     - rclk
     - rclk reset, 0
     - SPY_DATA follows at once, SPY_STATUS within 1 µs. Links 24 to 31
       read 0.
   * - SPY_ADDRESS
     - rclk
     - rclk reset, 0
     - takes effect at once, advances by one (modulo 4,096) after every
       completed SPY_DATA word
   * - SPY_DATA
     - wclk EBR
     -
     - the entry at SPY_ADDRESS of the selected link, read at the end of
       the word before it. A burst goes on to SPY_STATUS, so every entry
       needs its own transaction. Writes are ignored.
   * - SPY_STATUS
     - wclk
     - wclk reset, 0
     - pointer and wrap from the spy snapshot, at most 0.6 µs old, and
       frozen as in STATUS ``[8]``. Writes are ignored.
   * - SKEW
     - rclk, copy in wclk
     - board reset, 60
     - reads the value written. A write reaches the frame timer within
       0.5 µs and moves the next cut and close.
   * - LINK_STATUS
     - wclk and wclk_r
     - their domain resets, 0
     - from the wclk snapshot. Writes are ignored.
   * - staged settings and ROUTE
     - rclk
     - board reset, defaults
     - read the staged value, never the active one. Writes while not busy
       change the staged value, writes while busy are refused.

Addresses not in the map, ROUTE bins 12 to 15 and hybrids above 23 read 0
and ignore writes, and such writes are never refused.

Status snapshots
~~~~~~~~~~~~~~~~

The timer lock, the slot number and the 24 LINK_STATUS words cross from wclk
as one bus through a four-phase handshake that repeats without pause, so
every transfer is a snapshot of all of them taken in one wclk cycle. A value
read is at most 0.6 µs old. Each 32-bit read word is copied at once, so a
LINK_STATUS word never mixes two snapshots, while the words of one burst come
from different snapshots. For links 12 to 23, bits ``[23:1]`` have crossed
from wclk_r once more and can lag bits ``[0]`` and ``[31:24]`` by up to
0.2 µs. The counters saturate at 255 and are cleared only by the reset of
the domain that holds them (code errors, realignments and delay tap in the
receiver's domain, lost-sync frames in wclk). Pointer and wrap of
SPY_STATUS cross the same way from the spy control.

Settings and commit
~~~~~~~~~~~~~~~~~~~

A COMMIT write that lands while STATUS ``[1]`` reads 0 stores its frame
number ``C``, sets busy and sends the staged bank to both settings ports.
Within 0.25 µs of the last SCK edge of the COMMIT word the wclk and mclk
domains hold the new bank as pending. The wclk units switch with the first
slot they open at or above ``C``, and each matcher with the first frame at or
above ``C`` that it starts. Frame numbers compare modulo 2\ :sup:`32`, so a
``C`` more than 2\ :sup:`31` ahead counts as passed. Busy stays set until
every unit has switched, which for the matchers can take as long as the
queue backlog, and it clears three rclk cycles after the last acknowledge is
seen.

A commit is on time when the pending bank reaches wclk before slot ``C``
opens. FRAME can be 0.6 µs old, so ``C`` should exceed the FRAME value read
by the time from that read to the end of the COMMIT word, in frames, plus
one. Busy cannot clear while the timer is unlocked or while wclk, sclk or
mclk is held in reset, because some unit then never reaches frame ``C``, and
every staged write is refused meanwhile.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - staged register written while a commit is busy
     - Refused. The staged value is unchanged and STATUS ``[2]`` is set.
   * - COMMIT written while busy
     - Refused. COMMIT keeps the frame in flight, no second commit starts
       and STATUS ``[2]`` is set.
   * - staged or COMMIT write landing in the cycle busy clears
     - decided by the rclk cycle. A write that lands while busy reads 1 is
       refused, which includes the cycle of the done pulse.
   * - COMMIT for a frame that a wclk unit has already passed
     - the wclk units switch with the next slot that opens, STATUS ``[3]``
       is set when the commit completes, and the frames between ``C`` and
       that slot are clustered and routed with the old bank
   * - COMMIT for a frame that a matcher has already started
     - the matcher switches at its next frame, and STATUS ``[3]`` is set
       when the commit completes
   * - STATUS_CLEAR and a refused write
     - cannot land in one cycle, because each is an SPI word. They take
       effect in SPI order.
   * - STATUS_CLEAR landing in the cycle a late commit completes
     - STATUS ``[3]`` ends set, because a set wins over the clear.
   * - SOFT_RESET of wclk while a commit is in flight
     - the pending bank survives. The wclk units switch with the first slot
       at or above ``C`` after the timer has reloaded, and the commit is
       late if that slot is not ``C``.
   * - SOFT_RESET of mclk while a commit is in flight
     - the pending bank survives and the matchers switch again at their
       first frame at or above ``C`` after the reset
   * - SOFT_RESET of sclk while a commit is in flight
     - the matchers switch once frames at or above ``C`` reach them after
       the reset
   * - rclk reset while a commit is in flight
     - busy and the sticky bits clear. A commit whose request has reached
       the data domains (0.25 µs after the COMMIT word) completes there, an
       earlier one may be completed or lost (free). A new commit waits for
       the old one before its request goes out.
   * - SKEW written while slots run
     - it takes effect at any point of a slot. A slot whose cut or close
       point it moves past the current cycle is not closed, and its frame
       leaves as a skipped frame (overflow flag, missing mask 1111). Which
       slot is hit depends on the moment, so the outcome is free. Writing
       SKEW while wclk is held in soft reset avoids it.
   * - SPY_DATA read while the spies freeze
     - entries away from the write pointer are stable. An entry written in
       the cycle it is read is undefined. Every entry read after STATUS
       ``[8]`` reads 1 is final.
   * - SPY_STATUS read as the freeze happens
     - the frozen bit can lead the pointer by up to 0.6 µs, so the pointer
       is final from the next SPY_STATUS word on
   * - freeze now and release in one write
     - Free. The spies end either released and recording from entry 0, or
       frozen with pointer 0, wrap 0 and no new entry.
   * - freeze now, then release in a later write
     - released, recording from entry 0
   * - release, then freeze now in a later write
     - frozen at about 40 entries per µs after the release
   * - release in the same wclk cycle as a freeze event
     - release wins and the event is forgotten. The next event freezes.
   * - freeze event or freeze now while frozen
     - no effect
   * - LINK_STATUS read while counters change
     - one snapshot per word (see Status snapshots)
   * - hold rising during an alignment period
     - the alignment period is sent. Hold acts from the first period formed
       after it is synchronised.
   * - hold during an end-of-frame word
     - words are never split across periods. The end-of-frame word may
       follow its cluster and tracklet words after any number of idle
       periods, and nothing is lost or reordered.
   * - SPI transaction aborted mid-word
     - see SPI

The spy buffers freeze together within 0.25 µs of the last rising SCK edge
of a freeze-now write, and two wclk cycles after a freeze event. On a freeze
caused by a link, the last entry recorded for that link is the character at
which the event was detected. The oldest entry is at the pointer once the
buffer has wrapped and at entry 0 before.

Resets
------

A domain is reset alone by its SOFT_RESET bit or by a loss of lock of its
own PLL. The ULC PLL is the exception, because its loss of lock resets wclk
and rclk together. Every row below gives the required behaviour. Where the RTL
differs, the row says so and the difference is listed under Open points.

Board reset
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During
     - After
   * - lanes, ``fwd_clk_out``
     - static, the clocks stop
     - idle periods and the forwarded clock from the wclk release,
       alignment from period 255, words once every sector has delivered a
       frame end
   * - ``hold_in``
     - ignored
     - honoured from the wclk release
   * - links
     - ignored
     - aligned within 46.6 µs of their domain's release
   * - SRAM
     - ``ce_n``, ``adsc_n``, ``gw_n``, ``oe_n`` high, DQ released, clock
       static
     - first access at the first sclk edge after the release, queues empty
   * - SPI
     - MISO driven 0 while ``spi_cs_n`` is low, no transaction taken
     - all registers at their reset values, PLL lock bits as the PLLs lock

wclk
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During
     - After
   * - lanes, ``fwd_clk_out``
     - keep running with idle and alignment periods, words already handed
       to the lanes are sent. As built, the ODDRX2F are reset and the lanes
       and clock stay low (open point).
     - every frame and sector lost in the reset gets an end-of-frame word
       with the overflow flag and mask 1111, and a sector frame cut short
       is closed by one
   * - ``hold_in``
     - honoured
     - honoured
   * - links 0 to 23
     - ignored. Links 12 to 23 stay aligned in wclk_r, and their FIFOs are
       flushed.
     - a header is taken only once its link is aligned. The timer reloads
       from 13 agreeing headers, and FRAME and STATUS ``[0]`` read 0 until
       then.
   * - SRAM
     - unaffected. The queues keep the frames already written.
     - frames already queued leave normally after the skipped ones
   * - SPI
     - every register can be accessed. FRAME, STATUS ``[0]``, LINK_STATUS
       and SPY_STATUS keep the last snapshot taken before the reset.
     - snapshots resume within 0.6 µs. Spy freeze is cleared and the
       pointers restart at 0. SKEW and the settings are kept.

An SPI access in the first rclk cycle after the release reads either the
last snapshot before the reset or the first one after it.

wclk_r
~~~~~~

Links 12 to 23 restart their receivers and their FIFOs are flushed. Their
hybrids are missing with lost lock until they have realigned and sent a
header that agrees with the slot, which every end-of-frame word of sectors 3
to 5 shows in its flags and mask. Within 0.6 µs LINK_STATUS 12 to 23 read
bit ``[0]`` and the counts in ``[23:8]`` as 0, bits ``[7:1]`` follow the
delay scan and bits ``[31:24]`` are kept. Characters that arrive in the
first cycle after the release are ignored, because the receivers are
scanning. No other port is affected.

sclk
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During
     - After
   * - SRAM
     - ``ce_n``, ``adsc_n``, ``gw_n``, ``oe_n`` high and DQ released from
       the assertion on. A write whose control pins change asynchronously
       may store a wrong word, and a write cut after its address edge
       becomes a read, which is harmless because the queues restart empty.
       Up to three accesses per SRAM are cut, and their read data are never
       enabled onto DQ. The clock keeps running.
     - the first access may start at the first sclk edge after the release
   * - lanes
     - sector frames already in the output FIFOs leave
     - every frame lost in the queues, in the crossing FIFOs or dropped by
       the mergers during the reset leaves as a skipped frame
   * - SPI
     - unaffected
     - unaffected

mclk
~~~~

The matchers restart with empty stores and have no pins. Frames in flight
in them and in their FIFOs leave as skipped frames. The first frame start
after the release is the first frame a matcher takes, and any commit in
flight completes at the first frame at or above its frame number. As built,
the framer also discards the first frame that each matcher completes after
the release, which then leaves as a skipped frame too.

rclk
~~~~

SOFT_RESET bit 4 resets rclk alone for 16 rclk cycles. rclk also resets with
the board reset and, with wclk, on a ULC loss of lock.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During
     - After
   * - SPI
     - MISO driven 0 while ``spi_cs_n`` is low, no transaction taken
     - a transaction already under way is ignored to its end. A
       transaction whose ``spi_cs_n`` falls within two rclk cycles of the
       release, before or after it, may be taken or ignored (free), because
       the ``spi_cs_n`` synchroniser runs through the reset. Later ones are
       taken.
   * - registers
     - not accessible
     - SOFT_RESET reads 0, which releases any domain it held. SPY_SELECT,
       SPY_ADDRESS, busy and the sticky bits read 0. FRAME, LINK_STATUS,
       SPY_STATUS and STATUS ``[0]`` read 0 until the first snapshot
       arrives (0.6 µs). Staged settings, COMMIT, SKEW and SPY_CONTROL keep
       their values.
   * - data path
     - unaffected, active settings and spy freeze kept
     - unaffected

After writing SOFT_RESET bit 4, the controller must end the transaction and
wait 1 µs before the next one.

Open points
-----------

In these places the RTL differs from the behaviour required above, or
meets it less well than it should.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Difference
   * - ``spy_control.sv``
     - freeze now and release in one write have two possible outcomes,
       accepted above as free. A rule that release wins would be simpler to
       verify.
   * - ``register_bus.sv``
     - FRAME, STATUS ``[0]`` and LINK_STATUS show their last values while
       wclk is in reset, so software cannot see the reset there.
   * - ``sram_phy.sv``
     - the pin registers start at zero before sclk runs, so ce_n, adsc_n and
       gw_n are low for a moment at start-up and address 0 can be accessed
       once.

The following were open in an earlier revision and are now built as
required: SOFT_RESET bit 4, the SPI slave waiting for ``spi_cs_n`` high after
an rclk reset, set-wins sticky bits, lanes that keep running through a wclk
reset, three words in every character period, matchers that drop a cut frame
after a flush, and the SRAM pad logic (outputs launched on the falling edge
of sclk, capture three VCO periods after sclk).
