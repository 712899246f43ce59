=========================
Fitzroy-CLS design review
=========================

The plan was reviewed against the requirements before design work started, by reviewers who had no part
in it. They worked concrete cases through it and reported only faults they could show. Each fault below
has its failing case, its severity, the fix now in Fitzroy-CLS specification and the test or run that
covers it. A testbench run is named by its ``+test`` plusarg and the cases it plays from the testbench
cases. The unit testbench of admission and the labeler runs with ``make unit``, and flow runs are named as
in the run records. The results are those of the testbench and RTL of commit b599293, where all twelve
chip testbench runs pass.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A bank kept one hit per column. Hits (c, r, T), (c, r + 2, T) and (c, r + 1, T + 1) arriving in that
       order lost row r to the second hit, so the third never met it and one cluster left as two records.
     - A replaced entry whose crossing lies between the newest closed crossing and the count moves to a
       32-entry eviction buffer that every lookup searches. A full buffer drops the entry and counts it in
       ``evict_drops`` and ``lost_hits``, and the model does the same.
     - run shapes (case dr1_shapes, this case and its mirror images against the model) and run evict
       (cases evict and evict_closed), passing
   * - DR-2
     - high
     - Entries held an 8-bit crossing and a generation bit and were never cleared. After 256 crossings,
       two reuses of a label or a core reset, an old entry matched a new hit and merged unrelated clusters,
       about 5,800 times a second at full rate.
     - Entries hold a 14-bit extended crossing compared exactly. Each bank sweeps out entries older than
       8,192 crossings in idle cycles and is cleared after every core reset. The row buffer keeps no
       generation bit.
     - run wrap (case dr2_wrap, quiet columns revisited past the 8-bit and 14-bit wraps) and run resets
       (core soft reset in traffic, then hits at the same pixels), passing
   * - DR-3
     - high
     - A hit in a gap row read the other half of its band from the same single-port bank and cost an
       extra slot. About 1% of hits do, which gave ``cycles_per_hit_x100`` of 404 against 400.
     - The bottom half of band b lives in bank (b + 4) mod 8. Hits issue when the banks allow rather than
       on a four-cycle grid, and the lookup reuses the previous lookup's words.
     - run workload (``cycles_per_hit_x100`` 296 with gap-row hits, ``lost_hits`` 0) and run shapes (case
       dr3_gap, a burst in the gap rows), passing
   * - DR-4
     - high
     - The close-to-record bound ended at the ``tx_data`` register. Counting the stages and the crossing
       into the port domain gave 16 to 22 core cycles against 16.
     - The bound ends at the core-side record register that writes the port FIFO and counts the token's
       own way through the pipeline. The record queue is bypassed when empty. The port side is given
       separately.
     - immediate assertion in ``fcls_core`` in every run, and run window (close to ``tx_frame`` at the
       pins on nine quiet windows, at most 225.0 ns against 265 ns), passing
   * - DR-5
     - high
     - A neighbour hit admitted a few cycles before its window closed was still in the pipeline when
       completion released the root. The cluster left as two records, or the hit updated a released
       entry.
     - Lateness is judged at admission, on the crossing that the hit took at its receiver's head. The
       close travels as a token behind the last hit admitted before it, and completion starts when the
       token reaches the labeler.
     - run window (a neighbour delivered at 16 offsets across its close, with 0 to 3 other ports busy:
       20 joined, 44 late, never two records), passing
   * - DR-6
     - high
     - ``bcr`` reset the crossing counter, which reached the core as a Gray value. A jump from 210 to 0
       changes six bits, the core could resolve 45, and the resulting jump of +46 or -100 closed many
       windows at once or none. A port soft reset did the same.
     - A 2-bit Gray state steps once per crossing, backward at ``bcr``, so the core's count steps by one
       and ``bcr`` starts a new epoch. A port soft reset leaves the crossing state alone.
     - run bcr (case bcr, a ``bcr`` in each beat of a frame, then a port soft reset in traffic with a
       ``bcr`` close by) and run resets (port soft reset in traffic), ``lost_hits`` 0, passing
   * - DR-7
     - medium
     - After ``rst_n`` the SPI reset synchronizer waited for two ``spi_sclk`` edges, which only come inside
       the first frame, so the first bits were shifted in reset and the first command was misframed.
     - The SPI shift logic is cleared asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high, and
       the release is timed as recovery. The host keeps ``spi_cs_n`` high during ``rst_n``, and the core
       ignores frames until its reset has ended.
     - runs spi and resets (SPI access at once after each reset) and run reset_min (resets of minimum
       length at every phase of a frame and of a record), passing
   * - DR-8
     - high
     - BIST started in traffic broke the macros' rule of no access in the cycle before and after
       ``A_BIST_EN`` changes, and left live clusters and queued records pointing at erased words.
     - A start is accepted only while the core soft reset is held and BIST is idle. Memory enables are low
       around each ``A_BIST_EN`` change. BIST discards pending work, the datapath stays in reset until BIST
       is done, and a core reset with its row buffer clear follows.
     - run bist (start refused in traffic and together with ``core_reset``, accepted start, traffic and
       case dr1_shapes after BIST), passing
   * - DR-9
     - medium
     - The cell area was put at 500,000 um². With the flip-flops as scan flip-flops and the read
       multiplexers it is at least 483,000 um² and realistically 620,000 um², so a 1.3 mm square core
       does not fit a 2.0 mm die with room for pad-to-core routing.
     - The core is 1.3 mm wide and sized from the synthesized cell area at 53% utilization, as derived in
       the specification. The first synthesis showed far more logic than the plan, so LIVE_LABELS went
       from 128 to 64.
     - run synth-01 (first synthesis, 68,743 logic cells at 128 labels), run trial-03 (core 1300 x 1969
       um, die 2150 x 2810 um at 64 labels)
   * - DR-10
     - medium
     - Extent, hit count, charge sum and first and last crossing need 55 bits, but the cluster table is 48
       bits wide.
     - The last crossing lives only in the labeler. The 48-bit entry and the record layout, with each
       field's saturation, are fixed in the specification.
     - run shapes (case dr10_saturation, records at and beyond every field's limit, against the model),
       passing
   * - DR-11
     - medium
     - The labeler pass was given 6.5 ns. With a scan flip-flop's clock-to-output and setup at the slow
       corner, derates and uncertainty it has 6.0 ns.
     - The budget is 6.0 ns with its derivation, and the two parent reads run in parallel.
     - run trial-02 (labeler pass +0.054 ns at the slow corner after detailed placement, ideal clocks),
       run trial-03 (+0.325 ns). Timing after the clock tree is not run yet
   * - DR-12
     - low
     - SRAM input hold is 0.94 to 1.02 ns at real clock slews, not 0.85 ns. A 4 mA output pad alone takes
       8.6 ns into 10 pF and leaves the 12 ns clock-to-out without margin.
     - The hold figure is corrected and the channels keep room for hold buffers. The output pads are
       30 mA cells.
     - not run yet: hold after the clock tree and ``tx`` clock-to-out at the slow corner. Hold with
       ideal clocks reads +0.045 ns at the fast corner in run trial-03

No fault was shown in the timing modes and exceptions.


Second review
=============

A second reading of the plan found six more cases, none of them run at the time. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - With a long window latency and isolated hits at full rate, every label was live before any window
       closed. The next new hit waited for a label in the labeler, and the close token that would have
       released labels was queued behind it, so the chip hung until reset.
     - Admission reserves a label before a hit enters the pipeline and the labeler takes it back if the
       hit has a neighbour. A close token never waits for a label and goes ahead of a waiting hit, which
       is then judged against the new closed crossing. The window latency is limited to 31 crossings.
     - From the pins the labels cannot run out with 64 of them: run labels (isolated hits at full rate
       and latency 31) passes with ``label_waits`` 0. Exhaustion with a close due is the subject of the
       unit testbench, which passes at commit 4b6a5be and also at a8d5e0b (64 labels, 97 hits taken, 1
       late, 90 label waits, 10 tokens, 96 completions). Its 8 failed checks at a8d5e0b came from the
       testbench itself, which freed a label when its completion reached the cluster table instead of at
       the labeler's release
   * - 2
     - high
     - A 16-entry eviction buffer filled once evicted entries stayed open for 60 crossings, far below the
       planned cluster occupancy. Drops split clusters without being counted, so the workload could pass
       with wrong clusters.
     - The buffer has 32 entries and the window latency is at most 31 crossings, so at full rate at most
       25.6 entries are in use. A drop is counted in ``evict_drops`` and ``lost_hits``, which the workload
       holds at 0.
     - run workload and run evict (case evict at latency 31), ``lost_hits`` and ``evict_drops`` 0, passing.
       Run evict also fills the buffer from a receiver backlog after a core soft reset and checks that the
       drops (three) appear in ``evict_drops`` and ``lost_hits``, passing
   * - 3
     - medium
     - With crossings up to 100 closed, an entry of crossing 100 was replaced by a hit of crossing 103 in
       the same column and discarded, because its crossing was no longer open. A later hit of crossing
       101 one row away should have joined its cluster, which was still live, but found nothing, and two
       records were sent.
     - The eviction buffer keeps a replaced entry whose crossing lies between the newest closed crossing
       and the count, and frees it only once the following crossing has closed.
     - run evict (case evict_closed, this case with ``K`` held on the entry's crossing by a raised
       latency), passing
   * - 4
     - medium
     - The crossing toggle and the ``bcr`` event had separate synchronizers and could reach the core one
       cycle apart. The new epoch then started one crossing off, unrelated hits merged and lateness was
       off by one for the whole epoch.
     - The crossing step and ``bcr`` travel as one 2-bit Gray state, forward for a crossing and backward
       for a crossing with ``bcr``, so the two can never be seen in the wrong order.
     - run bcr (case bcr, a ``bcr`` in each of the five beats of a frame), passing. The clock-domain
       crossing check of the sign-off is not run yet
   * - 5
     - medium
     - Raising ``window_latency`` in traffic reopened closed crossings. A delayed hit next to a cluster
       already sent matched its old row buffer entry and joined the unrelated cluster that now owned the
       reused label.
     - The newest closed crossing is a register that only advances. After a raise, closes pause until the
       crossing count minus the new latency catches up, and lateness is always judged against that
       register.
     - run window (case latency, ``window_latency`` raised and lowered in traffic with hits up to 30
       crossings late), passing
   * - 6
     - high
     - A core soft reset, which every BIST run needs, cleared the core's crossing count. Until the next
       ``bcr`` most hits were judged late or placed in the wrong window.
     - The core side of the timebase (synchronizer, crossing count and epoch base) is reset by ``rst_n``
       only and keeps counting through a core soft reset and through BIST.
     - run resets (core soft reset in traffic, then the first frame and more traffic without ``bcr``) and
       run bist (traffic after BIST without ``bcr``), passing


Review of the revised floorplan
===============================

Route-04 showed that a row of macros is a barrier from north to south, and the floorplan was redrawn with
the banks in two columns (Fitzroy-CLS specification, Macros, channels and corridor). The plan's example of
that arrangement was read first, and its two faults (FR-1 and FR-2) were fixed before the floorplan script
was written. The floorplan as built was then read by a reviewer who had no part in it and got only the
requirements and the floorplan section, and who worked concrete cases against the kit's LEF and Liberty
views. Seven faults were shown (FR-3 to FR-9).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - FR-1
     - medium
     - The middle strip between the columns holds about 207,000 um² of cells at 53%, while the labeler
       (about 190,000 um²) and the lookup (about 244,000 um²) both talk to every bank. Half the lookup
       lands above a column, and a net from there to the bank pair below routes around the column, 975 to
       1,381 um against 559 um estimated.
     - Every channel opens to the middle strip and no logic needs to sit behind a column. The bank nets'
       routed length is measured against the placer's estimate, bank by bank, at every global route.
     - global-route stage's bank-net report (route-05)
   * - FR-2
     - medium
     - The cluster table and record queue take 1,193 of the 1,300 um south edge, so every south pad sits
       in front of a macro, and the net from the middle south pad to its receiver routes 840 to 1,440 um
       around the row against 240 um estimated.
     - The 100.48 um between the two macros is a corridor, and the input registers of receivers 2 and 3
       are fixed in its top rows before placement.
     - floorplan check ``south_corridor`` (with its failing copy), and the readout input timing at both
       corners in sign-off (route-05)
   * - FR-3
     - high
     - The lookup and the labeler, about 593,000 um² of cells, would run at 71% in the middle strip and
       the area north of it (831,000 um² of rows), so they spill west and east, up to 418 um further from
       the banks, and the worst wire from a bank pin to the top of that area is 2.26 mm.
     - None in the floorplan: no region holds these units, and the placer spreads them over the whole
       area north of the columns. Logic above a column reaches its banks through the middle strip, and
       the bank-net report shows what that costs.
     - global-route stage's bank-net report and worst paths (route-05)
   * - FR-4
     - medium
     - Trial-08 loses 0.61 ns from the clock tree to the global routes, more than the 0.4 ns aimed for,
       and the comparison with trial-09 was incomplete when the section was written.
     - Trial-09 was finished (-1.978 ns on the global routes against trial-08's -0.713 ns). The loss sits
       on paths inside the labeler and the busy counter, which the repair on the global routes takes.
     - runs trial-08 and trial-09; route-05's global-route stage
   * - FR-5
     - medium
     - About 1,000 to 1,340 nets cross the line above the columns within the 460.8 um strip, against 960
       Metal4 tracks.
     - None needed so far: the global routes of trial-08 have no overflow, with Metal4 at 17% of its
       capacity.
     - global-route congestion report (trial-08, route-05)
   * - FR-6
     - medium
     - The east side has no core supply pad, and the north VDD pad nearest the east lies over the
       keep-out, so the east column, the record queue and the serializer are fed from far away.
     - None in this pass: the pad ring is part of the frozen RTL. The workload and scan shift IR drop are
       measured on every routed run.
     - sign-off's ir check and the scan shift IR script (route-05)
   * - FR-7
     - medium
     - The floorplan section did not say how the macros' vertical Metal4 supply pins reach the grid,
       whose TopMetal1 straps are vertical too.
     - The specification now gives the macros' own horizontal Metal5 stripes and their connections.
     - flow's unconnected-supply check and sign-off's grid check
   * - FR-8
     - low
     - The channel's track count used 0.48 um, the vertical layers' pitch: Metal3 and Metal5 run at 0.42
       um, giving 460 tracks, not 402.
     - Corrected in the specification (about half of the tracks are needed).
     - global-route congestion report (route-05)
   * - FR-9
     - low
     - The section said that every macro edge facing logic lies on a routing-cell boundary, but the
       cluster table's east edge lies 0.32 um past one, and the standard-cell utilization on the rows that
       remain after the cut at the macros is 55.4%, not 53%.
     - The specification states both. The 0.32 um is kept: route-03 overflowed where an edge cut a cell
       deeply, not where it passed a boundary by a fraction of a site.
     - floorplan check ``utilization_placed``; global-route overflow (route-05)
   * - FR-10
     - high
     - Found by run route-07, not by the review: once each bank had its own register copies (run keep-01),
       the channels of 96.68 um and the band of 96.7 um under bank 0 were filled to 92 to 99% and 71 to
       98%, and the first global route overflowed 576 edges there, 410 of them pushed into the macros'
       edges. The sizing from the pin count had left out the cells that stand in the channel.
     - Channels of 157.16 um and a band of 138.26 um, and each SRAM input's driver fixed at its pin
       (specification, Macros, channels and corridor).
     - global-route overflow: 0 in trial-15 and route-08

The reviewer found no fault in the pin and net counts, the macros' orientations and channel widths, the
outline's arithmetic, the pad counts, the SRAM read path into the flip-flops at the pins (at least 1.3 ns
of slack at the slow corner), the channels' room for cells, the output port's clock-to-out, the corridor and
west pad nets, or the SPI nets beside the keep-out.
