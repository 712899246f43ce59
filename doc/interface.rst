=====================
Fitzroy-CLS interface
=====================

Fitzroy-CLS takes hits from four readout chips over four 6-bit ports, sends one 48-bit record per cluster
over a 16-bit output port, and is configured and read over SPI. This document gives what is seen at those
pins and in the registers, fully enough for a testbench to check the chip from the outside. How the chip
works inside is described in Fitzroy-CLS specification.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - core clock, 7.5 ns (133 MHz), 40 ns in scan shift
   * - ``clk_port``
     - in
     -
     - port clock, 25 ns (40 MHz), one rising edge per bunch crossing
   * - ``spi_sclk``
     - in
     -
     - SPI clock, 100 ns or longer, runs only while ``spi_cs_n`` is low
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 for scan test, which runs the port and SPI logic on ``clk_core`` and takes every reset from
       ``rst_n`` directly
   * - ``scan_en``
     - in
     - ``clk_core``
     - scan shift enable, used only with ``test_mode`` = 1, also enables the clock gates
   * - ``bcr``
     - in
     - ``clk_port``
     - crossing counter reset from the board
   * - ``rx_frame``
     - in
     - ``clk_port``
     - high in beat 0 of every frame, shared by the four readout ports
   * - ``rx0_data[5:0]`` to ``rx3_data[5:0]``
     - in
     - ``clk_port``
     - readout ports of chips 0 to 3, ``rx0_data[5:0]`` also the six scan inputs
   * - ``tx_data[15:0]``
     - out
     - ``clk_port``
     - record beats, ``tx_data[5:0]`` also the six scan outputs while ``test_mode`` = 1
   * - ``tx_frame``
     - out
     - ``clk_port``
     - high in beat 0 of each record
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI slave select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, always driven, 0 outside a read's data phase

The three clocks are asynchronous to each other. Outputs drive 30 mA pad cells. The supply pads and the
placement of every pad are given in Fitzroy-CLS specification, section Pads.


Pin timing
==========

All figures are at the pins, against the clock at its pin, at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Clock edge
     - Requirement
   * - ``rx_frame``, ``rx*_data``, ``bcr``
     - rising ``clk_port``
     - launched by the board at one edge, valid 11 ns after it and held 2 ns after the next edge, which
       samples them
   * - ``tx_data``, ``tx_frame``
     - rising ``clk_port``
     - change after the launching edge and are valid at most 12 ns after it into 10 pF, held until the
       next edge, at which the board samples them
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - change after the falling edge within 40% of the SPI period, sampled by the chip on the rising edge
   * - ``spi_miso``
     - ``spi_sclk``
     - changes after the falling edge within 40% of the SPI period, sampled by the host on the rising edge

``spi_cs_n`` must fall at least half an SPI period before the first rising edge of ``spi_sclk`` and rise no
earlier than half a period after the last falling edge. ``spi_cs_n`` stays high for at least half an SPI
period between frames.


Readout ports
=============

Hit frame
---------

Each readout port carries one hit per frame of five beats, one beat per ``clk_port`` cycle. ``rx_frame``
is high in beat 0. Beat 0 holds the most significant bits of the hit, and ``rxk_data[5]`` is the most
significant bit of each beat.

.. list-table:: Hit word (30 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 29:21
     - column
     - 0 to 399
   * - 20:12
     - row
     - 0 to 191
   * - 11:8
     - charge
     - 0 to 15
   * - 7:0
     - crossing stamp
     - 0 to 255

.. list-table:: Beats
   :header-rows: 1

   * - Beat
     - ``rx_frame``
     - ``rxk_data[5:0]``
   * - 0
     - 1
     - hit bits 29:24, column[8:3]
   * - 1
     - 0
     - hit bits 23:18, column[2:0] and row[8:6]
   * - 2
     - 0
     - hit bits 17:12, row[5:0]
   * - 3
     - 0
     - hit bits 11:6, charge and stamp[7:6]
   * - 4
     - 0
     - hit bits 5:0, stamp[5:0]

For example, column 10, row 20, charge 3 and stamp 40 make the hit word ``0x1414328``, sent as the beats
``000001``, ``010000``, ``010100``, ``001100`` and ``101000``.

A readout chip sends each pixel at most once per crossing. ``rx_frame`` is shared by all four ports, so their
frames are aligned. A frame starts at every ``rx_frame`` high and is complete at its fifth beat. If
``rx_frame`` is high again before the fifth beat, the unfinished frame is abandoned without being counted and
a new frame starts. Beats after the fifth are ignored until ``rx_frame`` is high again. After a reset the
receivers ignore the ports until the next ``rx_frame`` high.

Idle and invalid frames
-----------------------

A port with nothing to send puts the idle code, column 511, in its frame. Idle frames are dropped silently
and are not counted, whatever the other fields hold. A frame with any other column above 399 or a row above
191 is invalid. It is dropped at the receiver and counted in ``lost_hits``.

Each receiver buffers eight hits. A hit that completes while its receiver's buffer is full is dropped and
counted in ``lost_hits``.

Crossings and stamps
--------------------

Every rising edge of ``clk_port`` is one crossing. An edge at which ``bcr`` is sampled high is crossing 0 of
a new epoch, and a hit's stamp is its crossing's number in the epoch modulo 256. ``bcr`` is timed like the
readout data.

Crossing ``T`` closes ``L`` crossings after it, ``L`` being the window latency. A hit whose crossing has
closed by the time the chip admits it is late. It is dropped and counted in ``late_hits`` and ``lost_hits``.
The exact rules, in terms of the chip's own crossing count, are in Fitzroy-CLS specification, section
Crossings, epochs and windows. At the pins, with ``a`` the number of ``clk_port`` edges from a hit's
crossing to the edge that samples the last beat of its frame:

- A hit with ``a <= L - 3`` is never late, provided its receiver was not backed up and the chip was
  taking hits.
- A hit with ``a >= L + 1`` is always late, unless ``window_latency`` has just been raised or a full
  record queue has stopped the pipeline.
- For ``a`` from ``L - 2`` to ``L`` the outcome depends on synchronizer phases and is not specified.

A readout chip sends a hit no earlier than its crossing, so ``a`` is at least 4; other stamps are
forbidden. For example, with ``L = 16`` a hit of crossing 100 whose last beat is sampled at edge 113 is
always taken, and one whose last beat is sampled at edge 117 or later is always late.

A hit whose last beat is sampled three or more edges before the edge that samples ``bcr`` belongs to the
old epoch, and one whose last beat is sampled at that edge or later to the new epoch. In between, the
epoch depends on synchronizer phases.


Module geometry
===============

Chip ``k`` is connected to port ``k``. Chips 0 and 1 form the bottom row of the module, and chips 2 and 3,
rotated by 180 degrees, the top row. Records give positions on the module grid of 802 columns (``x``, 0 to
801, left to right) and 386 rows (``y``, 0 to 385, bottom up). The pixels along the gaps between chips are
double size. A wide pixel covers grid columns ``x`` and ``x + 1``, a tall pixel grid rows ``y`` and ``y + 1``.

Clustering uses pixel indices instead, which count every pixel once: pixel column ``p`` (0 to 799) and
pixel row ``q`` (0 to 383).

.. list-table:: Mapping of chip column ``c`` and row ``r``
   :header-rows: 1
   :widths: 10 30 30 15 15

   * - Chip
     - Grid column ``x``
     - Grid row ``y``
     - ``p``
     - ``q``
   * - 0, bottom left
     - ``c`` for ``c <= 398``, 399 wide for ``c = 399``
     - ``r`` for ``r <= 190``, 191 tall for ``r = 191``
     - ``c``
     - ``r``
   * - 1, bottom right
     - 401 wide for ``c = 0``, ``402 + c`` for ``c >= 1``
     - as chip 0
     - ``400 + c``
     - ``r``
   * - 2, top left
     - 399 wide for ``c = 0``, ``399 - c`` for ``c >= 1``
     - 193 tall for ``r = 191``, ``385 - r`` for ``r <= 190``
     - ``399 - c``
     - ``383 - r``
   * - 3, top right
     - 401 wide for ``c = 399``, ``801 - c`` for ``c <= 398``
     - as chip 2
     - ``799 - c``
     - ``383 - r``

For example, column 0, row 0 of chip 2 is ``p = 399, q = 383`` and covers grid columns 399 and 400 in grid
row 385.


Clusters
========

Two admitted hits are neighbours when ``|p - p'| <= 1``, ``|q - q'| <= 1`` and their crossings differ by at
most one. A cluster is a set of admitted hits connected through neighbours, and each cluster leaves as
exactly one record. A cluster may leave as several records only when the chip has had to drop an entry of
its eviction buffer, which is counted in ``evict_drops``.

A cluster whose newest hit is in crossing ``X`` is complete when crossing ``X + 1`` closes, and its record
is sent then. Records therefore leave in the order of their last crossing, and records with the same last
crossing leave in any order. The time from a close to the first record of that window is given in
Fitzroy-CLS specification, section Close-to-record latency.


Records
=======

.. list-table:: Record (48 bits)
   :header-rows: 1
   :widths: 12 48 15 25

   * - Bits
     - Field
     - Width
     - Saturation
   * - 47:40
     - first crossing, the stamp of the cluster's oldest hit
     - 8
     - none
   * - 39:37
     - crossing span, last crossing minus first
     - 3
     - 7
   * - 36:27
     - minimum grid column ``x``
     - 10
     - none
   * - 26:18
     - minimum grid row ``y``
     - 9
     - none
   * - 17:15
     - column size - 1, in grid columns
     - 3
     - 7
   * - 14:12
     - row size - 1, in grid rows
     - 3
     - 7
   * - 11:7
     - hit count
     - 5
     - 31
   * - 6:0
     - charge sum
     - 7
     - 127

A saturating field holds its largest value when the true value is at or above it. The first crossing is
the stamp in the epoch in force when the cluster's window closes. The first crossing and the span are exact
only for clusters whose hits lie within 128 consecutive crossings.

For example, three hits of chip 0 at (column 10, row 20, charge 3, stamp 40), (11, 20, 4, 40) and
(11, 21, 5, 41) give first crossing 40, span 1, minimum column 10 and row 20, both sizes - 1 equal to 1,
count 3 and charge 12. The record is ``0x28205050918C``.

Output port timing
------------------

A record is sent in three beats on consecutive ``clk_port`` cycles, bits 47:32, then 31:16, then 15:0 on
``tx_data[15:0]``. ``tx_frame`` is high in the first beat only. Records may follow each other without a gap,
in which case ``tx_frame`` is high every third cycle. While no record is sent, and while the port domain is
in reset, ``tx_data`` and ``tx_frame`` are 0. The record of the example above appears as ``0x2820`` with
``tx_frame`` high, then ``0x5050`` and ``0x918C``.


SPI
===

The SPI slave works in mode 0. The host drives ``spi_mosi`` and the chip drives ``spi_miso``, both changing
after falling edges of ``spi_sclk`` and sampled on rising edges, most significant bit first. One access is
a frame of 48 bits while ``spi_cs_n`` is low.

.. list-table:: SPI frame
   :header-rows: 1

   * - Bits
     - Rising edges
     - Content
   * - 47
     - 1
     - 1 for a write, 0 for a read
   * - 46:40
     - 2 to 8
     - register address
   * - 39:32
     - 9 to 16
     - turnaround, ignored
   * - 31:0
     - 17 to 48
     - write data on ``spi_mosi``, or read data on ``spi_miso``

A write is performed when the 48th bit is taken. A frame shorter than 48 bits does nothing, and bits after
the 48th are ignored. A read fetches the register in the core after the command byte and shows
``data[31]`` on ``spi_miso`` from the falling edge after the 16th rising edge, one bit per falling edge, so
the host samples bit 31 on the 17th rising edge and bit 0 on the 48th. ``spi_miso`` is 0 at every other
time. Reads have no side effects. A read in the frame after a write returns the written value.

For example, writing 20 to ``WINDOW_LATENCY`` sends the command byte ``0x82``, one turnaround byte and
``0x00000014``. Reading ``ID`` sends ``0x00`` and any further 40 bits, and the chip returns ``0x46434C53``,
the letters FCLS.

The SPI logic is held clear while ``rst_n`` is low and while ``spi_cs_n`` is high, so every frame starts
fresh. The host must keep ``spi_cs_n`` high while ``rst_n`` is low. Until the core has left ``rst_n``, the
chip ignores frames, so a write is lost and a read returns 0. A frame that starts after ``rst_n`` has risen
is served. The register file works during the soft resets and during BIST.


Registers
=========

Every register is 32 bits wide. Addresses not listed read 0 and ignore writes, and so do bits not listed.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x46434C53
     - constant
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - reset and command bits, below
   * - 0x02
     - ``WINDOW_LATENCY``
     - RW
     - 16
     - [4:0] window latency ``L`` in crossings, a value of 0 reads back as 0 and acts as 1
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - status bits, below
   * - 0x04
     - ``HITS_TAKEN``
     - RO
     - 0
     - counter
   * - 0x05
     - ``BUSY_CYCLES``
     - RO
     - 0
     - counter
   * - 0x06
     - ``LOST_HITS``
     - RO
     - 0
     - counter
   * - 0x07
     - ``LATE_HITS``
     - RO
     - 0
     - counter
   * - 0x08
     - ``RECORDS``
     - RO
     - 0
     - counter
   * - 0x09
     - ``EVICT_DROPS``
     - RO
     - 0
     - counter
   * - 0x0A
     - ``LABEL_WAITS``
     - RO
     - 0
     - counter
   * - 0x0B
     - ``CONFIG``
     - RO
     - 64
     - [7:0] LIVE_LABELS, the number of live labels

Every register is reset by ``rst_n`` only. The soft resets and BIST leave the register file and the
counters alone.

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Function
   * - 0
     - ``core_reset``
     - 1 holds the core datapath in reset, reads back as written
   * - 1
     - ``port_reset``
     - 1 holds the port domain in reset, reads back as written
   * - 2
     - ``bist_start``
     - writing 1 starts BIST if ``core_reset`` was already 1 before the write and BIST is idle, otherwise
       the start is refused, reads 0
   * - 3
     - ``counter_clear``
     - writing 1 clears every counter, reads 0

What each reset holds and its minimum length are given in Fitzroy-CLS specification, section Resets. The
soft reset bits must stay set for at least four ``clk_port`` periods, which any two SPI frames take.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 18 74

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``bist_done``
     - BIST has finished, cleared by the next accepted start
   * - 1
     - ``bist_busy``
     - BIST is running
   * - 2
     - ``bist_refused``
     - the last start was refused, cleared by the next accepted start
   * - 3
     - ``core_ready``
     - the core is out of reset and its row buffer clear has finished, so hits are taken
   * - 25:16
     - ``bist_fail[9:0]``
     - bit ``i`` set if macro ``i`` mismatched in the last BIST (0 to 7 row buffer banks, 8 cluster table,
       9 record queue), cleared by the next accepted start

A BIST run takes at least 2,560 core cycles. It erases every pending cluster and record. The host then
clears ``core_reset``, and the chip takes hits once ``core_ready`` is 1.

Counters
--------

The counters are 32 bits wide and saturate at 0xFFFFFFFF. They are cleared by ``rst_n`` and by writing 1 to
``counter_clear``. When several events of one counter fall in the same core cycle, they all add.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Counts
   * - ``HITS_TAKEN``
     - hits admitted into the pipeline
   * - ``BUSY_CYCLES``
     - core cycles in which admission holds a hit (it takes it, drops it as late, or keeps it because its
       queue to the lookup is full or no label is free) or issues a close token, and every cycle of the
       row buffer clear after a core reset (258 cycles). A close token that waits in admission's queue
       while no hit is held does not count
   * - ``LOST_HITS``
     - late hits, invalid frames, hits dropped at a full receiver buffer and entries dropped at a full
       eviction buffer
   * - ``LATE_HITS``
     - hits dropped because their crossing had closed
   * - ``RECORDS``
     - records handed to the port domain, including those a port reset discards before they are sent
   * - ``EVICT_DROPS``
     - entries dropped at a full eviction buffer
   * - ``LABEL_WAITS``
     - core cycles in which a hit waited for a free label

The throughput figure is ``cycles_per_hit_x100 = 100 x BUSY_CYCLES / HITS_TAKEN``, which must be at most 400
in the sustained workload with ``LOST_HITS`` exactly 0. Busy cycles count what the pipeline spends, not the
offered load, so the figure measures capacity whatever the hit rate.


Requests that meet
==================

The table lists every place where two requests can meet on one register, label, buffer or port, and the
outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SPI write of ``counter_clear`` in the cycle a counter increments
     - the clear wins and the counter reads 0
   * - SPI write to ``CONTROL`` in the cycle the BIST controller drops ``bist_start``
     - the written value wins
   * - SPI read of a counter while it counts
     - the value in the core cycle in which the read is performed
   * - SPI read of ``STATUS`` while BIST finishes
     - the value in the core cycle in which the read is performed
   * - write that sets ``core_reset`` and ``bist_start`` together
     - the start is refused, because ``core_reset`` must be 1 before the write
   * - BIST start while ``core_reset`` is 0 or BIST is running
     - refused, ``bist_refused`` is set and nothing else changes
   * - ``core_reset`` cleared while BIST runs
     - the core datapath stays in reset until BIST is done, then starts its row buffer clear
   * - merge and completion on one label
     - cannot happen, a close token takes no root that a pass of an earlier hit still has to touch, and a
       hit admitted after the token cannot reach a complete root
   * - reservation and release of one label
     - cannot happen, a label is offered only while free and a released label is offered two cycles later
       at the earliest
   * - hit waiting for a free label while a close is due
     - the close goes first, then the waiting hit is judged against the new closed crossing
   * - hit and close in the same cycle
     - the close token goes first, then the hit is judged against the new closed crossing, except for a
       hit of the closing crossing that arrived before its close was due (Fitzroy-CLS specification,
       section Admission), which goes first, and while 2 to 31 closes are due (below)
   * - hits from several ports in the same cycle
     - taken round-robin, clusters and records do not depend on the order
   * - full record queue
     - the pipeline holds with the close tokens in it and the receivers fill. Hits dropped at full
       receivers count in ``lost_hits``, and so do hits that the closes owed meanwhile pass once the queue
       has room, as late hits
   * - full eviction buffer
     - the evicted entry is dropped and counted in ``evict_drops`` and ``lost_hits``, its cluster may leave
       as two records
   * - full receiver buffer
     - the hit is dropped and counted in ``lost_hits``
   * - all labels live
     - hits wait and ``label_waits`` counts the cycles, closes go on and release labels
   * - records with the same last crossing
     - order free
   * - ``window_latency`` raised in traffic
     - no crossing reopens, closes pause until the crossing count minus the new latency passes the newest
       closed crossing
   * - ``window_latency`` lowered in traffic
     - the skipped crossings close in quick succession, one close token each. While 2 to 31 are due,
       waiting hits take turns with them and are judged against the closed crossing of their turn
   * - ``window_latency`` written again while closes owed at the last change still wait (a stopped
       pipeline)
     - the new value takes effect once those closes have been made
   * - ``bcr`` high at several consecutive edges
     - each edge starts a new epoch, the last is crossing 0
   * - ``bcr`` during a port soft reset
     - taken as usual, the crossing count is not part of the port domain reset
   * - two resets together
     - each acts as it does alone, hits are taken once all have ended and the row buffer clear is done,
       the order of release is free
   * - ``rst_n`` while a soft reset bit is set
     - ``rst_n`` clears the bit
   * - frame ending while the core is in reset
     - dropped, not counted
   * - frame ending during the row buffer clear
     - buffered until the clear is done, and counted as lost if its receiver buffer is full. Windows go
       on closing during the clear
   * - record in the serializer at a core reset
     - sent in full, as is a record that the serializer takes at one of the next two ``clk_port`` edges
       (three where a synchronizer resolves late). No other record leaves
   * - records in the port FIFO and serializer at a port reset
     - discarded, ``tx_data`` and ``tx_frame`` go to 0, the record queue keeps the rest
