=========================
Fitzroy-CLS specification
=========================

Fitzroy-CLS is a pixel cluster concentrator in IHP SG13G2. It sits on a hybrid pixel module behind four
readout chips, takes their hits, groups neighbouring hits into clusters and sends one 48-bit record per
cluster to the board. The chip is one flat design, ``fcls_chip``, which holds the pad ring and the core
``fcls_core``. Its logic and ten SRAM macros fit one flat run (see `Floorplan`_ for the size), so
``fcls_chip`` is the only sign-off level.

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

The sizing parameter is LIVE_LABELS, the number of live labels, which may lie between 64 and 128. The
plan set it after the first synthesis to come nearest 32,000 cells. That synthesis, at 128 labels, came
out far above this (see `Floorplan`_), so LIVE_LABELS is 64, the allowed value nearest the plan, and
``CONFIG`` reads 64.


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
time the queue can bridge. A burst of single-hit clusters at full rate loses no hit while its records,
queued as their windows close, fit the 256 entries. A longer one fills the queue and stops the pipeline, and
the hits beyond are lost at the receivers or as late.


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

A hit carries an 8-bit stamp ``s``, its crossing's number within the epoch modulo 256. Its receiver maps
it onto the extended count when it writes the hit into its FIFO. For that the port side of the timebase keeps
the count's low 10 bits, ``Cp``, and the crossing's number in the current epoch, ``Np``. Both step at every
``clk_port`` edge together with the Gray state, and ``Np`` restarts at 0 at a backward step, so ``Cp``
holds the low bits of the value that ``C`` takes a few core cycles later and ``Np = (C - B) mod 256``. The
core leaves ``rst_n`` first, so it sees every step. With

``d = (Np - s) mod 256`` and ``E[9:0] = (Cp - d) mod 1024``,

``E`` is the latest crossing, not later than the count, whose number in the current epoch is ``s`` modulo
256. For example, with ``C = 1000`` and an epoch that began at 900 (``Np = 100``) a hit stamped 95 gets ``d
= 5`` and ``E = 995``.

The receiver writes a hit at the second ``clk_port`` edge after the one that samples its last beat, and
``Cp`` and ``Np`` stand as the edge before left them. A hit whose last beat is sampled two or more edges
before the edge that samples ``bcr`` is therefore mapped into the old epoch, and one whose last beat is
sampled one edge before it or later into the new one, as Fitzroy-CLS interface, section Crossings and
stamps, requires. A valid row fits 8 bits, so the FIFO word holds ``E[9:0]`` in place of the stamp with one
bit more than the hit word.

Admission forms the full crossing from the low bits, ``E = C - ((C - E) mod 1024)``, so a hit keeps its
crossing while it waits behind other hits in its FIFO or in admission's holding register, as long as its age
``C - E`` stays below 1024. It is at most 255 when the hit is written. A hit waits longest behind a full FIFO
under a sustained overload, when admission takes about one hit per three crossings from the four FIFOs, so
about a hundred crossings. A full record queue that stops the pipeline adds at most about 200 (see `Window
close`_), and after a core reset the row buffer clear (about 77 crossings) comes on top. All lie far below
the 768 that would reach 1024. An assertion in the receiver checks a wait of at most 768 crossings in every
testbench run. Admission hands the low byte ``E[7:0]`` to the labeler with the hit's label reservation.

Window close
------------

The window latency ``L`` is the register ``window_latency`` (5 bits, reset value 16). A written 0 acts as
1, so ``L`` runs from 1 to 31 crossings.

The timebase keeps the newest closed crossing ``K`` (14 bits). In the first cycle after the core datapath
leaves reset, ``K := C - L``. From then on, whenever ``(C - L - K) mod 16384`` lies in 1 to 8191, the
timebase requests the close of ``T = K + 1`` and passes ``T`` along with the epoch base ``B[7:0]`` in force
when that close fell due. Admission turns the request into a close token and acknowledges it, and
``K := T``. The request comes from a register, computed with the ``K`` that follows a close acknowledged in
the same cycle, so a close is never requested twice and the long path from ``window_latency`` stays out of
admission's cycle. The timebase takes a new ``window_latency`` in the first core cycle without a step of
``C``, so that every close made due by one step falls due under one ``L``, and once the closes that the last
change left owed have been acknowledged (see below).

``K`` therefore only advances, one crossing per token. Raising ``L`` in traffic pauses the closes until
``C - L`` catches up with ``K``, so a closed crossing never reopens, and a close that was due but not yet
acknowledged falls due again when ``C - L`` reaches it. Lowering ``L`` leaves a backlog of one token for
each skipped crossing, which admission works off as described in `Admission`_.

A close can wait after it falls due, because admission holds it for the early hits of its own crossing,
a lowered latency leaves a backlog and a full record queue stops the pipeline, and ``bcr`` can start any
number of epochs in the meantime. While ``L`` stays the same, each step of ``C`` makes one close due, the
close of ``T`` at ``C = T + L``. When that step is backward, the close falls due at the first crossing of a
new epoch and its base is ``T + L``. Otherwise it falls due in the epoch of the close of ``T - 1``. The
timebase therefore keeps one bit for each of the next 320 closes, set when the close fell due at a backward
step, and passes the base on from each token to the next. The bits shift down by one with each acknowledged
close. While no close is owed, the base it passes on follows ``B``.

For example, take ``L = 5`` with the closes of 98 to 102 owed at ``C = 107``, and ``bcr`` at two
consecutive edges, so that ``C`` steps back to 108 and to 109 and each step starts an epoch. The close of
103 falls due at 108 and carries base 108, the close of 104 carries 109, and the closes of 98 to 102 carry
the base in force before the first ``bcr``.

A change of ``L`` breaks the pattern of one close per step, so the timebase records it while a close it
found owed, or made due, still waits. Those are the closes up to ``C - L`` with the ``C`` and the new ``L``
of the change. A close that stays owed through the change fell due under the old ``L``, and its base, when
its bit is set, is ``T`` plus the old ``L``. A lowered ``L`` makes several closes due in one cycle, and they
carry the base of the close before them. A raised ``L`` takes back the owed closes after ``C - L``, and each
of them falls due again, with the base then in force, when ``C - L`` reaches it. It also leaves crossings in
which no close falls due and epochs can start, so the record keeps ``B`` as it stands when the next close
falls due.

A full record queue stops the pipeline (see `Emitter`_), and the close tokens wait with it. The 320 bits
cover the longest backlog that this allows. Admission takes no hit while 32 or more closes are owed (see
`Admission`_), so from then on the closes owed have at most 64 records to write into the full queue, one
for each live label, and the few on their way from the labeler. The output port frees an entry every three
crossings, so with the 31 closes owed before and the 30 that a lowered latency adds at once, at most about
31 + 30 + 3 x 68 = 265 closes are owed. An assertion in the timebase checks in every testbench run that no
close falls due more than 320 crossings after ``K``. A new ``L`` is taken only once no close is owed or the
last close that the previous change recorded has been acknowledged, so one record is enough. One SPI write
takes at least 4.8 us, or 192 crossings, so a write waits for this only behind a stopped pipeline.

A hit is late when ``E <= K``, which admission computes as ``(C - E) mod 1024 >= (C - K) mod 16384``. Late
hits are dropped and counted in ``late_hits`` and ``lost_hits``.


Admission
=========

Admission (``fcls_remap``) takes the hit at the head of each receiver FIFO with the crossing ``E`` that its
receiver gave it (see `Extended crossing of a hit`_), and marks it early when it shows with ``C - E < L``,
that is while the close of its crossing is not yet due. It serves the four heads round-robin, the pointer
moving past the port just served, and keeps the hit it has picked in a holding register. There it computes the
pixel and grid coordinates, the double-size flags and lateness. A late hit is dropped. A hit that is not late
is issued to the lookup together with the label that the labeler offers (see `Labels`_), and when no label is
free it stays in the holding register. Hits and tokens reach the lookup through a two-entry queue, so the
decision never waits for the lookup's ready in the same cycle.

A requested close normally goes first. Admission issues the token ahead of the held hit, and a token never
waits for a label, so a hit waiting for a label never blocks a close. The held hit is then judged against
the new ``K`` and dropped as late if its crossing has just closed. The token travels down the pipeline
behind every hit admitted before it.

The close of ``T`` waits while an early hit of crossing ``T`` stands in the holding register or at a
receiver's head and a label is free. Admission then serves that hit first, the heads of crossing ``T``
ahead of the others. The hits that complete at one ``clk_port`` edge reach the heads together but are
served one at a time, over up to 30 core cycles, and without the wait a hit with ``a = L - 3`` at the pins
would often be judged after its own close. A hit with ``a <= L - 3`` shows at its head at least two core
cycles before the close of its crossing is requested, so it is early. A backlog of 32 or more tokens lifts
the wait, as described below.

A backlog of tokens is the exception. While 2 to 31 tokens are owed, as after ``window_latency`` has been
lowered, a held hit that can go (it is late, or a label is free) takes every other turn, so tokens and hits
alternate. Without the turns, the hits waiting in the receivers would wait for the whole backlog. Such a hit
is judged against ``K`` as it stands at that moment, and the tokens that follow it complete only roots whose
last crossing is older than the hit's own, so the records do not change. A backlog of 32 or more tokens
follows a stopped pipeline, or a lowered latency and a held close together. Then hits are held back until it
is below 32, because the labeler compares last crossings with the tokens on 8 bits, and no close waits for an
early hit.

After any core reset the receivers offer no hit until the row buffer clear (see `Sweep and clear`_) is done,
and the hits wait in the receiver FIFOs with the crossings they were written with, so those that wait past
their close are late. Close tokens are issued during the clear as usual and pass the lookup, so ``K`` keeps
step with ``C - L``. Admission also produces the events for the hit, busy cycle, late hit and label wait
counters, which Fitzroy-CLS interface defines in section Counters.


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
The eviction buffer is searched with the same rule plus ``|p - p'| <= 1``. A word whose crossing is 8,192
or more behind the count (``(C - E') mod 16384 >= 8192``) counts as empty wherever the lookup meets it: as it
arrives from a bank, while it is kept from the previous lookup, and as the word that a write replaces. An
old word that the sweep has not reached yet can therefore never match or be evicted.

The lookup keeps the words of the previous lookup in registers and updates them with its write, so a hit
next to the previous one reads only the columns that are new. Every lookup must see the row buffer writes
and evictions of every hit admitted before it, whether or not they have reached the SRAM.

Close tokens pass the lookup in order with the hits. A token that arrives while a hit is in the issue
stage rides behind that hit, up to two tokens of one epoch, and leaves as a beat of its own after the
hit's last beat, so it costs no issue cycle. Any other token takes the issue stage alone, also during the
row buffer clear.

The hit is then written to its own entry with the first neighbour label found, or with its reserved label
if it has no neighbour, in which case the reserved label becomes a new root. A reserved label that is not
used goes back to the free pool.

No generation bit is kept in the row buffer. A hit that is not late has ``E >= K + 1``, so a matching entry
has ``E' >= K``. Its cluster's newest hit is then at ``K`` or later, and such a cluster is never complete
while ``K`` is the newest closed crossing (see `Completion`_). The label in a matching entry is therefore
always live.

Banks and the central logic
---------------------------

Each bank (``fcls_rowbuf``) holds its SRAM, the register that captures the read word at the macro's pins,
the age and neighbour test of that word, the sweep, the clear after reset and its own command registers.
Every signal between a bank and the lookup's central logic leaves a register and lands in a register, with
no logic between the two, so the bank's logic can stand at its macro's pins while only register-to-register
wires cross to the centre. The crossing count is copied into a register in each bank for the same reason.
All eight banks take the same write data, count and hit, so flat synthesis merges their copies into one
register unless told otherwise: the copies are declared with ``keep``, the synthesis script gives their
flip-flops ``keep`` as well, and it stops when a kept copy has no flip-flop of its own (run keep-01).
The lookup sends the hit's row and crossing along with its reads, and the bank returns each word with its
neighbour bit, the word marked empty if it is stale.

A read therefore takes seven cycles from its grant in the issue stage to the merge stage:

.. list-table:: Read of a bank word granted in cycle g
   :header-rows: 1

   * - Cycle
     - Register loaded at the end of the cycle
   * - g
     - central command register (read enable, address) and the hit's row and crossing
   * - g + 1
     - bank command register
   * - g + 2
     - the macro's read
   * - g + 3
     - capture register at the macro's pins, and the hit's row and crossing in the bank
   * - g + 4
     - bank result register (word and neighbour bit)
   * - g + 5
     - central landing register
   * - g + 6
     - collect set, which the merge stage reads in cycle g + 7

A write follows the same path: presented from the write register in cycle w, it reaches the macro at the
end of cycle w + 2. Reads and writes thus meet the macro in the order in which the lookup granted them.

To keep the rate with the longer read, the lookup holds four collect sets, so the reads of a hit can go out
while the four hits ahead of it are still on their way to the compare stage. A read to a bank is granted
only while no write to that bank waits in the write register, so the only writes a read can miss are
those of hits that had not yet left the compare stage at its grant: at most the hits in the other three
collect sets and the one in the compare stage. The hit just ahead is taken from the kept window, and the
merge stage replaces every other such word from a history of the last four writes, newest first.

A bank's claim (see `Sweep and clear`_) and its clear flag land in registers of the lookup too, so the
lookup sees the clear end one cycle after the bank. The clear therefore counts 258 busy cycles after a core
reset, one more than before the bank registers, and ``core_ready`` rises one cycle later. The workload run
of the testbench gives ``cycles_per_hit_x100`` 296 with this pipeline (297 before it).

Eviction buffer
---------------

When a write replaces a valid entry whose crossing lies in the window from ``K`` to ``C``, that is
``(C - E_old) mod 16384 <= (C - K) mod 16384``, the old entry could still neighbour an admissible hit, so it
moves to the eviction buffer. The buffer has 32 entries in flip-flops, each holding valid, ``p``, ``q``,
``E`` and the label (41 bits). An entry counts as free in every cycle in which its crossing has left that
window, ``(C - E') mod 16384 > (C - K) mod 16384``, which is when its own crossing and the one after it have
both closed. Both tests use ``K`` as the lookup's own stream sees it. It moves when a close token passes
the compare stage, and it follows the timebase during the row buffer clear, so a hit is never judged
against a close that is still behind it in the pipeline. If the buffer is full, the evicted entry is discarded and
counted in ``evict_drops`` and ``lost_hits``. This is how a column keeps hits that arrive out of row order
(see the design review, DR-1).

Every entry in the buffer has ``E >= K``, and ``K`` trails ``C`` by at most ``L`` crossings in steady
traffic, so every entry and the hit that evicted it were admitted within the last ``L + 1`` crossings. At
the ports' full rate of 0.8 hits per crossing and the largest latency, at most ``0.8 x 32 = 25.6`` entries
are in use, below the 32 available. An overflow needs ``K`` to trail ``C`` further, as the backlog of tokens
after a lowered latency or a stopped pipeline makes it.

Sweep and clear
---------------

Each bank's sweep reads one word in a cycle the lookup leaves the bank alone, checks it two cycles later
and, if ``(C - E') mod 16384 >= 8192``, writes it invalid in a later free cycle. ``C`` is the bank's own
copy of the count, one cycle behind the core's. A lookup write to the same word cancels the clear. A
sweep access that has waited 64 cycles raises a claim for one cycle. The lookup lands it, holds its next
command for the bank, and that empty command reaches the macro two cycles later, so the macro is free for
the sweep three cycles after the claim.

An old word must be cleared before its age reaches 16,384 crossings, where the 14-bit compare would see it
as new. A sweep access waits at most ``64 + 1 + 3 = 68`` cycles, so a bank that the lookup used in every
cycle would still be swept within ``256 x (68 + 2 + 68) = 35,328`` cycles, about 10,600 crossings, which
alone is not enough. The lookup cannot hold a bank that long, though. A hit brings at most four accesses to
one bank (three reads and its write), and at the ports' full rate one hit arrives every 4.16 cycles, so
about one cycle in 26 stays free once the receiver FIFOs are drained. A pass then takes at most about
``256 x (2 x 26 + 2) = 13,800`` cycles, some 4,150 crossings, and a word is cleared before it is about
12,300 crossings old.

After any core reset every bank writes all 256 words invalid before admission accepts a hit. The clear
starts one cycle after the release, so that the memory enables stay low while the datapath is held in
reset, when the BIST controller may own the macros. The reset itself clears the eviction buffer.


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

The labeler offers the lowest free label. Admission takes the offered label for a hit together with the
hit's ``E[7:0]``. The labeler registers the reservation and writes it into the label file in the next
cycle, which makes the label live with ``parent`` pointing to itself and ``last = E[7:0]``. The offer
leaves that label out in the cycle of the write, so it is never offered twice. If the hit turns out to have
a neighbour, the labeler returns the label to the free pool when it takes the hit's first beat.

The offer is a register, picked from the label file twice in every cycle, once with the label now on offer
and once without it. A reservation selects the second pick, so the admission decision only drives a
select and never reaches the label file. A label released in one cycle is offered two cycles later at the
earliest, and a reservation and a release never meet on one label.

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

The two parents are read in the cycle before the pass, when the beat register loads the pass register,
and are registered. Their addresses come from the beat's labels alone: the first label, and the second one
if the beat has one, else the first again. A pass that continues a hit's chain takes the root of the pass
before it, and a new hit takes its reserved label, and both are roots already, so they are not read. The
read address therefore never waits for the compare of the pass that fires in the same cycle. A read made
in that cycle misses only that pass's join, so the pass turns a read root equal to the join's ``R_big``
into its ``R_small``.

Completion
----------

A close token for crossing ``T`` reaches the labeler behind every hit admitted before it. Every live root
``r`` with ``(T[7:0] - 1 - last[r]) mod 256 < 128`` is complete, and the labeler takes this set in the cycle
the token stands in its beat register, unless it has to wait. The token waits in three cases:

* the releases of the previous token are still being taken,
* a hit pass that was already waiting in the pass register when the previous token took its set has not
  fired yet,
* a pass that fired before the previous token, and whose hit lies in crossing ``T - 1`` or earlier, has
  not yet written its last crossing.

Hits admitted after the previous token have crossings of ``T`` or later, so their roots are not complete
and the token does not wait for their passes. The set leaves out the roots of a pass still waiting in the
pass register and every root that a fired pass has touched while its last crossing is still on the way.
A root stays touched until the pass that touched it last has written its last crossing, so a second pass on
the same root that fires before the first one's write keeps the root out of the set.

The age test is kept in a flip-flop per label (``aged``), so that the set is taken from registers and
not from 64 subtractors. Every beat load sets each label's flag from the new beat's ``T[7:0]`` and
``last``, and a write of ``last[r]`` sets the flag of ``r`` from the written crossing. A reservation or an
update written in the cycle of a beat load is compared with the new beat's ``T``. The flags are tested
against the subtraction in every cycle by an assertion in the RTL (simulation only). The lowest complete
root goes straight to the pass register, and the rest of the set, without its lowest member, is found by
a prefix OR over the labels in parallel with the pick.

The labeler releases the complete roots one per cycle, lowest label first. The first one is taken in the
token's own cycle when the pass register is free or its pass fires in that cycle, and otherwise from the
next cycle on, as soon as the pass register is free. For each root it releases every live label whose
parent is ``r`` (``live := 0``, ``gen`` toggled) and sends the cluster table a completion carrying ``r``,
``gen[r]`` as it was before the release, ``last[r]`` and the token's ``B[7:0]``. The completion waits in a
register of its own for the cluster table, so later beats go on meanwhile. A completion may pass hit
operations that are still in the labeler's root stage, because none of them belongs to a complete root.

Tokens close one crossing at a time and a late hit cannot extend a cluster, so the roots completed by the
token for ``T`` have their newest hit in crossing ``T - 1`` exactly. Records therefore leave in the order of
their last crossing, and records with the same last crossing leave in label order, which the interface
leaves free. A merge and a completion can never meet on one label. A token takes no root that a pass of an
earlier hit still has to touch, and a hit admitted after the token cannot reach a complete root, because
its neighbours lie in crossing ``T`` or later.

The ``gen`` bit selects the cluster table page, so a released label can be reused while its completion is
still in the labeler's completion register or its old entry still waits for the emitter. The new cluster
then grows on the other page.

Label budget
------------

A label is live from its reservation until the close of the crossing after its cluster's newest hit. A
single isolated hit admitted in its own crossing holds its label for ``L + 1`` crossings. With isolated
hits only, at full rate and the largest latency, as many labels are live as the eviction buffer can have
entries in use (see `Eviction buffer`_), plus one for each hit
between admission and the labeler, some 30 to 50 in all. Clusters of three hits need about a third of
that. With 64 labels the chip therefore cannot run out of labels from its pins at any latency up to 31.
If it did, hits would only wait (``label_waits``) and never block a close, so the chip would recover at the
next close. This path is checked by a unit testbench of admission and the labeler, which holds the crossing
count still until every label is live.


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
first crossing relative to the new epoch. Ten crossings before the ``bcr`` then read as 246. The close of
a window counts at the crossing at which it falls due, ``C - L`` reaching ``T``, and not when its token
issues, which can be later (see `Window close`_ and `Admission`_).


Emitter
=======

The emitter (``fcls_emitter``) writes records into the record queue, a 256x48 SRAM FIFO that is bypassed
when empty. The record leaves the queue into the core-side record register, which writes a 4-entry
Gray-pointer FIFO into the port domain. There the serializer sends beats 47:32, 31:16 and 15:0 on three
consecutive ``clk_port`` cycles.

If the queue is full, the cluster table holds and the pipeline stops with the close tokens in it, so ``K``
stands still and no waiting hit turns late meanwhile. The receivers fill, and the hits that find them full
are lost. Once the queue has room, the closes owed go first (see `Admission`_), and the hits whose crossings
they pass are dropped as late.

Close-to-record latency
-----------------------

When admission issues a close token while no hit is on its way from admission to the cluster table, no
record is on its way from the labeler to the record register and no record waits in the record register
for room in the port FIFO, the first record of that window must stand in the record register at most 16
core cycles after the cycle of issue. We share them out as about 10 cycles for the token's way from
admission to the cluster table and 6 from the token leaving the labeler to the record register, with the
queue bypassed. Each hit ahead of the token adds its own passes and cluster table accesses, and its bank
reads (seven cycles from grant to merge, see `Banks and the central logic`_). A token reads no bank, so the
bank's registers are not on its way. A record that waits for the port FIFO, while the port domain is held
in reset or ``clk_port`` stands, meets contention at the output, where the bound does not apply.

An immediate assertion in ``fcls_core`` (simulation only) checks the bound in every testbench run. It starts
counting at a token issued under the condition above and applies when the token's snapshot in the labeler
finds a complete root and no other window has released a record before it. It leaves out a window in
which a record waits in the record register for the port FIFO, and otherwise requires the record to stand
in the record register no later than 16 cycles after the cycle of issue.

The record register writes the port FIFO one core cycle after the record stands in it. The first
``clk_port`` edge after the write comes up to one port period later and takes the Gray pointer into the
synchronizer's first stage, the next edge into its second, the next registers the cleared empty flag, and
the next sets ``tx_frame``. At the pins the window of crossing ``T`` closes with the ``clk_port`` edge that
begins crossing ``T + L``. The request reaches admission up to five core cycles later (a cycle of phase and
two stages in the synchronizer, one to step ``C`` and one in the request register), so on a quiet window
``tx_frame`` rises at most ``22 x 7.5 + 4 x 25 = 265`` ns after that edge, and never earlier than two
``clk_port`` periods after it. The testbench's window run measures this on quiet windows, at most 225.0 ns
(bench at commit b61cff0).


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

The plan expected about 5,200 flip-flops, with the label file (1,088 at 64 labels), the eviction buffer
(1,312), the receiver FIFOs (960), the counters (256) and the port FIFO (192) as the largest groups. The
pipeline registers of the lookup and the labeler turned out larger than that estimate allowed, and the
synthesized design has far more (see `Floorplan`_). All of them are scan flip-flops of 63.5 um² each.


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
   * - port soft reset
     - core to port
     - 2-flop synchronizer, then the port domain's reset synchronizer
   * - resets of the other side, at each FIFO side and receiver drop report
     - core to port, port to core
     - 2-flop synchronizer, then a synchronous clear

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

A domain's reset clears its own registers asynchronously. It reaches the registers of another clock only
through a 2-flop synchronizer on that clock, which clears them at a clock edge. The port soft reset bit,
a register on ``clk_core``, likewise passes a 2-flop synchronizer on ``clk_port`` before it asserts the port
domain's reset, so that the port domain is cleared just after a ``clk_port`` edge. A FIFO's side therefore
shows empty or full from the second edge of its own clock after the other side's reset, and its pointers
and flags change only at its own edges, since the registers that sample them are not cleared by the other
reset. The FIFO words have no reset. The receivers' drop toggles and drop events are cleared the same
way.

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

- A core soft reset discards the hits in the pipeline and in the receiver FIFOs, every live cluster and every
  queued record. A record already in the serializer is finished. The port side sees the reset through its
  synchronizer, so a record that the serializer takes at one of the next two ``clk_port`` edges (three where
  the synchronizer resolves late) is sent in full too, and no record after it. Hits that reach a receiver
  while the core is in reset are discarded and not counted. A receiver FIFO leaves the reset two ``clk_port``
  edges after the core, through its synchronizer, and takes frames one cycle later, so a frame that ends in
  those three ``clk_port`` cycles after the release still counts as ending in reset. The crossing count keeps
  running, so after the row buffer clear the chip takes hits again in the right windows without a ``bcr``.
  Crossings up to ``C - L`` at the release are closed, and hits of those crossings are late. During the clear
  the receiver FIFOs fill and hits beyond their depth are counted as lost.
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
``tx_data[5:0]`` as scan outputs while ``test_mode`` is high. Each chain starts on a ``clk_port``
flip-flop near its ``rx0_data`` pad, so that in ``func``, where ``rx0_data`` is timed on ``clk_port``, the
pad's path into the chain head's scan input is a path of that clock and not a crossing. A chain changes
clock domain only through a lockup latch and never ends on the first stage of a synchronizer. The SPI output register works on the
falling ``spi_sclk`` edge. It is clocked by the inverted ``spi_sclk`` through a test clock multiplexer of its
own, which selects ``clk_core`` itself in scan, so every flip-flop captures on the rising ``clk_core`` edge
there.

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
``A_BIST_CLK`` to the same clock as ``A_CLK``. The functional and BIST ports share the read data output. A
bank sends its BIST reads from its capture register at the macro's pins, so the controller compares the
banks' words one cycle after those of the cluster table and record queue, and sets ``bist_done`` one cycle
after that last compare.


Timing budget
=============

Targets hold at the slow corner (1.08 V, 125 °C) with OCV, and hold also at the fast corner, as the
requirements set out in section Targets.

SRAM read data arrive 5.1 to 5.4 ns after the clock at the slow corner. That leaves about 1.1 ns, so
every SRAM output goes straight into a flip-flop placed at the macro pins with no logic in front. The SRAM
inputs need 0.94 to 1.02 ns of hold at the slow corner with real clock slews, so the channels keep room for
hold buffers (see the design review, DR-12).

The labeler pass is the critical loop (see the design review, DR-11). Bank read data reach the central logic
only from register to register (see `Banks and the central logic`_), and the pass starts from registers next
to the label file. With a scan flip-flop's clock-to-output of 0.54 ns and setup of 0.37 ns at the slow
corner, 3% setup uncertainty, 50 ps of skew and the 5% late derate on logic, wire and clock-to-output, the
pass has

``(7.5 - 0.225 - 1.05 x 0.54 - 0.37 - 0.05) / 1.05 = 6.0 ns``

for logic and wire. Its two 64-to-1 reads of 7 bits run in parallel, followed by the compare and the
decoded write.

The output pads are ``sg13g2_IOPadOut30mA`` cells, because a 4 mA pad alone takes 8.6 ns into the 10 pF
load and would leave the 12 ns clock-to-out without margin.

``spi_miso`` has the 10 ns from the falling ``spi_sclk`` edge to the master's sampling edge, less 3 ns of
uncertainty, and its pad takes about 4.4 ns of that into 10 pF. Its output register is therefore clocked
straight from the falling clock's mux, ahead of the branch's buffers, which saves about 0.4 ns of clock
insertion (run trial-17).

Nets whose loads all have the same required time (the BIST data and controls into the SRAM pins, and the
reset nets) get balanced buffer trees at detailed placement. The resizer orders a net's loads by slack at
placement and chains its buffers, which left the BIST data bit 13 buffers deep once hold repair had
delayed its root (run route-08).

The register file's seven 32-bit event counters are mapped by ABC on their own before the rest of the
chip. Mapped with the chip, ABC met its delay target, which has no wires, with a carry chain through all
32 bits (7.6 ns of gates unplaced); alone, the same logic takes about 2.2 ns (run trial-20).

Before routing starts, placed timing at the slow corner, with scan flip-flops, clock gates, OCV and
uncertainty, must be within 5% of the period (worst slack no worse than -0.375 ns).


Pads
====

The ring has 68 pads: 52 signal pads, five VDD and five VSS core supply pads and three IOVDD and IOVSS
pairs. Inputs are ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut30mA``, supplies ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. Each pad instance in ``fcls_chip``
is named after its side and its place on it (``u_pad_w_01_rx_frame``), and the pad script places them in
that order: west to east on the north and south sides, south to north on the west and east sides. The
pads of a side are spaced evenly, with an extra 10 um beside every supply pad for an I/O filler, and the
floorplan check fails if a pad is out of this order or off its side.

.. list-table:: Pads in placement order
   :header-rows: 1
   :widths: 10 76 14

   * - Side
     - Pads, west to east or south to north
     - Total
   * - north
     - ``clk_core``, VDD, ``clk_port``, VSS, ``bcr``, IOVDD, ``rst_n``, IOVSS, ``test_mode``, VDD,
       ``scan_en``, VSS
     - 12
   * - west
     - VDD, ``rx_frame``, ``rx0_data[0]`` to ``[2]``, VSS, IOVDD, ``rx0_data[3]`` to ``[5]``,
       ``rx1_data[0]``, IOVSS, ``rx1_data[1]``, ``rx1_data[2]``, VDD, ``rx1_data[3]`` to ``[5]``, VSS
     - 19
   * - south
     - ``rx2_data[0]`` to ``[2]``, VDD, ``rx2_data[3]`` to ``[5]``, ``rx3_data[0]`` to ``[2]``, VSS,
       ``rx3_data[3]`` to ``[5]``
     - 14
   * - east
     - ``tx_data[0]`` to ``[7]``, IOVDD, ``tx_data[8]`` to ``[15]``, ``tx_frame``, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, IOVSS
     - 23

The readout ports sit on the west and south edges in the module's flex order, the output port and the SPI
on the east, and clocks and test pins on the north, as the requirements ask in section Targets.


Floorplan
=========

Die
---

The I/O cells are 80 um wide and 180 um deep and are placed 140 um inside the die edge. A corner therefore
takes ``140 + 180 = 320`` um at each end of a side. Each supply pad has a 10 um filler gap on both sides,
so the 23 east pads need a side of ``23 x 80 + 4 x 10 + 640 = 2520`` um and the 14 south pads 1,800 um. The
floorplan makes each die edge the larger of what its pads need and the core plus 100 um of pad-to-core
routing on both sides, rounded up to 10 um. With the core
below, the core sets both edges, so the ring is not pad limited.

Core
----

The core is 1,300 um wide, enough for the cluster table and the record queue side by side (1,193 um). Its
height gives 53% standard-cell utilization of the area that the SRAMs and the keep-out leave, counting
every flip-flop as a scan flip-flop and leaving out the buffers of synthesis.

.. list-table:: Fixed areas in the core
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

The plan estimated the cells at about 32,000, or 660,000 um², for a core about 1.44 mm tall and a die of
about 2.0 mm x 2.5 mm. The runs gave about twice that.

.. list-table:: Sizes from the runs
   :header-rows: 1

   * - Figure
     - Run synth-01 (128 labels)
     - Run trial-02 (64 labels)
     - Run trial-07 (64 labels)
   * - logic cells, without buffers, ties, pads and macros
     - 68,743
     - 56,675
     - 61,214
   * - flip-flops
     - 9,307
     - 8,220
     - 8,560
   * - standard-cell area at the floorplan, scan flip-flops in
     - not run
     - 954,884 um²
     - 1,013,918 um²
   * - core
     - not run
     - 1300.32 x 1871.10 um
     - 1300.32 x 1954.26 um
   * - die
     - not run
     - 2150 x 2720 um
     - 2150 x 2800 um

Run synth-01 counts after synthesis, the trial runs at the floorplan.

RTL freeze
----------

The RTL was frozen at commit 4b6a5be. The outline that the floorplan gave at 53% utilization from that RTL
is fixed with it (runs trial-07 and route-02, which give the same floorplan):

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2150 x 2800 um, 6,020,000 um²
   * - core
     - 1300.32 x 1954.26 um, 2,541,163 um²
   * - core origin
     - (424.80, 423.36) um

Since the freeze the floorplan script takes this outline as given, checks that every side still holds its
pads and reports the utilization that the synthesized cells give. A later change to the RTL needs a
reason from a report, a review or a failing test, and is recorded with it in the runs.

The RTL changed once after the freeze, at commit 5211e41. Its reason is route-04's worst routed paths
(-16.5 ns at the slow corner): the lookup's bank words, the crossing count and the lookup's write decision
reached bank 5's sweep logic across the SRAM rows in one cycle, through 17 to 25 levels of logic. The change
puts a register on both sides of every signal between a bank and the central logic, with the neighbour test
of a bank's word in the bank (see `Banks and the central logic`_). It also clocks the SPI output register
from an inverted clock that is ``clk_core`` itself in scan (see `Scan`_), since sign-off timed the paths
of that register at half a cycle in scan. The close-to-record count of 16 cycles is unchanged, because a
close token reads no bank.

The RTL changed a second time, at commit 6c81f95, with no change of function. Its reason is release-1.0's
worst path (-3.731 ns at sign-off): it ran from bank 0's copy of the hit's row to bank 4's neighbour flag,
about 1,300 um across the die, because synthesis had merged the eight banks' copies of the write data, the
crossing count, the hit's row and crossing and the wake flag into bank 0's registers (``opt_merge`` merges
equal cells, and a ``keep`` on the variable alone does not stop it). Those registers are now declared with
``keep``, which the synthesis script carries to their flip-flops, so every bank has its own 69 of them, 483
flip-flops more in all (run keep-01). The receivers' reset synchronizers are merged in the same way and were
left so: they take the same resets, and release-1.0's sign-off met every recovery and removal check.

The labeler changed after the freeze at commit 0e7ffc4, with the same outputs in every cycle. Its reason
is the labeler's paths once the wires are estimated as extracted: trial-12 placed them at -0.709 ns
(``read_root_a`` through the root compare and the next parent read to ``read_root_b``), release-1.0's flow
routed them at -2.222 ns, and eco-03's routed paths from ``beat_before`` through the completion test to
``release_label``, ``scanning``, ``pending`` and ``pass_a`` had 26 to 29 levels of logic, -1.882 ns in the
flow and -2.209 ns at sign-off. Three changes cut those cones (see `Labeler pass`_ and `Completion`_). The
parent reads take their address from the beat's labels alone, never from the compare of the pass that
fires. A flag per label (``aged``) keeps the completion test's age compare, so ``beat_before`` no longer
drives 64 subtractors. The rest of the complete set is found by a prefix OR, not by decoding the label
just picked. This adds 64 flip-flops and about 300 cells. Placed with the corrected wire estimates, the
labeler's worst path is +0.095 ns (run trial-14), short of the +0.3 ns aimed for before routing. No cycle
count changed, so the throughput, the label budget and the close-to-record bound of 16 cycles stand as
stated above.

Two units make up most of the difference from the plan (run synth-02). The lookup alone takes about 23,200 cells. Each of
its 38 label candidates (six window words and the 32 entries of the eviction buffer) has its own neighbour
test on column, row and crossing, and the window test of the eviction buffer, the first-label trees and the
duplicate removal of the output stage come on top. Its issue, collect, merge, compare and output stages
each hold the six window words or the candidate set in flip-flops, so that every stage fits one 7.5 ns
cycle. The labeler takes about 12,600 cells at 64 labels. Its label file has a comparator per label on the
parent, shared by the join and the release, a completion test per label, and 64-to-1 reads of parent and
last crossing. All of this grows with LIVE_LABELS, which is why it is 64. The four receivers take
about 760 cells each, and everything else together less than the labeler.

Macros, channels and corridor
-----------------------------

An SRAM obstructs Metal1 to Metal4, Metal5 runs east to west, and TopMetal1 carries the grid, so no signal
crosses a macro from north to south. The first floorplan put the banks in four rows of two with logic bands
between them (runs route-01 to route-04). The bands met only at their ends, the placer estimated the nets
between them as straight lines across the rows, and route-04's worst path went from +0.150 ns at detailed
placement to -8.0 ns on the global routes and -16.5 ns routed. The floorplan below keeps the standard-cell
area in one piece and puts no macro between logic that exchanges data every cycle.

.. list-table:: Macro placement (core coordinates, origin at the core's lower left corner)
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - cluster table, record queue
     - along the south edge, at its west and east ends
     - MX
     - north, into the south band
   * - RB0, RB4
     - bottom of the west and east columns, y 257.04 um
     - MX
     - north, into the lower channel
   * - RB1, RB5
     - y 532.98 um
     - R0
     - south, into the lower channel
   * - RB2, RB6
     - y 653.94 um, backs 2.18 um from RB1 and RB5
     - MX
     - north, into the upper channel
   * - RB3, RB7
     - top of the columns, y 929.88 to 1048.66 um
     - R0
     - south, into the upper channel

The west column stands against the west edge of the core and the east column against the east edge. Each
pair of facing banks shares a channel of 157.16 um, which opens to the middle strip between the columns
(460.80 um wide) and to the pad ring at the core's edge, and a band of 138.26 um lies between the cluster
table and the columns. Above the columns the core is free across its whole width for 906 um, with the 300 um keep-out for the process monitor in the northeast corner. Logic
that talks to every bank (the lookup, the labeler, the BIST controller and the timebase) has the middle
strip and the area north of it, and the logic without a bank connection (the receivers, the SPI and
register file, the serializer) the rest. No unit sits behind a column from its banks, since every channel
opens to the middle strip.

The vertical edges of the macros that face logic lie on or just past boundaries of the 7.2 um
global-routing cells, because a cell that a macro edge cuts deeply keeps almost no capacity (runs route-02
and route-03). The cluster table and the west column therefore stand 1.44 um and 0.96 um off the core's
west edge, and the table's east edge lies 0.32 um past a boundary, since its width is off the site grid. Rows stop
10 um short of every macro, so no follow-pin, filler or decap cell touches an SRAM, and the slivers at
the core's edges get no rows.

The channels are sized from the 186 signal pins of a 256x32 macro. The bit masks (64 pins) and A_DLY are
tied off next to the pins, and the two clock pins hang on clock-tree leaves. Of the rest, the read data (32
pins) go into flip-flops in front of the pins, and about 150 nets per bank cross the channel mouth: the
address, write data and enables of both ports and the two copies of the read data. With the write data and
the BIST data shared by the two banks of a channel, about 240 nets leave each channel. Metal3 and Metal5
run east to west on a 0.42 um track pitch and give ``2 x 96.68 / 0.42 = 460`` tracks across a channel of
96.68 um, the width of runs route-05 to route-07 (the grid's Metal5 stripes stay over the macros, 2 um past
their edges), so the nets were to take about half of them. Route-07, whose banks have registers of their
own, packed the channel rows to 92 to 99% and the band under bank 0 to 71 to 98%, and its first global
route overflowed 576 edges there, 410 of them pushed into the macros' edges. The channels are therefore
157.16 um (748 tracks) and the band 138.26 um, and trial-15 routed globally with no overflow. The rows in
the channel keep room for the output flip-flops, the input drivers and the hold buffers that the SRAM
inputs need.

Every SRAM output goes straight into a flip-flop at the macro's pins, since read data arrive 5.1 to 5.4 ns
after the clock at the slow corner. Left to itself the placer drew these flip-flops 500 to 1,080 um
towards their loads (run trial-08), so the flow fixes the flip-flops that take A_DOUT,
with any cell between the pin and the flip-flop, in the rows in front of the pin edge, each as near its
pin as the rows allow. That is both the bank's capture register and the BIST controller's capture register
of the macro. The cell that drives a functional SRAM input (address, write data, enables), where it drives
nothing else, is fixed in front of its pin the same way: release-1.0's placer drew bank 5's address driver
442 um from its pin, and the pin slewed 2.36 ns at the slow corner against 0.595 ns.

The cluster table and the record queue take 1,193 um of the 1,300 um south edge, and nothing crosses them
from south to north. The 100.48 um between them is the corridor from the south pads into the core. The
south pads sit in the middle of their side, rx2_data_5 and rx3_data_0 nearest the corridor, and the input
registers of receivers 2 and 3 are fixed in the corridor's top rows. The placer cannot see that the pad nets
have to take the corridor, and it put those registers above their pads, up to 1,167 um from the corridor.

Placement estimates have to hold through routing: the worst paths on the global routes should be within
about 0.4 ns of detailed placement, and the routed design within about 0.4 ns of the global routes.

.. list-table:: Arrangements compared on the global routes (runs trial-08 and trial-09)
   :header-rows: 1

   * - Figure
     - Columns at the south (trial-08)
     - Columns spread over the height (trial-09)
   * - WNS after global placement
     - -0.154 ns
     - -1.285 ns
   * - WNS after the clock tree, placement estimates
     - -0.103 ns
     - +0.112 ns
   * - WNS on the global routes, before repair
     - -0.713 ns
     - -1.978 ns
   * - overflow after global routing
     - 0
     - 0
   * - global-route wire length
     - 5.91 m
     - 6.14 m

The compact columns are the floorplan. They are ahead on the global routes' worst paths and on wire
length, and their worst paths there lie inside the labeler, not between a bank and the centre. In the
spread arrangement the lookup's candidate stage takes words from banks up to 1,500 um apart. Trial-08 still
loses 0.61 ns from the clock tree to the global routes, more than the 0.4 ns aimed for, on paths that do
not touch a macro.


Power
=====

The core ring and straps use Metal5, TopMetal1 and TopMetal2, with Metal1 follow-pins. An SRAM's supply
pins (VDD!, VDDARRAY! and VSS!) are vertical Metal4 stripes, and TopMetal1 is vertical too, so every macro
gets horizontal Metal5 stripes of its own, 2 um wide at a 12.6 um pitch, over its whole height and 2 um
past its edges. They join the Metal4 pins below and the TopMetal1 straps above. Signals use Metal1 to
Metal5 only.

Static IR drop must stay within 2% per rail at 1.25 times the higher of full-rate hit load and scan shift,
fed from the core supply pads only. Drop is linear in current, so at the workload's own power the limit is
1.6%. We measure scan shift power on the final netlist with our own script and hold the higher of the two
to 1.6%.
