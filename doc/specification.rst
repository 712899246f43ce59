=========================
Fitzroy-CLS specification
=========================

Fitzroy-CLS is a pixel cluster concentrator in IHP SG13G2. It sits on a hybrid pixel module behind four
readout chips, takes their hits, groups neighbouring hits into clusters and sends one 48-bit record per
cluster to the board. The chip is one flat design, ``fcls_chip``, which holds the pad ring and the core
``fcls_core``. About 32,000 cells and ten SRAM macros fit one flat run, so ``fcls_chip`` is the only
sign-off level.

What the pins and registers show (hit frames, records, the SPI frame, the register map and the outcome of
requests that meet) is given in Fitzroy-CLS interface. This document describes how the chip produces it.


Data flow
=========

Each readout chip sends 30-bit hits over its own 6-bit port on the port clock. Four receivers deserialize
the frames and hand the hits to the core clock domain. Admission takes the four streams in turn, converts
chip coordinates to module coordinates, gives each hit an extended crossing number and drops hits whose
window has already closed. The lookup finds the hit's neighbours in the row buffers and the eviction
buffer and writes the hit back. The labeler merges the labels of the neighbours by union-find, and the
cluster table accumulates each cluster's extent, hit count, charge sum and first crossing. When a
crossing's window closes, every cluster that can no longer grow is complete, and the emitter sends it as
a record over the 16-bit output port.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 46 20

   * - Unit
     - Clock
     - Function
     - Storage
   * - ``fcls_rx`` (four)
     - port, core
     - Deserializes frames, drops idle and invalid frames, carries hits into the core through an 8-entry
       Gray-pointer FIFO
     - 8 x 30 flip-flops each
   * - ``fcls_timebase``
     - port, core
     - Crossing count, epochs, window close requests
     - flip-flops
   * - ``fcls_remap``
     - core
     - Admission: round-robin over the receivers, remapping, extended crossing, lateness, label
       reservation, close tokens, throughput events
     - none
   * - ``fcls_lookup`` with eight ``fcls_rowbuf``
     - core
     - Neighbour search and update, eviction buffer, sweep, clear after reset
     - eight 256x32 SRAMs, 32-entry eviction buffer
   * - ``fcls_labeler``
     - core
     - Label allocation, union-find, completion and release
     - label file, LIVE_LABELS x 17 flip-flops
   * - ``fcls_cluster_table``
     - core
     - Accumulation per cluster, record formation
     - 256x48 SRAM
   * - ``fcls_emitter``
     - core, port
     - Record queue, FIFO to the port domain, 3-beat serializer
     - 256x48 SRAM, 4 x 48 flip-flops
   * - ``fcls_spi``
     - SPI, core
     - SPI slave, register file, counters
     - flip-flops
   * - ``fcls_mbist``
     - core
     - March C- on all ten macros through their BIST ports
     - none
   * - wrappers
     - all
     - SRAMs, clock gates, clock multiplexers, synchronizers, pads
     - none

The logic comes to about 28,000 cells before buffering and 32,000 after synthesis. The sizing parameter
is LIVE_LABELS, the number of live labels. It starts at 128 and is set after the first synthesis, within
64 to 128, to come nearest 32,000 cells.


Hit slot and throughput
=======================

Every port carries at most one hit per five port cycles, so the four ports together deliver at most
``4 x 40 MHz / 5 = 32 Mhit/s``. At the 133 MHz core clock that is one hit every 4.16 core cycles. The
core is built to take one hit every four core cycles, which we call the hit slot, so it keeps up with the
ports with about 4% to spare. Hits issue as soon as the banks, the labeler and the cluster table allow, not
on a fixed four-cycle grid. The common hit therefore takes fewer than four cycles and leaves room for the
occasional hit that needs more, such as a hit in a gap row or one whose neighbours carry several labels.

We measure throughput with the chip's own counters as 100 times the busy cycles divided by the hits taken
(both defined in Fitzroy-CLS interface, section Counters). In the sustained workload, with all four ports
at full rate, three hits per cluster on average, and gap rows and band edges included, this figure must
be at most 400 and the lost hits exactly 0.

At three hits per cluster the chip sends 10.7 million records per second. Each record takes three beats
of the 40 MHz output port, so the port is busy 80% of the time, and the 256-entry record queue absorbs the
bursts when many small clusters complete at one close. The port carries at most 13.3 million records per
second, so full-rate traffic stays free of loss only while clusters average at least 2.4 hits over the
time the queue can bridge. Single-hit clusters at full rate fill the queue, stop the pipeline and are
lost at the receivers.


Module geometry and banks
=========================

The four chips form a 2 x 2 module, chips 0 and 1 in the bottom row and chips 2 and 3, rotated by 180
degrees, in the top row. Pixels along the gaps between chips are double size. The module grid has 802
columns and 386 rows, and a double-size pixel covers two grid cells. Records report grid coordinates.

For the neighbour search we number the pixels themselves instead. The pixel column ``p`` (0 to 799) and the
pixel row ``q`` (0 to 383) count pixels left to right and bottom up, and a double-size pixel has one index
like any other. Two hits are neighbours in space when ``|p - p'| <= 1`` and ``|q - q'| <= 1``. This is exactly
the rule "within one grid cell, a double-size pixel counting as both of its cells". The mapping of chip
coordinates to grid and pixel coordinates is given per chip in Fitzroy-CLS interface, section Module
geometry.

For example, the pixel at column 399 and row 191 of chip 0 sits at the centre of the module. It is pixel
``p = 399, q = 191`` and covers grid columns 399 and 400 and grid rows 191 and 192. Pixel column 399, row
191 of chip 3 is ``p = 400, q = 192``, so the two are diagonal neighbours.

Rows ``q`` 0 to 191 form the bottom half (chips 0 and 1) and rows 192 to 383 the top half (chips 2 and 3).
The gap rows are ``q = 191`` and ``q = 192``.

The pixel columns are cut into eight bands of 100, band ``b = p / 100`` rounded down. The top half of band
``b`` is kept in bank ``b`` and the bottom half in bank ``(b + 4) mod 8``. Within a bank, address bit 7 is
set for the bottom half and bits 6:0 hold the column offset ``p - 100 b`` (0 to 99). So bank ``b`` holds the
top half of band ``b`` at addresses 0 to 99 and the bottom half of band ``(b + 4) mod 8`` at addresses 128
to 227. Because the two halves of one band sit four banks apart, a hit in a gap row reads the other half
from a different bank in the same slot.

For example, column 0, row 191 of chip 1 is ``p = 400, q = 191``, in the bottom half of band 4, so it lives
in bank 0 at address 128. It is in a gap row, so its lookup reads six words:

.. list-table:: Lookup of chip 1, column 0, row 191
   :header-rows: 1

   * - Half
     - ``p = 399``
     - ``p = 400``
     - ``p = 401``
   * - bottom (own)
     - bank 7, address 227
     - bank 0, address 128
     - bank 0, address 129
   * - top (other)
     - bank 3, address 99
     - bank 4, address 0
     - bank 4, address 1

Bank 0 sees two reads and the write of the hit, and no bank sees more than four accesses.


Crossings, epochs and windows
=============================

Crossing count
--------------

Every rising edge of ``clk_port`` is one bunch crossing. The port side of the timebase keeps a 2-bit Gray
state that steps at every edge, forward normally and backward when ``bcr`` is sampled high at that edge.
The crossing of a backward step is crossing 0 of a new epoch. If ``bcr`` stays high for several edges, each
of them starts a new epoch, and the last one is crossing 0.

The core synchronizes the Gray state with a 2-flop synchronizer per bit. Only one bit changes per step, so
the pair is always coherent. The core's crossing count ``C`` (14 bits, modulo 16384) steps by one for every
step it sees, forward or backward, and on a backward step the epoch base becomes ``B := C`` with the new
value of ``C``. The crossing and the ``bcr`` event travel in one Gray state, so the core can never see them
in the wrong order. ``C``, ``B`` and the synchronizer are reset by ``rst_n`` only and keep counting through
a core soft reset and through BIST.

Extended crossing of a hit
--------------------------

A hit carries an 8-bit stamp ``s``, its crossing's number within the epoch modulo 256. Admission maps it
onto the extended count with

``d = (C - B - s) mod 256`` and ``E = (C - d) mod 16384``,

so ``E`` is the latest crossing, not later than ``C``, whose number in the current epoch is ``s`` modulo
256. For example, with ``C = 1000`` and ``B = 900`` a hit stamped 95 gets ``d = 5`` and ``E = 995``. A hit
stamped before a ``bcr`` that reaches admission after the core has seen the ``bcr`` is mapped into the new
epoch like any other.

Window close
------------

The window latency ``L`` is the register ``window_latency`` (5 bits, reset value 16). A written 0 acts as
1, so ``L`` runs from 1 to 31 crossings.

The timebase keeps the newest closed crossing ``K`` (14 bits). When the core datapath leaves reset,
``K := C - L``. From then on, whenever ``(C - L - K) mod 16384`` lies in 1 to 8191, the timebase requests the
close of ``T = K + 1`` and passes ``T`` and the epoch base ``B[7:0]`` along with it. Admission turns the
request into a close token and acknowledges it, and ``K := T``.

``K`` therefore only advances, one crossing per token. Raising ``L`` in traffic pauses the closes until
``C - L`` catches up with ``K``, so a closed crossing never reopens. Lowering ``L`` makes the timebase step
through the skipped crossings with one token each, and admission issues them ahead of any hit.

A hit is late when ``E <= K``, which admission computes as ``d >= (C - K) mod 16384``. Late hits are dropped
and counted in ``late_hits`` and ``lost_hits``.


Admission
=========

Admission (``fcls_remap``) serves the four receiver FIFOs round-robin, the pointer moving past the port
just served. For each hit it computes the pixel and grid coordinates, the double-size flags, the extended
crossing ``E`` and lateness. A hit that is not late is issued to the lookup together with a label that
admission has reserved for it (see `Labels`_). When no label is free, the hit waits.

Close tokens have priority. When a close is requested, admission issues the token before any hit in that
cycle, and a token never waits for a label. A hit waiting for a label therefore never blocks a close. The
waiting hit is judged again against the new ``K`` after the token, and it is dropped as late if its
crossing has just closed. The token travels down the pipeline behind every hit admitted before it.

After any core reset admission waits for the row buffer clear (see `Sweep and clear`_) before it accepts
a hit. Admission also produces the events for the hit, busy cycle, late hit and label wait counters, which
Fitzroy-CLS interface defines in section Counters.


Lookup, row buffers and eviction buffer
=======================================

Row buffer entries
------------------

Each bank keeps one entry per pixel column and half, holding the most recent hit there.

.. list-table:: Row buffer entry (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:22
     - pixel row ``q``
   * - 21:8
     - extended crossing ``E``
   * - 7:1
     - label
   * - 0
     - spare, written 0

Neighbour search
----------------

The lookup of a hit at ``(p, q, E)`` reads the columns ``p - 1``, ``p`` and ``p + 1`` that lie inside 0 to 799
in the hit's own half. In the gap rows (``q`` 191 or 192) it also reads the same columns in the other half.
An entry is a neighbour when it is valid, ``|q - q'| <= 1`` and ``(E - E') mod 16384`` is 0, 1 or 16383.
The eviction buffer is searched with the same rule plus ``|p - p'| <= 1``.

The lookup keeps the words of the previous lookup in registers and updates them with its write, so a hit
next to the previous one reads only the columns that are new. Every lookup must see the row buffer writes
and evictions of every hit admitted before it, whether or not they have reached the SRAM.

The hit is then written to its own entry with the first neighbour label found, or with its reserved label
if it has no neighbour, in which case the reserved label becomes a new root. A reserved label that is not
used goes back to the free pool.

No generation bit is kept in the row buffer. A hit that is not late has ``E >= K + 1``, so a matching entry
has ``E' >= K``. Its cluster's newest hit is then at ``K`` or later, and such a cluster is never complete
while ``K`` is the newest closed crossing (see `Completion`_). The label in a matching entry is therefore
always live.

Eviction buffer
---------------

When a write replaces a valid entry whose crossing is the newest closed one or later (``(E_old - K) mod
16384 < 8192``), the old entry could still neighbour an admissible hit, so it moves to the eviction buffer.
The buffer has 32 entries in flip-flops, each holding valid, ``p``, ``q``, ``E`` and the label (41 bits). An
entry counts as free in every cycle in which its crossing is older than ``K``, which is when its own
crossing and the one after it have both closed. If the buffer is full, the evicted entry is discarded and
counted in ``evict_drops`` and ``lost_hits``. This is how a column keeps hits that arrive out of row order
(see the design review, DR-1).

Every entry in the buffer has ``E >= K``, and ``K`` trails ``C`` by at most ``L`` crossings in steady
traffic, so every entry and the hit that evicted it were admitted within the last ``L + 1`` crossings. At
the ports' full rate of 0.8 hits per crossing and the largest latency, at most ``0.8 x 32 = 25.6`` entries
are in use, below the 32 available. An overflow needs a backlog, for example receiver FIFOs that drain at
once after a full record queue has stopped the pipeline.

Sweep and clear
---------------

Each bank reads one entry in each idle cycle and clears it when ``(C - E') mod 16384 >= 8192``. A bank that
has had no idle cycle for 64 cycles takes one. In the worst case a full pass over a bank takes
``256 x 64 = 16,384`` core cycles, which is 4,915 crossings. An entry is therefore cleared before its age
reaches ``8,192 + 4,915 = 13,107`` crossings, and the exact 14-bit compare never aliases.

After any core reset every bank writes all 256 words invalid, which takes 256 cycles, before admission
accepts a hit. The reset itself clears the eviction buffer.


Labels
======

Label file
----------

The labeler (``fcls_labeler``) keeps one entry per label in flip-flops, for labels 0 to LIVE_LABELS - 1.

.. list-table:: Label file entry (17 bits)
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - parent
     - 7
     - root of the label's cluster, the label itself for a root
   * - live
     - 1
     - label in use
   * - gen
     - 1
     - cluster table page of the label
   * - last
     - 8
     - ``E[7:0]`` of the cluster's newest hit, kept for roots

The union-find is kept flat, so every live label's parent is its root. The root of a cluster is always its
smallest label.

Reservation and release
-----------------------

The labeler offers the lowest free label. Admission takes it for a hit together with the hit's
``E[7:0]``, which makes the label live with ``parent`` pointing to itself and ``last = E[7:0]``. If the hit
turns out to have a neighbour, the labeler returns the label to the free pool when it sees the hit. Only a
label that is free at the start of a cycle is offered, and a label released in a cycle is offered from the
next cycle on, so a reservation and a release never meet on one label.

Labeler pass
------------

One pass takes one core cycle. It reads two parents in parallel, compares the two roots and makes one
decoded write. The larger root ``R_big`` joins the smaller root ``R_small`` by rewriting every live entry
whose parent is ``R_big`` to ``R_small`` (one comparator per label), and ``last[R_small]`` becomes the newer
of the two. Of two 8-bit crossings ``a`` and ``b``, ``a`` is the older when ``(a - b) mod 256 >= 128``.

A new hit's root is its reserved label. A hit with ``k`` neighbour labels takes ``max(1, k - 1)`` passes, its
root ``R`` is the smallest root among them, and ``last[R]`` becomes the newer of ``last[R]`` and the hit's
``E[7:0]``. The lookup hands over the neighbour labels in beats of up to four, and a hit with more distinct
labels takes further beats. For each union the labeler sends the cluster table a merge of ``R_big`` into
``R_small``, and then the hit itself for root ``R``.

Completion
----------

A close token for crossing ``T`` reaches the labeler after every hit admitted before it has finished its
passes. Every live root ``r`` with ``(T[7:0] - 1 - last[r]) mod 256 < 128`` is then complete. The labeler
takes the complete roots one per cycle, lowest label first. For each it sends the cluster table a
completion carrying ``r``, ``gen[r]``, ``last[r]`` and the token's ``B[7:0]``, and it releases every live
label whose parent is ``r`` (``live := 0``, ``gen`` toggled). Then the labeler takes the next beat.

Tokens close one crossing at a time and a late hit cannot extend a cluster, so the roots completed by the
token for ``T`` have their newest hit in crossing ``T - 1`` exactly. Records therefore leave in the order of
their last crossing, and records with the same last crossing leave in label order, which the interface
leaves free. A merge and a completion can never meet on one label, because completion runs only when the
token arrives, after every earlier hit's passes.

The ``gen`` bit selects the cluster table page, so a released label can be reused while its old entry is
still waiting for the emitter.

Label budget
------------

A label is live from its reservation until the close of the crossing after its cluster's newest hit. A
single isolated hit admitted in its own crossing holds its label for ``L + 1`` crossings. With isolated
hits only, at full rate and the largest latency, ``0.8 x 32 = 25.6`` labels are live, plus one for each hit
between admission and the labeler. Clusters of three hits need about a third of that. Even the smallest
accepted LIVE_LABELS (64) leaves room for clusters that stay open longer. Running out of labels only
delays hits (``label_waits``) and never blocks a close, so the chip recovers at the next close.


Cluster table and records
=========================

The cluster table (``fcls_cluster_table``) is one 256x48 SRAM addressed by ``{gen, label}``, two pages of
128 entries. An entry accumulates a cluster in grid coordinates.

.. list-table:: Cluster table entry (48 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Saturation
   * - 47:38
     - minimum grid column ``x``
     -
   * - 37:29
     - minimum grid row ``y``
     -
   * - 28:25
     - column size - 1
     - 15
   * - 24:21
     - row size - 1
     - 15
   * - 20:16
     - hit count
     - 31
   * - 15:8
     - charge sum
     - 255
   * - 7:0
     - first crossing, ``E[7:0]`` of the oldest hit
     -

A new hit writes a fresh entry. Any other hit is added to its root's entry. The extent grows to cover
``x`` to ``x + 1`` for a wide pixel and ``y`` to ``y + 1`` for a tall one, the count and charge add with
saturation, and the first crossing becomes the older of the two. A merge combines the source entry into
the destination entry by the same rules. A completion reads the root's entry and forms the record. The
last crossing lives only in the labeler, which is what lets the entry fit 48 bits (see the design review,
DR-10).

Operations are processed strictly in the order the labeler sends them. A one-entry write-back register may
forward a result to the next operation. Like every SRAM output, the read data go straight into a
flip-flop.

Records
-------

A record is formed from the entry and the completion's ``last`` and ``B[7:0]``.

.. list-table:: Record fields
   :header-rows: 1

   * - Field
     - Value
     - Saturation
   * - first crossing
     - ``(first - B[7:0]) mod 256``, the stamp of the oldest hit in the epoch of the close
     -
   * - crossing span
     - ``(last - first) mod 256``
     - 7
   * - minimum grid column and row
     - from the entry
     -
   * - column and row size - 1
     - from the entry
     - 7
   * - hit count
     - from the entry
     - 31
   * - charge sum
     - from the entry
     - 127

The entry's size and charge fields are one bit wider than the record's, so saturation in the entry never
changes a record field. The bit layout is given in Fitzroy-CLS interface, section Records.

The first crossing and the span are exact only for clusters whose hits lie within 128 consecutive
crossings. A cluster whose hits precede a ``bcr`` but which closes after the core has seen it reports its
first crossing relative to the new epoch. Ten crossings before the ``bcr`` then read as 246.


Emitter
=======

The emitter (``fcls_emitter``) writes records into the record queue, a 256x48 SRAM FIFO that is bypassed
when empty. The record leaves the queue into the core-side record register, which writes a 4-entry
Gray-pointer FIFO into the port domain. There the serializer sends beats 47:32, 31:16 and 15:0 on three
consecutive ``clk_port`` cycles. If the queue is full, the cluster table holds, the pipeline stops, and the
receivers overflow and count lost hits.

Close-to-record latency
-----------------------

From the cycle a close request reaches admission to the cycle the first record of that window is in the
record register, at most 16 core cycles may pass when no hit is in the pipeline. We share them out as
about 10 cycles for the token's way from admission to the cluster table and 6 from the token leaving the
labeler to the record register, with the queue bypassed. Each hit ahead of the token adds its own passes
and cluster table accesses. An RTL assertion checks the bound. The port side then adds at most three
``clk_port`` cycles to ``tx_frame``, two for the FIFO's pointer synchronizer and one for the serializer.


Memories and access budgets
===========================

All SRAMs are single-port macros with one access per cycle, so a hit slot offers four accesses to each.

.. list-table::
   :header-rows: 1
   :widths: 20 20 40 20

   * - Memory
     - Size
     - Accesses per hit
     - Budget per slot
   * - row buffer bank (8)
     - 256x32 SRAM
     - reads of three columns and the write of the hit, the other half's three reads in a gap row, a
       sweep read in idle cycles
     - at most 4 in any one bank
   * - eviction buffer
     - 32 x 41 flip-flops
     - one search, at most one insertion
     - one of each
   * - label file
     - LIVE_LABELS x 17 flip-flops
     - one pass per cycle, one reservation port
     - 4 passes
   * - cluster table
     - 256x48 SRAM
     - root read, one read per merged entry, write back, completion reads
     - at most 4
   * - record queue
     - 256x48 SRAM
     - one write and one read per record, none when bypassed
     - 2 per record
   * - receiver FIFO (4)
     - 8 x 30 flip-flops
     - one write per frame, one read per hit
     - not limiting
   * - port FIFO
     - 4 x 48 flip-flops
     - one write and one read per record
     - not limiting

The flip-flops are dominated by the label file (2,176 at 128 labels), the eviction buffer (1,312) and the
receiver FIFOs (960). With the counters (256), the port FIFO (192) and the pipeline registers the design
holds about 5,200 flip-flops, all of them scan flip-flops of 63.5 um² each.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - own pad, north
     - 7.5 ns (133 MHz)
     - admission, lookup, row buffers, labeler, cluster table, emitter core side, timebase core side,
       register file, BIST
   * - ``clk_port``
     - board, north pad
     - 25 ns (40 MHz)
     - deserializers, timebase port side, serializer
   * - ``spi_sclk``
     - SPI master, east pad
     - 100 ns or longer
     - SPI shift logic

The three clocks are asynchronous to each other. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps, with 5% OCV derates. Clock gates are made only through the clock gate wrapper, and
every clock domain change goes through one of the crossings below. Every crossing path is bounded to one
core period.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Method
   * - hits
     - port to core
     - 8-entry FIFO per receiver, Gray pointers through 2-flop synchronizers
   * - receiver drop events
     - port to core
     - toggle through a 2-flop synchronizer
   * - crossing and ``bcr``
     - port to core
     - 2-bit Gray state through a 2-flop synchronizer per bit
   * - records
     - core to port
     - 4-entry FIFO, Gray pointers through 2-flop synchronizers
   * - SPI requests
     - SPI to core
     - toggle through a 2-flop synchronizer, address and write data held in registers until the next write
   * - SPI read data
     - core to SPI
     - held in a register from the read in the core until the SPI logic loads it at the falling edge
       after the 16th rising edge, 8.5 SPI periods after the command byte
   * - soft resets and resets of the other side
     - core to port, port to core
     - reset synchronizer, asynchronous assertion and synchronous release

The SPI shift logic has no reset synchronizer because ``spi_sclk`` only runs inside a transfer. It is
cleared asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high, and the release from ``spi_cs_n``
falling to the first rising ``spi_sclk`` is timed as a recovery check.


Resets
======

``rst_n`` resets the whole chip. It is asserted asynchronously everywhere and released through a 2-flop
reset synchronizer in each of the core and port domains. Two soft reset bits in ``CONTROL`` reset the core
datapath or the port domain alone. Every FIFO between two domains is emptied on both sides when either side
is reset, and neither side transfers until both sides are out of reset. No port accepts a transfer while
the logic behind it is in reset.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 16 34 28 22

   * - Reset
     - Holds in reset
     - Leaves running
     - After release
   * - ``rst_n``
     - every domain, the register file and counters, the timebase, the BIST controller, the SPI shift logic
     - nothing
     - registers at their reset values, ``C`` and ``B`` count from 0, then as after a core reset
   * - core soft reset, ``CONTROL[0]``
     - admission, lookup, row buffers, eviction buffer, labeler, cluster table, emitter core side and
       queue, core sides of the receiver FIFOs
     - register file, counters, SPI, timebase core side (``C``, ``B``, synchronizer), BIST controller, port
       domain
     - ``K := C - L``, row buffer clear, then ``core_ready`` and hits are accepted
   * - port soft reset, ``CONTROL[1]``
     - deserializers, receiver FIFO write sides, port FIFO read side, serializer
     - crossing Gray state and ``bcr`` handling, core domain
     - deserializers wait for the next ``rx_frame``, the serializer waits for a record
   * - ``spi_cs_n`` high
     - SPI shift logic
     - everything else
     - next frame

In traffic the resets act as follows.

- A core soft reset discards the hits in the pipeline and in the receiver FIFOs, every live cluster and
  every queued record. A record already in the serializer is finished. Hits that reach a receiver while the
  core is in reset are discarded and not counted. The crossing count keeps running, so after the row
  buffer clear the chip takes hits again in the right windows without a ``bcr``. Crossings up to ``C - L``
  at the release are closed, and hits of those crossings are late. During the clear the receiver FIFOs fill
  and hits beyond their depth are counted as lost.
- A port soft reset discards frames in progress, the hits in the receiver FIFOs, the records in the port
  FIFO and the record in the serializer, and holds ``tx_data`` and ``tx_frame`` at 0. The record queue keeps
  its records and sends them after the release. The crossing count and the window closes continue, so
  clusters in the core are completed as usual.
- ``rst_n`` ends all activity, and the chip starts as after power-up.

Two resets together act as each does alone, and the chip takes hits again once every reset has ended and
the row buffer clear is done. The order in which the soft resets are released is free. ``rst_n`` also
clears both soft reset bits.

Minimum lengths
---------------

- ``rst_n`` must be low for at least four ``clk_port`` periods (100 ns) with both clocks running. This lets
  the reset synchronizers of both domains and the pointer synchronizers of every crossing settle, with
  margin. The host must keep ``spi_cs_n`` high while ``rst_n`` is low.
- Each soft reset bit must stay set for at least four ``clk_port`` periods. The SPI makes this automatic,
  because setting and clearing a bit takes two frames of 48 SPI periods each.

In ``test_mode`` every domain's reset comes from ``rst_n`` directly, bypassing the synchronizers.


Modes and test
==============

The timing modes are ``func``, ``scan`` and ``bist``.

- In ``func`` all three clocks run at the periods above.
- In ``bist`` the clocks are as in ``func`` and the BIST select (``A_BIST_EN``) of the macros is active.
- In ``scan`` only ``clk_core`` is defined, at 40 ns (25 MHz). ``test_mode = 1`` switches the port and SPI
  domains onto ``clk_core`` through the test clock multiplexers, and ``scan_en`` is left free so that shift
  and capture paths are both timed.

Scan
----

Scan uses muxed-D flip-flops with asynchronous reset. In ``scan`` the resets come from ``rst_n`` directly and
``scan_en`` enables every clock gate. Six balanced chains use ``rx0_data[5:0]`` as scan inputs and
``tx_data[5:0]`` as scan outputs while ``test_mode`` is high. A chain changes clock domain only through a
lockup latch and never ends on the first stage of a synchronizer.

Memory BIST
-----------

The BIST controller (``fcls_mbist``) is started over SPI and tests all ten macros in parallel at
``clk_core`` through their BIST ports. Macros 0 to 7 are the row buffer banks, 8 the cluster table and 9
the record queue. A start is accepted only while the core soft reset bit is set and the controller is
idle, because the macros forbid any access in the cycle before and after ``A_BIST_EN`` changes and a busy
datapath could not honour that. A refused start only sets ``bist_refused``.

The test is March C- with all-zero and all-one words: up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0), up (r0). That is ten operations per word, so the whole test takes at least 2,560 cycles
with the macros in parallel. ``A_BIST_EN`` rises one idle cycle after both memory enables (``A_MEN``,
``A_BIST_MEN``) are low and falls one idle cycle before functional access may resume, so the memory
enables are low in the cycle before and after each change. At the end ``bist_done`` is set and
``bist_fail[i]`` marks each macro that mismatched. The next accepted start clears both.

BIST erases the macros, so pending clusters and records are lost. The core datapath stays in reset until
BIST is done even if the soft reset bit is cleared earlier. The host then clears the bit, which starts the
row buffer clear. The BIST controller is reset by ``rst_n`` only.

In every SRAM wrapper the bit masks are tied to all ones inside the wrapper, ``A_DLY`` to 1, and
``A_BIST_CLK`` to the same clock as ``A_CLK``. The functional and BIST ports share the read data output.


Timing budget
=============

Targets hold at the slow corner (1.08 V, 125 °C) with OCV, and hold also at the fast corner, as the
requirements set out in section Targets.

SRAM read data arrive 5.1 to 5.4 ns after the clock at the slow corner. That leaves about 1.1 ns, so
every SRAM output goes straight into a flip-flop placed at the macro pins with no logic in front. The SRAM
inputs need 0.94 to 1.02 ns of hold at the slow corner with real clock slews, so the channels keep room for
hold buffers (see the design review, DR-12).

The labeler pass is the critical loop (see the design review, DR-11). Bank read data reach the labeler
through one registered transport stage, and the pass starts from registers next to the label file. With
a scan flip-flop's clock-to-output of 0.54 ns and setup of 0.37 ns at the slow corner, 3% setup
uncertainty, 50 ps of skew and the 5% late derate on logic, wire and clock-to-output, the pass has

``(7.5 - 0.225 - 1.05 x 0.54 - 0.37 - 0.05) / 1.05 = 6.0 ns``

for logic and wire. Its two 128-to-1 reads of 7 bits run in parallel, followed by the compare and the
decoded write.

The output pads are ``sg13g2_IOPadOut30mA`` cells, because a 4 mA pad alone takes 8.6 ns into the 10 pF
load and would leave the 12 ns clock-to-out without margin.

Before routing starts, placed timing at the slow corner, with scan flip-flops, clock gates, OCV and
uncertainty, must be within 5% of the period (worst slack no worse than -0.375 ns).


Pads
====

The ring has 68 pads: 52 signal pads, five VDD and five VSS core supply pads and three IOVDD and IOVSS
pairs. Inputs are ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut30mA``, supplies ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. Signal pads are placed in the order
listed, west and east sides from south to north and north and south sides from west to east. The supply
pads of a side are spread along it between the signal pads, not bunched, and the pad script sets their
exact slots.

.. list-table::
   :header-rows: 1
   :widths: 10 50 26 14

   * - Side
     - Signal pads in order
     - Supply pads
     - Total
   * - north
     - ``clk_core``, ``clk_port``, ``bcr``, ``rst_n``, ``test_mode``, ``scan_en``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 12
   * - west
     - ``rx_frame``, ``rx0_data[5:0]``, ``rx1_data[5:0]`` (flex order 0, 1)
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 19
   * - south
     - ``rx2_data[5:0]``, ``rx3_data[5:0]`` (flex order 2, 3)
     - VDD, VSS
     - 14
   * - east
     - ``tx_data[15:0]``, ``tx_frame``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - IOVDD, IOVSS
     - 23

The readout ports sit on the west and south edges in the module's flex order, the output port and the SPI
on the east, and clocks and test pins on the north, as the requirements ask in section Targets.


Floorplan
=========

Die
---

The I/O cells are 80 um wide and 180 um deep and are placed 140 um inside the die edge. A corner therefore
takes ``140 + 180 = 320`` um at each end of a side, and a side of length ``S`` holds ``(S - 640 um) / 80 um``
pads. The 23 east pads need a side of 2.48 mm, which sets the die height, and the 14 south pads need 1.76
mm. The die is pad limited in height. Its width follows from the core, which must fit inside the ring with
room for the pad-to-core routing.

Core
----

The core is sized for 53% standard-cell utilization of the area that the SRAMs and the keep-out leave,
measured on the synthesized netlist without fill.

.. list-table:: Core area estimate
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - row buffer banks
     - 8 x 416.64 x 118.78 um
     - 395,900 um²
   * - cluster table and record queue
     - 2 x 596.48 x 118.78 um
     - 141,700 um²
   * - process monitor keep-out, northeast corner
     - 300 x 300 um
     - 90,000 um²
   * - standard cells at 53%
     - 660,000 um² of cells
     - 1,245,300 um²
   * - core
     -
     - about 1.87 mm²

The cell area of about 660,000 um² counts every flip-flop as a scan flip-flop and includes the read
multiplexers of the label file. A 16-entry eviction buffer would give about 620,000 um², and the 32
entries add about 42,000 um². A core about 1.3 mm wide, enough for the cluster table and the record queue
side by side (1,193 um), is then about 1.44 mm tall. The die comes to about 2.0 mm x 2.5 mm. Inside the
ring that leaves about 230 um above and below the core and only about 30 um at the east and west sides for
pad-to-core routing. The width is not pad limited, so the die can be made wider, at no cost to the ring,
where the east and west channels need more room for the pad connections.

Outline at RTL freeze
---------------------

The first synthesis sets the exact outline, and the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cell area of the first synthesis
     - to be entered from the run
     - first synthesis and floorplan run, not yet run
   * - core outline and ``core_area_um2``
     - to be entered from the run
     - first synthesis and floorplan run, not yet run
   * - die outline and ``die_area_um2``
     - to be entered from the run
     - first synthesis and floorplan run, not yet run

Macros and bands
----------------

The eight banks sit in four rows of two, flush with the west edge of the core. SRAMs are placed in R0 or
MX only, so that their Metal4 supply pins cross the Metal5 straps. Their pins lie on one long edge, which
faces logic and never the back of another macro.

.. list-table:: Macro placement, north to south
   :header-rows: 1

   * - Row
     - Macros
     - Orientation
     - Pins face
   * - 1
     - RB0, RB1
     - R0
     - south, into band N
   * - 2
     - RB2, RB3
     - MX
     - north, into band N
   * - 3
     - RB4, RB5
     - R0
     - south, into the central band (backs abut row 2)
   * - 4
     - RB6, RB7
     - MX
     - north, into the central band
   * - 5
     - cluster table, record queue
     - MX
     - north, into band S, along the south edge

Bands N, central and S run east to west and are open at both ends. The labeler sits in the central band,
where RB4 to RB7 face it directly and RB0 to RB3 reach it through band N and the spine. The spine east of
the banks carries the receivers of ports 2 and 3, the timebase, the SPI, the BIST controller and the output
serializer next to the east pads. Ports 0 and 1 enter the central band from the west. The 300 um keep-out
for the foundry process monitor takes the northeast corner of the core. Channels between facing banks are
at least 80 um wide, and soft blockages at the band mouths keep logic out of the way of through routing.

The five macro rows take ``5 x 118.78 = 594`` um of the core height, and the bank columns
``2 x 416.64 = 833`` um of its width. A 1.44 mm core thus leaves about 850 um for the three bands, and a 1.3
mm core about 470 um for the spine, of which the keep-out takes 300 um in the northeast.


Power
=====

The core ring and straps use Metal5, TopMetal1 and TopMetal2, with Metal1 follow-pins. Metal5 straps cross
the SRAMs' Metal4 supply pins. Signals use Metal1 to Metal5 only.

Static IR drop must stay within 2% per rail at 1.25 times the higher of full-rate hit load and scan shift,
fed from the core supply pads only. Drop is linear in current, so at the workload's own power the limit is
1.6%. We measure scan shift power on the final netlist with our own script and hold the higher of the two
to 1.6%.
