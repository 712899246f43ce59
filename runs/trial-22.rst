trial-22: each unit's logic mapped on its own
=============================================

Trial-20 showed that ABC, run once over the whole chip, meets its delay target with slow structures
wherever its wireless model leaves room, and that the same logic mapped on its own comes out shallower.
Trial-22 applies that to the units: after the counters, the fan-in cones of each unit's flip-flops (the
cluster table, the lookup, the labeler, the emitter, the remapper, the BIST controller and the SPI, in
that order, each stopping at flip-flop outputs) are mapped by an ABC run of their own with the flow's
script and delay target, and the rest of the chip last (branch trial-22, ``flow/synth.tcl``). Logic that
two units share is mapped with the first.

Variants of the list were synthesized and timed on the netlist without wires (OpenSTA, slow corner, 7.5 ns
on ``clk_core``, no input or output delays, reset pins left out), worst slack by endpoint unit:

.. list-table:: Synthesis variants, same RTL
   :header-rows: 1

   * - Mapped on their own
     - logic cells, area
     - lookup
     - cluster table
     - labeler
   * - counters (main, trial-20)
     - 67,078, 1,044,721 um²
     - -2.795 ns
     - -2.302 ns
     - better than -1.7 ns
   * - counters, cluster table
     - 66,906, 1,050,296 um²
     - -2.640 ns
     - better than -2.55 ns
     - -4.344 ns
   * - counters, cluster table, lookup
     - 69,436, 1,065,193 um²
     - -1.342 ns
     - -1.172 ns
     - better than +1.3 ns
   * - counters and all seven units (trial-22)
     - 70,683, 1,077,399 um²
     - -1.342 ns
     - -1.172 ns
     - better than +1.3 ns

These figures have no wires and no buffering, so they rank netlists and do not predict placed slack. The
second row shows how far the mapping of the rest moves when the list changes: the labeler, mapped with
the rest, came out 2.6 ns deeper.

Trial-22 then ran main's flow (LEF wire estimates) from synthesis to detailed placement at 8 threads:

.. list-table:: Detailed placement, func mode, slow corner, LEF wire estimates, 8 threads
   :header-rows: 1

   * - Figure
     - trial-20
     - trial-22
   * - global placement, WNS
     - -0.035 ns
     - +0.267 ns
   * - detailed placement, WNS (worst group)
     - +0.072 ns (cluster table)
     - +0.135 ns (cluster table)
   * - lookup, labeler
     - +0.182 ns, +0.323 ns
     - +0.297 ns, +0.773 ns
   * - setup endpoints to repair at detailed placement
     - 594
     - none
   * - cells, area
     - 81,070, 1,334,752 um²
     - 84,834, 1,357,735 um²
   * - placed utilization (floorplan check)
     - 0.698
     - 0.710, over the check's 0.70

By cell kind after detailed placement (trial-20, trial-22): logic gates 509,485 and 541,121 um², buffers
92,843 and 84,045 um², delay cells 10,255 and 10,402 um²; flip-flops (694,075 um²), spare cells
(19,813 um²) and tie cells (8,281 um²) are the same. The separate mappings cost 31,636 um² of logic, of
which 8,798 um² came back in fewer repair buffers, and no setup repair was needed at detailed placement.
The placed utilization then exceeds the floorplan check's 0.70, so the change is not merged. Route-08, at
0.691 after placement, read 0.759 after global routing and 0.764 after its repair stage, and routed with no
violation at both; no run has yet routed a placement above 0.70.

Clock tree and global routing (8 threads, same build)
-----------------------------------------------------

The clock tree stage read +0.022 ns, ``spi_miso`` +0.170 ns and recovery +2.028 ns. The first global route
had no overflow, with 7.15 m of wire (trial-20: 6.98 m), at 0.710 placed. After the stage's
``repair_design`` the global routes read -1.341 ns in the func mode (trial-20: -1.232 ns), and the run was
stopped in the first repair round to land the session's work; no database of this stage was saved.
