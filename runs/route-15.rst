Route-15: the RTL of 551e9c0 through the flow
=============================================

Route-15 is ``make final`` of main at the Makefile's thread counts (8, and 12 for detailed routing), in a
checkout of its own, started at commit 551e9c0. Its RTL carries every mend up to 551e9c0 (each close
with the epoch base in force when it fell due, and the labeler's touched flag held while a later pass on
the root waits), and its flow from placement on is route-14's with the repair stage's ``test_mode`` pad
buffer (8956720). The global routing stage failed twice and ran a third time at commit 1306d05 (below);
the stages before it were not redone, since their inputs did not change.

Sign-off's rtl check on its floorplan database (a copy of the sign-off configuration that names that
database, a folder of its own; ``route-15/floorplan_rtl.txt``) passed, 7 of 7 items in 282 s.

.. list-table:: The flow's own figures, func mode, slow corner for setup and fast for hold
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells, area (um²)
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 68,978 logic cells, 1,067,739 (11,027 flip-flops)
   * - global placement
     - -1.271
     - -1,269.035
     - -0.410
     - 83,980, 1,351,084
   * - detailed placement
     - -0.093
     - -0.093
     - +0.048
     - 86,933, 1,390,155
   * - clock tree stage
     - -0.114
     - -9.860
     - +0.049
     - 89,845, 1,508,323
   * - end of the global routing stage
     - -1.142
     - -1,228.547
     - +0.048
     - 90,358, 1,522,543
   * - routed, antenna repaired, before the repair stage (its extraction)
     - -0.808
     - -454.144
     - -0.001
     - 90,409, 1,522,820

The floorplan utilization is 0.641 (route-14: 0.644), with 4,137 um² less logic than route-14's
synthesis. The global routing stage stopped twice at its placement check after antenna repair, at the same place
both times, since the stage repeats exactly: ``[WARNING DPL-0005] Overlap check failed (1).``, ``[WARNING
DPL-0011] Padding check failed (1).``, ``[ERROR DPL-0033] detailed placement checks failed.`` Its figures
were the same in both: -1.293 ns on the first global routes, and -0.818, -0.775 and -0.907 ns after its
three repair rounds. The second attempt (commit ded20d1) had legalized the antenna repair's last diodes
before the check, and that legalization moved no cell. Legalization never moves a FIRM cell, and 2,457
core cells stand FIRM on the stage's first global routes: 1,441 SRAM diodes, and 509 gates and 507
flip-flops, the SRAM input drivers and the corridor's input registers. The drivers stand side by side, and a repair that resizes one can push
it into its FIRM neighbour, where no later legalization moves either. A probe of the antenna repair alone
on the stage's first global routes placed its 356 diodes PLACED and passed the check. A second probe on
the same database resized 20 FIRM ``sg13g2_nor2b_1`` drivers to ``sg13g2_nor2b_2``: legalization left
``Overlap check failed (20)`` and ``Padding check failed (20)``, and with the resized cells freed for it the
check passed. The repair stage legalizes in the same way, so it frees its resized FIRM cells too. Commit 1306d05
frees the FIRM core cells and the repair's cells for a legalization after the repair, then fixes the FIRM
ones again, and a failing check now prints its cells and leaves its database. Each attempt took about 52
minutes.

The third attempt passed the check. Its legalization after the antenna repair (307 cells added) moved
cells by 85.1 um in all and 13.4 um at most. The first global route had no overflow after 5 extra
iterations, with 6.90 m of wire (route-14: 7.00 m), and the stage repeated its earlier figures through its
three repair rounds. It ended at -1.142 ns, TNS -1,228.547 ns (route-14: -0.963 ns, -388.430 ns), on the
lookup's eviction path from ``cmp_bottom`` into the ``ev_ext`` and ``ev_pcol`` registers (28 levels,
all 300 listed paths within the lookup), where route-14's worst had been the labeler's root read
(``route-15/global_routing_paths.txt``).

Detailed routing reached 0 violations after six iterations (58,524, 33,534, 31,324, 1,137, 6, then 0),
``detailed routing run 1: 0 violations, 2786 s``, with 5.22 m of wire (route-14: nine iterations, 4,145
s, 5.29 m); ``route-15/detailed_routing.txt``. ``route-15/routed.png`` is its detailed routing database
drawn with flow/image.py (Metal5 wiring in red). The antenna stage
left 34, 1 and then 0 nets over the ratio, and its two reroutes ended with no violation (472 s and 400
s).

The repair stage's extraction of the routed database, timed as sign-off times it, read setup -0.808 ns
(TNS -454.144 ns) in the func and bist modes, on the labeler, and hold -0.001 ns at the fast corner in the
func and scan modes, before any repair (route-12: -2.449 ns, TNS -136.1 ns). The session ended in that
stage, so route-15 has no repaired or final database and no sign-off.
