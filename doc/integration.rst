=======================
Fitzroy-CLS integration
=======================

Fitzroy-CLS sits on the hybrid pixel module behind four readout chips. It takes their hits on four 6-bit
ports clocked by the module's 40 MHz port clock, finds clusters on its own 133 MHz core clock and sends
one 48-bit record per cluster on a 16-bit output port. The host configures and reads it over SPI. These
notes are for the engineers who put the chip on the module and write its software. What the pins and
registers do is given in Fitzroy-CLS interface, the place of every pad in Fitzroy-CLS pad list, and the
wire bonds in Fitzroy-CLS bonding plan.

The figures in these notes come from run release-1.0, ``make signoff`` from a clean checkout of the release.
Sign-off's verdict on release-1.0 is FAIL, so the chip is not signed off. Its timing misses setup at the
slow corner and the ``spi_miso`` output there, and the layout has pins over their Liberty slew and
capacitance limits, one DRC window short of Metal2 coverage and two spare tie nets without full parasitics.
Two more checks failed on the report's own records, a pending row that nothing failed under any more and
recorded figures that were route-04's; both records are renewed since. Routing, antennas, LVS, static IR
drop and the gate-level runs pass. The known weaknesses at the end say what the misses mean for the system.
The pad list and bonding plan are drawn from release-1.0's final database by ``make padlist``.


Hand-off
========

``make handoff`` gathers the hand-off in ``build/handoff/`` with a list of every file's SHA-256. It takes
what ``make views``, ``make signoff`` and ``make gls`` made, and it stops when a piece is missing, older
than the final database, or made from another database or netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``gds/fcls_chip.gds``
     - the final GDS with bond pads, seal ring and fill
   * - ``views/fcls_chip.lef``
     - abstract of the chip
   * - ``views/fcls_chip_slow.lib``, ``_fast.lib``
     - timing models of the functional mode at the slow and fast corners, each with its own parasitics
   * - ``views/fcls_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics at sign-off's three corners
   * - ``views/fcls_chip.v``
     - logical netlist, without core filler, decap, antenna diodes, I/O filler and pad ring corners
   * - ``views/fcls_chip_layout.v``
     - netlist of every placed cell, which the SPEF files match
   * - ``views/fcls_chip.def``
     - the final DEF
   * - ``views/fcls_chip_func.sdc``, ``_scan.sdc``, ``_bist.sdc``
     - constraints of the three modes, written from the final database
   * - ``signoff/fcls_chip/``
     - the whole sign-off report, ``report.json`` with each tool's scripts and logs
   * - ``sim/scan.log``, ``sim/bist.log``
     - scan shift and memory BIST runs on the final netlist
   * - ``doc/``
     - these notes, the interface, the specification, the pad list and the bonding plan

The typical SPEF is extracted with the flow's own rules, the kit's reference set. The kit has no
reference rules for the other corners, only min, nom and max sets from another extractor. We take their
spread alone and scale the typical extraction by it: at the slow corner resistance by 1.170, coupling
capacitance by 1.105 and ground capacitance by 1.155, at the fast corner by 0.830, 0.896 and 0.852
(medians over the rule tables, as the views step printed them on release-1.0's database). On route-04's
database the other sets' nominal values read about three times the reference capacitance, so they are not
used as they stand. That comparison was not repeated on release-1.0.

The logical netlist drops the cells that carry no logic: 28,793 decap and 35,561 filler cells, 2,470
antenna diodes (2,192 of them on the SRAMs' pin nets), 220 I/O filler cells and the four corners on
release-1.0. The logical netlist of release-1.0 passed the scan chain trace and shift of ``make gls-scan``
(with ``GLS_NETLIST`` naming it), so no chain runs through a dropped cell.

Read with the logical netlist, the SPEF files lose more than the diodes' pin capacitance. Where a diode's
pin is a node inside a net's RC network, the network falls apart, and OpenSTA annotates only some of the
net's loads. That happens on 57 nets of release-1.0, and with the layout netlist only on 2 spare tie nets.
Time the SPEF files with the layout netlist.

We read the hand-off views back once in OpenSTA (2 threads) on release-1.0. The logical netlist with the
functional SDC and the slow SPEF gave a worst setup slack of -4.038 ns, hold -0.455 ns and output setup
-0.207 ns on ``spi_miso`` at the slow corner. The hold figure comes from one of the partly annotated nets
(bank 0's write data into bank 7's ``A_DIN[2]``), which reads 0.021 pF there against 0.393 pF with the
layout netlist. The layout netlist with the same files gave -4.038 ns, +0.187 ns and -0.207 ns.
Sign-off, which extracts its own parasitics, read -3.731, +0.240 and -0.159 ns, so the read-back is
somewhat more pessimistic than sign-off.


Supplies
========

The pad ring carries two supplies. VDD and VSS feed the core and the core side of every I/O cell, and
IOVDD and IOVSS feed the I/O cells' drivers and receivers. Timing was run with the kit's views at these
conditions:

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD
     - IOVDD
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 °C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 °C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 °C

Five VDD, five VSS, three IOVDD and three IOVSS pads must all be bonded, since the static IR drop
analysis feeds the core grid at all ten core supply pads. Sign-off's power analysis of release-1.0 gave
133.7 mW for the sustained full-rate workload at the typical corner (56.0 mW of it in the clock network),
and its static IR drop 1.11% on VDD and 0.88% on VSS, within the 1.6% limit. Our scan shift check on
release-1.0 gave 47.9 mW in the core at the slow corner, with a static drop of 0.50% on VDD and 0.41% on
VSS.


Power-up and reset
==================

The repository sets no order between VDD and IOVDD. What it requires is that ``rst_n`` is low while both
clocks run, for at least four ``clk_port`` periods (100 ns), and that ``spi_cs_n`` is high while ``rst_n``
is low. The board should therefore hold ``rst_n`` low from power-up until both supplies are up and
``clk_core`` and ``clk_port`` run, and then for at least 100 ns more. ``test_mode`` and ``scan_en`` must
be low in normal operation.

The sequence after power-up:

1. Hold ``rst_n`` low and ``spi_cs_n`` high, start ``clk_core`` and ``clk_port``, and wait at least
   100 ns with both running.
2. Release ``rst_n``. Each domain leaves reset through its own 2-flop synchronizer, and the core then
   clears its row buffers (258 core cycles).
3. Read ``ID`` over SPI, which returns ``0x46434C53``. Frames sent before the core has left ``rst_n`` are
   ignored, so a read then returns 0.
4. Read ``STATUS`` until ``core_ready`` (bit 3) is 1. From then on the chip takes hits.
5. Set ``WINDOW_LATENCY`` if 16 crossings is not wanted, and clear the counters with ``counter_clear``.
6. Send ``bcr`` to start the first epoch before the readout chips send hits.

Step 6 is a precaution. The crossing count starts from 0 at the release of ``rst_n``, but the edge of
``clk_port`` that counts as crossing 0 after the release is not stated by Fitzroy-CLS specification.

The core datapath and the port domain can also be reset alone with the soft reset bits in ``CONTROL``
(``core_reset`` and ``port_reset``). Each bit must stay set for at least four ``clk_port`` periods, which
two SPI frames always take. What each reset clears and keeps is given in Fitzroy-CLS specification,
section Resets. A core soft reset discards every hit, cluster and queued record in the core. A port soft
reset discards the records in the port FIFO and the serializer and holds ``tx_data`` and ``tx_frame`` at
0. Neither touches the registers or the counters.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Source
     - Period
     - Clocks
   * - ``clk_core``
     - north, pad 68
     - the module, on a pad of its own
     - 7.5 ns (133 MHz), 40 ns in scan shift
     - the core datapath, register file, counters and BIST
   * - ``clk_port``
     - north, pad 66
     - the board's bunch crossing clock, on which the readout chips send their system-synchronous data
     - 25 ns (40 MHz)
     - the readout receivers, crossing count and output serializer
   * - ``spi_sclk``
     - east, pad 52
     - the SPI host
     - 100 ns or longer
     - the SPI shift logic, and only while ``spi_cs_n`` is low

The three clocks are asynchronous to each other, and the chip needs no phase relation between them. Every
rising edge of ``clk_port`` is one bunch crossing, so ``clk_port`` must not stop or skip edges while the
readout chips send stamped hits. In scan test ``clk_core`` clocks every domain.


SPI and registers
=================

The SPI slave works in mode 0 with 48-bit frames: a read or write bit, a 7-bit address, a turnaround byte
and 32 data bits, most significant bit first. The frame, its timing at the pins and a worked example are
in Fitzroy-CLS interface, sections SPI and Pin timing, and the registers with their bits in section
Registers. ``spi_cs_n`` must fall at least half an SPI period before the first rising edge of ``spi_sclk``.
Reads have no side effects. ``spi_miso`` is always driven, 0 outside a read's data phase, so it cannot
share a line with another slave's output.

The counters (section Counters) are 32 bits wide, saturate, and are cleared only by ``rst_n`` and
``counter_clear``. The throughput figure of Fitzroy-CLS interface is read from ``BUSY_CYCLES`` and
``HITS_TAKEN``. ``LOST_HITS`` counts every dropped hit, and ``LATE_HITS`` and ``EVICT_DROPS`` say why.


Memory BIST
===========

The BIST controller runs March C- on all ten SRAMs in parallel at ``clk_core``. A start is accepted only
while the core datapath is already held in reset, so the host:

1. writes ``CONTROL`` = 0x1 (``core_reset``),
2. writes ``CONTROL`` = 0x5 (``core_reset`` and ``bist_start``),
3. reads ``STATUS`` until ``bist_done`` (bit 0) is 1. ``bist_busy`` (bit 1) is 1 meanwhile, and
   ``bist_refused`` (bit 2) set instead means the start was refused,
4. reads ``bist_fail`` (``STATUS`` bits 25:16), one bit per macro: 0 to 7 the row buffer banks, 8 the
   cluster table and 9 the record queue. All zero is a pass,
5. writes ``CONTROL`` = 0x0 and reads ``STATUS`` until ``core_ready`` is 1.

A run takes at least 2,560 core cycles (19.2 us at 133 MHz). It erases every pending cluster and record,
and leaves the register file and counters alone. In the gate-level run on release-1.0's final netlist
(``make gls-bist``), with ``STATUS`` read every 660 core cycles, the first read with ``bist_done`` set
ended 3,300 core cycles after the start frame, every fail bit was 0, and ``STATUS`` read 0x00000009 once
``core_reset`` was cleared.


Scan test
=========

Scan test uses six chains of muxed-D flip-flops, which share their pins with the readout and output
ports:

.. list-table::
   :header-rows: 1

   * - Pin
     - Scan use
   * - ``test_mode``
     - 1 for the whole test. It moves the port and SPI domains onto ``clk_core``, takes every reset from
       ``rst_n`` directly and holds the soft resets off
   * - ``scan_en``
     - 1 to shift, 0 to capture. It also enables every clock gate
   * - ``clk_core``
     - the scan clock, 40 ns (25 MHz)
   * - ``rst_n``
     - resets every flip-flop directly, low for the reset before the first shift and high while shifting
   * - ``rx0_data[i]``
     - scan input of chain ``i``
   * - ``tx_data[i]``
     - scan output of chain ``i``

.. list-table:: Chains of release-1.0 (scan stage report and the gate-level trace of the final netlist)
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Input
     - Output
   * - 0
     - 1730
     - ``rx0_data[0]``
     - ``tx_data[0]``
   * - 1
     - 1730
     - ``rx0_data[1]``
     - ``tx_data[1]``
   * - 2
     - 1730
     - ``rx0_data[2]``
     - ``tx_data[2]``
   * - 3
     - 1730
     - ``rx0_data[3]``
     - ``tx_data[3]``
   * - 4
     - 1729
     - ``rx0_data[4]``
     - ``tx_data[4]``
   * - 5
     - 1729
     - ``rx0_data[5]``
     - ``tx_data[5]``

The chains hold 10,378 scan flip-flops and nine lockup latches. Each chain starts on a ``clk_port``
flip-flop near its ``rx0_data`` pad and passes through a lockup latch into the ``clk_core`` flip-flops.
Chain 5 has three more latches, where it goes on to the other ``clk_port`` flip-flops, then to the SPI
flip-flops of the rising ``spi_sclk`` edge and last to those of the falling edge. It ends on the SPI
shift register's last bit, which drives ``spi_miso`` in operation. A bit presented on ``rx0_data[i]``
appears on ``tx_data[i]`` after exactly the chain's length in rising edges. The tester budget in the scan
constraints is 40% of the period at the pins, 16 ns, for inputs and for outputs. The gate-level shift of
release-1.0's final netlist (``make gls-scan``) passed on all six chains, with inputs changed 5 ns after a
rising edge and outputs strobed 5 ns before one, but it checks no timing.

Sign-off of release-1.0 meets the tester budget in the scan mode at all three corners. The least margins
are hold 0.037 ns (fast corner, inside the lookup), removal from ``rst_n`` 0.172 ns (fast), setup from
``scan_en`` 10.249 ns (slow) and output setup 12.214 ns (``tx_frame``, slow). At the readout inputs hold
is met by 0.090 ns (``bcr``, fast).


Board drive and load
====================

The constraints assume the same board on every pin in every mode:

.. list-table::
   :header-rows: 1

   * - Pins
     - Assumed at the pin
   * - every input, clocks included
     - driven like the kit's ``sg13g2_buf_8`` cell
   * - every output
     - 10 pF load
   * - ``tx_data``, ``tx_frame``, ``spi_miso``
     - at most 10.5 pF and a 4 ns transition. The 30 mA output cells' own Liberty limit is 2.6 pF, and
       10 pF lies inside their delay tables

A larger load or a slower input edge than these is outside what was timed. The outputs are
``sg13g2_IOPadOut30mA`` cells and the inputs ``sg13g2_IOPadIn`` cells of the kit, on IOVDD.

Input timing at the pins is given in Fitzroy-CLS interface, section Pin timing. The readout data and
``bcr`` must be valid 11 ns after the ``clk_port`` edge and held 2 ns after the next one. At release-1.0's
sign-off every readout input meets hold in the functional mode at every corner, the closest by 2.285 ns
(``rx1_data[0]``, fast corner), so the 2 ns hold is enough. Setup at these inputs is met by 9.700 ns or
more (slow corner).


Output port timing into 10 pF
=============================

A record leaves in three beats on consecutive ``clk_port`` cycles, and the board samples ``tx_data`` and
``tx_frame`` at the next rising edge of ``clk_port`` after the launching one. The chip must have them
valid 12 ns after the launching edge into 10 pF, which leaves the board 13 ns of the 25 ns period. At the
pins, in release-1.0's sign-off:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest change after the edge
     - Earliest change after the edge
   * - slow
     - 10.951 ns (``tx_frame``)
     - 6.635 ns (``tx_data[2]``)
   * - typical
     - 7.021 ns (``tx_frame``)
     - 3.934 ns (``tx_data[2]``)
   * - fast
     - 4.936 ns (``tx_frame``)
     - 2.630 ns (``tx_data[2]``)

The figures count the constraints' clock uncertainty against the chip, 0.75 ns on the latest change and
0.05 ns on the earliest. Every ``tx_data`` and ``tx_frame`` output meets 12 ns at every corner, by
1.049 ns or more, so the board keeps its 13 ns, and the hold at the board is at least 2.63 ns.


Known weaknesses
================

These are open in release-1.0 and in the design. The project's README lists the design's weaknesses with
their causes, under Known weaknesses, and sign-off's report gives every miss of release-1.0.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Weakness
     - Effect on the system
   * - Setup misses by up to 3.731 ns at the slow corner (func) on 4,775 endpoints, the worst from bank 0's
       copy of the row under test to bank 4's neighbour test
     - The routed chip does not run at 133 MHz at the slow corner. It meets setup at the typical and fast
       corners, by 0.909 and 3.445 ns. The frequency at which it would run at the slow corner was not
       measured
   * - Output setup of ``spi_miso`` at the slow corner missed by 0.159 ns
     - ``spi_miso`` changes up to 7.16 ns after the falling ``spi_sclk`` edge, where the constraints allow
       7 ns (40 ns of setup for the host and 3 ns of clock uncertainty at the 100 ns SPI period). The 40%
       of the period in Fitzroy-CLS interface is met by far
   * - 896 pins over their Liberty slew limit and 63 over their capacitance limit at the slow corner,
       the worst the SRAMs' BIST read enables (4.833 ns against 0.595 ns) and a driver with 684.5 fF
       against 300 fF
     - Delays at those pins are read outside the range that the Liberty limits allow, so their timing is
       less certain than the rest
   * - One DRC marker, Metal2 and its fill below the 25% coverage of rule M2Fil.h in one 800 um window
       (at 1200, 2000 um)
     - The GDS does not yet pass the foundry's checks. LVS, routing and antenna checks pass
   * - Two spare-cell tie nets without full parasitics
     - None while the spare cells are unused
   * - The output port carries at most 13.3 million records per second
     - At full rate, clusters must average at least 2.4 hits. Bursts of single-hit clusters beyond the
       256-entry record queue stop the pipeline, and hits are lost at the receivers or as late
       (``LOST_HITS``)
   * - A record's first crossing and span are exact only for clusters within 128 consecutive crossings
     - Clusters spanning more crossings report a wrong first crossing and span
   * - Near a full eviction buffer the chip can drop an entry that the reference model would keep
     - One cluster may leave as two records, counted in ``EVICT_DROPS``
   * - Label exhaustion is tested by the unit testbench alone
     - With 64 labels and ``window_latency`` at most 31 the pins cannot exhaust the labels (Fitzroy-CLS
       specification, section Labels). ``LABEL_WAITS`` would show it
   * - The sweep's bound on the age of row buffer words is derived, not measured
     - If it did not hold, an old word could meet a new hit after the 14-bit crossing count wraps and merge
       two clusters
   * - The crossing that counts as 0 after ``rst_n`` is not specified
     - Send ``bcr`` after reset before relying on stamps (step 6 above)
   * - The evict run's stamps are set to the admission rate seen in the RTL, five branches are not
       covered, and the bench's receiver overflow check has about 15 crossings of margin
     - None on the chip's behaviour. They limit what the tests show

Release-1.0 alone has two more weaknesses, which the design no longer has. Hits stamped just before a
``bcr`` that reach admission after it are mapped into the new epoch and usually dropped as late, so a
``bcr`` in traffic loses a few hits. Isolated hits sent on all four ports at once, with the hit's crossing
four ``clk_port`` edges before its last beat, were counted late at ``window_latency`` 7, 8 and 9 in one
probe (5, 4 and 1 of 12 hits). Both are counted in ``LATE_HITS``.
