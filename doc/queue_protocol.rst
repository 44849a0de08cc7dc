Queue protocol
--------------

Each SRAM is served by one buffer manager in sclk. It takes whole sector
frames from the three frame FIFOs (wclk to sclk), writes them into the
sector's queue and reads the queue in order into the sector's read FIFO (sclk
to mclk) for the matcher. A queue is a circular buffer of ``QUEUE_WORDS``
words (349,525) starting at word address ``QUEUE_WORDS q`` for sector ``q``
of the device (0 to 2). The protocol below was model-checked in Murphi
before the RTL was written (see Model checking).

Queue tables
~~~~~~~~~~~~

The manager keeps one set of registers per sector and one scheduler.

.. list-table:: Registers of one sector
   :header-rows: 1

   * - Register
     - Width
     - Content
   * - ``state``
     - 3
     - input state, see Frame input
   * - ``resume_decide``
     - 1
     - return to ``DECIDE`` rather than ``IDLE`` after a run record
   * - ``header``, ``size``
     - 36, 8
     - header word of the frame being read, its length in words
   * - ``left``
     - 7
     - data words still to come in the frame being read
   * - ``tail``
     - 20
     - SRAM address of the next word to write
   * - ``commit_tail``
     - 20
     - ``tail`` after the last committed word
   * - ``head``
     - 20
     - SRAM address of the next word to read
   * - ``used``, ``free``
     - 19, 19
     - words from ``head`` to ``tail`` committed or not, and
       ``QUEUE_WORDS - used``
   * - ``ready``, ``has_ready``
     - 19, 1
     - committed words not yet read, and ``ready > 0``
   * - ``run_open``, ``run_first``, ``run_next``, ``run_count``, ``run_flags``, ``run_missing``
     - 1, 32, 32, 24, 5, 4
     - open overflow run, ``run_next = run_first + run_count``
   * - ``record_first``, ``record_count``, ``record_flags``, ``record_missing``
     - 32, 24, 5, 4
     - closed run waiting to be written
   * - ``inflight``
     - 4
     - reads issued whose data have not reached the read FIFO

.. list-table:: Scheduler registers
   :header-rows: 1

   * - Register
     - Content
   * - ``write_dir``
     - direction of the current batch
   * - ``batch``
     - accesses in the current batch, saturating at 8
   * - ``next_write``, ``next_read``
     - round-robin pointers over the three sectors
   * - ``read_quiet``
     - cycles since the last read issue, saturating at 3

The free space of a queue is ``free``. The addresses wrap from
``QUEUE_WORDS (q + 1) - 1`` to ``QUEUE_WORDS q``. Only words between
``head`` and ``head + ready`` are ever read, and only words at or beyond
``commit_tail`` are ever written, so a slot has exactly one owner at a time.

Frame input
~~~~~~~~~~~

The frame length is known from the header: ``size = 2 + ceil(R / 2)`` with
``R`` the sum of the four record counts. A frame is *admitted* when no run is
open and the free space is at least ``size + 2``. The two extra words are the
reserve for one run record, so that the first frame that does not fit can
always be recorded. Admitted frames are written word by word as they arrive,
and ``ready`` and ``commit_tail`` move only when the trailer is written.
A frame that is not admitted is read and discarded, and at its trailer it
joins an overflow run.

.. list-table:: Input states of one sector
   :header-rows: 1

   * - State
     - Action
   * - ``IDLE``
     - With a run open and free space of at least 4, close the run and go to
       ``RUN_START``, returning to ``IDLE``. Otherwise read a word: a header is
       stored in ``header`` and leads to ``DECIDE``, any other word is
       discarded.
   * - ``DECIDE``
     - With a run open, close it if the free space is at least 4 and return
       here afterwards, otherwise go to ``DROP``. With no run open, go to
       ``HEADER`` if the free space is at least ``size + 2``, otherwise to
       ``DROP``.
   * - ``HEADER``
     - Write the header when granted, then ``STORE``.
   * - ``STORE``
     - Each write grant reads one word and writes it. The trailer commits
       the frame and leads to ``IDLE``.
   * - ``DROP``
     - Read and discard words. The trailer updates the run (see Overflow
       runs) and leads to ``IDLE`` or ``RUN_START``.
   * - ``RUN_START``, ``RUN_END``
     - Write the run start and run end of the closed run when granted. The
       run end commits both words, then the state returns to ``IDLE`` or
       ``DECIDE``.

The pointers move with every write grant. In ``STORE`` a grant reads one word
and checks it against the header, and a word out of place turns the grant
into an idle cycle. A header
in place of a data word or trailer means the frame was cut by a flush of the
frame FIFO. The partial frame is dropped by setting ``tail`` back to
``commit_tail`` and ``used`` back to ``ready``, and the new header goes to
``DECIDE``. Any other word out of place (a trailer before the last data word,
a data word in place of the trailer, a run word) drops the partial frame in
the same way, and the manager returns to ``IDLE``, which discards up to the
next header. These words never appear in normal operation.

Overflow runs
~~~~~~~~~~~~~

At the trailer of a discarded frame ``n`` with flags ``f`` and mask ``m``,
the run registers are updated with the overflow flag added to ``f``:

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - no run open
     - open a run: first ``n``, count 1, flags ``f``, mask ``m``
   * - ``n = run_next``, same flags and mask, count below 2^24 - 1
     - extend: count plus one
   * - otherwise, free space at least 2
     - split: move the run to the record registers for writing, open a new
       run with ``n``
   * - otherwise
     - merge: flags and mask are ORed into the open run and, when ``n`` is
       not below ``run_next`` and ``n - run_first + 1`` fits 24 bits, the
       count becomes ``n - run_first + 1``

The open run stays in registers while frames keep being discarded, and is
written when the queue has room for the record plus the reserve (free space
of at least 4), either at a frame boundary or before the next frame is
decided. A frame is never admitted ahead of an open run, so the queue keeps
frame-number order.

The reserve guarantees that a run can be written when it first splits. When
a second split finds less than two free words, the flags and masks of the
newer frames are ORed into the open run instead. They are then reported for
more frames than they belong to, which is allowed because every such frame
carries the overflow flag, and no flag or mask bit of an overflowed frame is
ever lost (second review, case 6). A merge can also cover frame numbers that
were lost to a reset in between, which the framer would otherwise have
reported as skipped.

A run that reaches 2^24 - 1 frames (33 s of continuous overflow) cannot be
merged further. The frames after it are discarded without a record until the
run can be written, and the framer reports them through its skipped-number
rule.

Queue output
~~~~~~~~~~~~

Reads follow ``head`` through committed words only, regardless of frame
boundaries. Read data cannot be held back, so a read is issued for sector
``q`` only when ``inflight < out_space``, where ``out_space`` is the free
space of the read FIFO seen from its write side. ``out_space`` must count a
word written in cycle ``t`` as used from cycle ``t + 1`` on, may lag behind
reads on the mclk side, and reads 0 while the FIFO is in reset. Read data
are offered with ``out_valid`` for exactly one cycle. ``out_ready`` is low
only while the read FIFO is in reset, and a word offered then is dropped.

Hold back-pressure needs no extra rule. A held matcher stops reading, its
read FIFO fills, ``out_space`` falls to zero, reads of that queue stop, the
queue fills and later frames become overflow runs. The other two queues of
the device are not affected.

SRAM scheduling
~~~~~~~~~~~~~~~

The manager issues at most one SRAM access per cycle. Accesses are grouped
into batches of one direction so that the bus turnaround costs little:

- A write batch goes on while any sector has a write request. It ends when a
  read request is waiting and either no write request is left, or eight
  writes have been issued and no frame FIFO holds ``URGENT_LEVEL`` words or
  more (256 by default). The frame FIFOs therefore have priority when they
  fill.
- A read batch goes on while any sector can read. It ends when a write
  request is waiting and either no read is possible or eight reads have
  been issued.
- The cycle in which the direction turns issues nothing. A write is issued
  no earlier than four cycles after the last read.
- Within a direction the sectors are served round robin, one word per grant.

A write request is a sector in ``HEADER``, ``RUN_START`` or ``RUN_END``, or
in ``STORE`` with a word in its frame FIFO. A read request is a sector with
``ready > 0`` and ``inflight < out_space``.

With both directions busy a cycle of 20 carries 8 writes, one turning cycle,
8 reads and three turning cycles, so 80 % of the edges carry an access. The
requirement of 82 M accesses per second per device at full load needs 66 %
of 125 MHz, within the 70 % budget.

SRAM command timing
~~~~~~~~~~~~~~~~~~~

For an access issued in cycle ``t`` (stage 0) the manager's SRAM outputs and
the pins follow this table. The phy adds one output register, so the pins
show in cycle ``t + k + 1`` what the manager drives in cycle ``t + k``.

.. list-table::
   :header-rows: 1

   * - Manager outputs in cycle
     - Pins in cycle
     - Read
     - Write
   * - ``t + 1``
     - ``t + 2``
     - ``sram_addr``, ``sram_ce_n`` and ``sram_adsc_n`` low, ``sram_gw_n``
       high
     - ``sram_addr``, ``sram_ce_n`` and ``sram_adsc_n`` low
   * - ``t + 2``
     - ``t + 3``
     -
     - ``sram_gw_n`` low, ``sram_dq_oe`` high, ``sram_dq_out``
   * - ``t + 3``, ``t + 4``
     - ``t + 4``, ``t + 5``
     - ``sram_oe_n`` low
     -
   * - ``t + 6``
     -
     - ``sram_dq_in`` holds the word (``READ_LATENCY`` = 6)
     -

The SRAM samples the address at the end of pin cycle ``t + 2`` and the write
data at the end of ``t + 3``, and drives read data from the end of ``t + 4``
until just after the end of ``t + 5``. The phy captures them on sclk_shift and
passes them to sclk at the end of ``t + 5``. The scheduling rules give these
pin guarantees, which the unit testbench checks in every case:

- a write is issued at least 4 cycles after a read, so pin cycle ``t + 6`` of
  the read stays undriven before the write data;
- a read is issued at least 2 cycles after a write, so ``sram_gw_n`` is high
  during its address cycle;
- a write to a slot freed by a read lands 7 or more cycles after the read,
  long after its data have left the SRAM.

SRAM phy
~~~~~~~~

``sram_phy`` holds the output registers, which are meant to be packed into
the I/O cells, and the read capture. It drives one output enable per DQ bit
for the pads, which the top level instantiates. The capture register is
clocked by sclk_shift, which lags sclk by about 5 ns (assumed, to be set by
the clock plan). Read data are valid at the pins from 3.7 ns after an edge to
1.6 ns after the next one, so the capture edge has about 1.3 ns of setup and
4.6 ns of hold margin before the I/O cell's own figures, and the path from
the capture register to the sclk register has 3 ns. The SRAM clock is
forwarded by the top level in phase with sclk.

.. list-table:: ``sram_phy`` pin side
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``pin_addr``, ``pin_ce_n``, ``pin_adsc_n``, ``pin_gw_n``, ``pin_oe_n``
     - out
     - 20, 1, 1, 1, 1
   * - ``pin_dq_o``, ``pin_dq_oe``
     - out
     - 36, 36
   * - ``pin_dq_i``
     - in
     - 36

Its other ports are the manager's SRAM ports of the same names, ``clk``
(sclk), ``clk_shift`` and ``rst``.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The crossing FIFOs must meet three rules. A reset on either side clears both
pointers together through the reset request and acknowledge, so the reader
never sees stale words ((0 - 30) mod 64 = 34 in the case of the second
review). The write side refuses words (``in_ready`` low on the merger side,
``out_ready`` low and ``out_space`` zero on the manager side) until the
logic behind the read side is out of reset and the flush is complete. The
manager does not use the FIFO's flush indication. A reader that meets a
header or run start inside a frame drops the partial frame and starts the
new one, which happens after a flush caused by the writer's reset, and a
reader coming out of its own reset discards up to the next header or run
start.

.. list-table::
   :header-rows: 1

   * - Reset
     - Buffer manager
     - Frames lost
   * - sclk
     - All tables clear, queues empty, run registers closed without a
       record. Inputs are discarded up to the next header.
     - every frame not yet read completely by the matcher, and the frames
       the mergers drop while the frame FIFO refuses
   * - wclk
     - The frame FIFO is flushed. A frame cut in ``STORE`` or ``DROP`` is
       dropped when the next header arrives. Committed frames and the open
       run are kept.
     - frames not yet committed or counted in a run
   * - mclk
     - The read FIFO is flushed. Read data arriving meanwhile are dropped,
       and later reads continue from ``head``. The matcher discards up to
       the next header or run start.
     - frames with a word read from the queue before the flush ended

A frame cut by a wclk reset holds its space, and any open run stays in
registers, until the next header reaches the manager. The merger sends one
within a frame period after its reset, so this delays but never stops the
queue. The framer reports every lost frame through its skipped-number rule.

Ports
~~~~~

.. list-table:: ``buffer_manager`` (one per SRAM, sclk)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Content
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 3, 3, 3 x 36
     - frame FIFO read side per sector
   * - ``in_level``
     - in
     - 3 x 10
     - words held in each frame FIFO, for write priority
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 3, 3, 3 x 36
     - read FIFO write side per sector
   * - ``out_space``
     - in
     - 3 x 10
     - free words in each read FIFO
   * - ``sram_addr``, ``sram_ce_n``, ``sram_adsc_n``, ``sram_gw_n``, ``sram_oe_n``
     - out
     - 20, 1, 1, 1, 1
     - SRAM command to the phy
   * - ``sram_dq_out``, ``sram_dq_oe``, ``sram_dq_in``
     - out, out, in
     - 36, 1, 36
     - SRAM data to and from the phy
   * - ``occupancy``
     - out
     - 3 x 19
     - ``used`` of each queue
   * - ``overflow_runs``
     - out
     - 3 x 16
     - run records written per queue, saturating

Parameters are ``FIRST_SECTOR`` (0 or 3, used in simulation messages only),
``QUEUE_WORDS`` (reduced in unit tests), ``URGENT_LEVEL`` and
``READ_LATENCY``.

Model checking
~~~~~~~~~~~~~~

Two Murphi models in ``formal/murphi`` are run by ``make model`` (rumur,
outside CI). ``make model-planted`` runs copies with known bugs, each of
which must stop on its expected error, and ``make model-cover`` shows that
the interesting events are reached.

- ``queue_messages`` is the protocol at word level: a merger sending frames
  1 to 4 of zero or one data word with one folded flag bit, a frame FIFO and
  a read FIFO of two words, one sector with a queue of 6 words, a read path
  with one word in flight, a matcher that may hold at any time, and one
  reset of wclk, sclk or mclk at any point. A word that a receiver's state
  does not expect is an error, except the recovery words after a reset.
- ``queue_pipeline`` is the manager cycle by cycle: two sectors, queues of 5
  words, frame and read FIFOs of two words with a lagging ``out_space``,
  batches of two, the turnaround rules, the six-stage read pipeline with the
  SRAM array written and sampled on the edges of the table above, and one
  wclk or mclk reset. Sector 0 sends frames 1 and 2 of varying shape and
  flags, sector 1 one fixed frame.

Both check ownership (no write into a slot that is committed or under read,
no read of an uncommitted slot, no push into a full FIFO), data (words read
equal words written, no spliced frame, flags of every overflowed frame kept
in its run), order (frame numbers rise through frames and runs, gaps only
for frames lost to a reset, judged against the frames each reset can
actually lose) and deadlock (``queue_messages`` with a liveness property
that a drained state is always reachable, ``queue_pipeline`` with stuttering
detection and a bound of four cycles in which requests wait without a grant).

The models leave out the sclk reset in the pipeline model (it clears every
table at once), more than one reset per run, counts near 2^24, the frame
number's upper byte, the urgent level other than a full frame FIFO, and the
third sector, which only adds a round-robin position. Batches are two
accesses instead of eight, which shortens the turns without changing a rule.

The models found two faults in the first version of the protocol, and each
is now a test case:

- A frame cut by a wclk reset while a run was open left the manager in
  ``DROP``. The next header skipped the frame boundary, where the run was
  written, and the new frame was admitted ahead of the run. The fix is the
  rule that a frame is admitted only with no run open, with the run written
  in ``DECIDE`` when it fits.
- A cut frame waits for the next header, so the queue cannot drain to empty
  when no further frame comes. We accepted this because the merger always
  sends one, and the drained condition allows it.

While writing the models we also decided that the turning cycle provides
the write-to-read gap (a separate counter is never needed), and that a
merge may cover frame numbers lost to a reset.

Test cases
~~~~~~~~~~

Each directory ``tests/cases/queue_*`` holds one ``case.txt`` for the
buffer manager's unit testbench. Lines are commands run in order, and ``#``
starts a comment.

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``queue_words N``
     - ``QUEUE_WORDS`` parameter of the manager
   * - ``read_fifo_words N``
     - depth of the testbench's read FIFOs, which set ``out_space``
   * - ``frame S N R [flags B5] [missing B4]``
     - push sector frame ``N`` with ``R`` records into sector ``S``'s frame
       FIFO, flags and mask in binary (default zero)
   * - ``cut S N R K``
     - push the header of frame ``N`` with ``R`` records and only its first
       ``K`` data words, as left by a flushed frame FIFO
   * - ``hold S on|off``
     - stop or resume reading sector ``S``'s read FIFO
   * - ``wait N``
     - wait ``N`` sclk cycles
   * - ``drain``
     - wait until every frame FIFO, queue and read FIFO is empty
   * - ``reset sclk N``, ``reset mclk S N``
     - hold the manager, or sector ``S``'s read FIFO, in reset for ``N``
       cycles
   * - ``check S occupancy N``, ``check S out_words N``
     - compare ``occupancy``, or the number of words the manager has
       written into the read FIFO so far
   * - ``expect S frame N R [flags B5] [missing B4]``
     - next frame accepted by sector ``S``'s reader
   * - ``expect S run N C flags B5 missing B4``
     - next run accepted by the reader (run start and run end)

All records go to layer 0. Record ``k`` of frame ``N`` has origin own, long
flag clear and position ``(64 N + k) mod 16384``. Frame numbers are below
2^24. The ``expect`` lines of a sector list every frame and run its reader
accepts, in order, and are compared after the last command. The reader
discards up to the next header or run start after its own reset.
