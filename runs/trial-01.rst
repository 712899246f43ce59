trial-01: core supply pads joined to the ring
=============================================

Run trial-01 took the RTL at commit 20a43d9 (``LIVE_LABELS`` 128) through synthesis, floorplan, pads,
macros, grid and global placement at 8 threads. It decided how the core grid is fed, and its global
placement showed the timing of the 128-label design.

Cause
-----

The ring was built with pdngen's pad connection, which looks for supply pins on the pad's core-facing
edge. The core rails of ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` stop 2 um short of that edge
(Metal5 and TopMetal1 end at 178 um of the 180 um cell, TopMetal2 at 156.5 um), so the connection joined
nothing. On top of that, the global connections of the pad supplies ran after ``connect_by_abutment``,
which had already put every pad rail on nets of its own (``IO_CORNER_NORTH_WEST_INST.vdd_RING`` and the
like). ``global_connect`` leaves a connected pin alone, so no pad pin was on ``VDD`` or ``VSS`` at all,
and the grid check could not see the gap because those pins were on some net.

Fix
---

The pad script now declares the supply connections before ``connect_by_abutment``. The grid script finds
the ten core supply pads by master, reads their rail shapes from the LEF, and draws a 30 um strap from the
rail to the ring of the pad's net. The strap leaves the pad on the highest grid layer where nothing of the
pad lies in front of the rail (TopMetal2 for VDD, TopMetal1 for VSS). Where the other net's ring is on
that layer, it changes layer in the 12 um between the pads and the ring, and it ends in a via array on its
own ring. The strap ends on the pads are the only pins of ``VDD`` and ``VSS``, so the grid is fed from these
pads alone. The ring spacing went from 4 um to 5 um, the TopMetal2 spacing for wide metal. The grid stage
and the floorplan check both trace each pad's rail through the supply wires to its ring.

::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  grid: 10 core supply pads joined to the ring

.. list-table:: Core supply pads, before and after (trial-01)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pad, corner and filler cells with their ``vdd`` pin on ``VDD`` (of 314)
     - 0
     - 314
   * - core supply pads joined to a ring of their net
     - 0 of 10
     - 10 of 10
   * - pins of ``VDD`` and ``VSS``
     - every strap end at the core boundary
     - ten strap ends, one on each supply pad

The straps by pad are in ``trial-01/straps.txt``.

Timing at 128 labels
--------------------

Global placement of the 128-label netlist read WNS -0.385 ns and TNS -9.560 ns at the slow corner. The
worst path runs from the window latency register (``u_core.u_spi.u_regfile.latency_value[1]``) to
``u_core.free_label[1]``, 33 levels: the timebase's close distance ``C - L - K`` (two 14-bit subtractions
and a sign test), the close request into admission's ``take_hit``, the label reservation, and the
labeler's lowest-free-label search over 128 labels. The next group (87 endpoints, -0.384 ns) runs from
``u_core.u_lookup.wr_select`` to the row buffers' ``sweep_addr``. ``LIVE_LABELS`` was then set to 64 in
the RTL, and trial-02 took over.

Not checked
-----------

The straps have not been through DRC, because nothing is routed or streamed yet. Static IR drop is not
measured. This netlist was not taken past global placement.
