route-14: main's synthesis with each unit's registers kept apart, through global routing
========================================================================================

Route-14 is ``make final`` of commit 8b08fca (in main as 25366f4; the tree of 17c00c3 with the synthesis
of runs/route-13.rst, but with only the serializer's beat count kept out of state machine recoding), at
the Makefile's thread counts (8, and 12 for detailed routing), in a checkout of its own. Its flow from
placement on is route-12's. The machine ran eco-05 (4 threads) and a clean-clone CI run (8 threads) beside
its clock tree, global routing and detailed routing stages.

Sign-off's rtl check on its floorplan database (a copy of the sign-off configuration that names that
database, a folder of its own; ``route-14/floorplan_rtl.txt``) passed, 7 of 7 items in 346 s; 32 of
34,428 compare points, the receiver FIFOs' words, which have no reset, rest on its 20,000 random cycles.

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
     - 69,346 logic cells, 1,071,876 (11,004 flip-flops)
   * - global placement
     - -1.989
     - -1,651.976
     - -0.412
     - 84,861, 1,361,353
   * - detailed placement
     - -0.050
     - -0.208
     - +0.042
     - 87,823, 1,399,635
   * - clock tree stage
     - -0.113
     - -1.922
     - +0.050
     - 90,870, 1,514,233
   * - end of the global routing stage
     - -0.963
     - -388.430
     - +0.026
     - 91,434, 1,520,859

Synthesis reads 5,000 um² of logic more than route-13's (whose netlist recoded no state machine), and
its floorplan utilization is 0.644 (route-12: 0.638). The placed utilization is 0.731 (route-12: 0.727);
the clean-clone CI run of the same tree read 0.736 on its own placement, since global placement does not
repeat exactly. The worst paths after the clock tree stage and at the end of global routing are the
labeler's root read into its parent registers (27 levels). The first global route had no overflow after
5 extra iterations, with 7.00 m of wire (route-12: 6.81 m; route-13: 41 overflowing edges, 8.36 m).

Detailed routing reached 0 violations after nine iterations (58,535, 34,254, 32,267, 1,148, 7, 2, 2, 2,
then 0), ``detailed routing run 1: 0 violations, 4145 s``, with 5.29 m of wire (route-12: six iterations,
3,336 s, 5.16 m). This is the highest placed utilization routed without violation so far, and the floorplan
check's limit is now 0.74. The session stopped in the antenna stage; the repair and final stages and
sign-off have not run on route-14.

