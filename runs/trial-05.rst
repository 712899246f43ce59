trial-05: placed timing of the RTL at a8d5e0b
=============================================

Run trial-05 took the RTL at commit a8d5e0b through the whole flow to detailed placement at 8 threads,
with the repair margin of trial-03. This RTL registers the close request in the timebase and carries the
latest labeler changes. It is the current state of the chip, and it meets the trial target of WNS -0.375
ns at placement.

Sizes
-----

.. list-table:: Sizes (trial-05)
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells after synthesis, without ABC's buffers, ties, pads and macros
     - 61,512
   * - their area
     - 897,453 um²
   * - flip-flops
     - 8,546
   * - standard-cell area at the floorplan, scan flip-flops in
     - 1,020,856 um²
   * - core
     - 1300.32 um x 1965.60 um
   * - die
     - 2150 um x 2810 um
   * - utilization at the floorplan, of the area left by the SRAMs and the keep-out
     - 52.9%
   * - utilization after placement and repair
     - 57.6%
   * - cells and area after placement and repair
     - 72,938 cells, 1,111,652 um²
   * - scan chains
     - six, 1424 or 1425 flip-flops each, three lockup latches

Timing
------

::

  wns_slow_ns 0.048
  tns_slow_ns 0.000
  hold_wns_fast_ns 0.049
  labeler_wns_slow_ns 0.048

.. list-table:: Slack by stage (trial-05)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold (fast)
   * - global placement
     - -0.435 ns
     - -38.1 ns
     - -0.402 ns, before hold repair
   * - detailed placement with repair
     - +0.048 ns
     - 0
     - +0.049 ns

Repair fixed 70 nets for slew, capacitance and fanout, resized 28 cells and added 37 buffers for setup,
and put in 204 hold buffers (the worst hold endpoints were SRAM data inputs). At global placement the worst paths ran
from the crossing count (``u_core.crossing[2]``) through admission into the labeler's ``free_label``
(36 levels, -0.435 ns). The window latency paths of trial-03 are gone, since the close request now
starts from a register.

The ten worst endpoints after repair all belong to the labeler pass. The worst path of each unit pair:

.. list-table:: Worst path by unit pair (trial-05)
   :header-rows: 1

   * - Units
     - Slack
     - Levels
     - Start and end
   * - labeler to labeler (153 of the worst 1332 endpoints)
     - +0.048 ns
     - 28
     - ``u_labeler.read_root_b[5]`` to ``u_labeler.parent[415]``
   * - lookup to lookup
     - +0.141 ns
     - 35
     - ``u_lookup.cmp_bottom`` to ``u_lookup.cand_label[219]``
   * - timebase to labeler's free label
     - +0.149 ns
     - 38
     - ``u_core.closed[2]`` to ``u_core.free_label[0]``
   * - cluster table
     - +0.164 ns
     - 33
     - ``u_cluster_table.execute_op[69]`` to ``written_entry[24]``
   * - timebase to lookup
     - +0.165 ns
     - 31
     - ``u_core.crossing[2]`` to ``u_lookup.ev_valid[26]``
   * - register file counters
     - +0.216 ns
     - 34
     - ``u_regfile.label_waits[0]`` to ``label_waits[2]``

Causes
------

All of these are logic depth in the RTL. We describe each, with what would shorten it.

- Labeler pass. From the parent read register ``read_root_b`` through the join correction
  (``read_root_b == joined_big``, 7-bit compare and select), the root compare (``root_a < root_b``), the
  broadcast of ``larger_root`` to the 64 compares ``parent[i] == larger_root`` and the write select into
  ``parent[i]``. This is the pass that the specification fixes to one cycle. About 1.5 ns of it is wire
  and buffers, because the label file lies in a strip 740 um tall in the east spine (``parent`` flip-flops
  at x 1537 to 1708 um, y 658 to 1395 um) and not in the central band.
- Lookup. The endpoint is an eviction buffer label (``ev_label``, which synthesis names after
  ``cand_label``). ``own_slot(cmp_bottom)`` selects the replaced word, its age ``C - E`` is compared with
  the open span ``C - K`` (``evict_need``), and the entry is written, in one cycle with the 14-bit
  subtractions. Registering ``replaced`` or the age test ahead of the write would split it.
- Admission into the labeler. The closed crossing ``K`` and the count ``C`` feed the lateness test and the
  stamp mapping, then ``take_hit``, the reservation and the lowest-free-label search over 64 labels, all
  in one cycle. Registering the lateness result, or picking the next free label a cycle ahead, would
  remove the search from this cycle.
- Cluster table. ``execute_op`` to ``written_entry`` is the read-modify-write of a 48-bit entry (extent,
  saturating count and charge, older crossing) in one cycle.
- Eviction window. ``crossing`` to ``ev_valid`` is the window test ``(C - E) mod 16384 > (C - K)`` on all
  32 entries.
- Counters. A 32-bit saturating increment with clear, in one cycle.

A run that also allowed repair's last gasp on trial-05's scan database (trial-05a, 4 threads) gave the
same figures to the picosecond, so the flow keeps it off.

.. figure:: trial-05/placed.png
   :width: 50%

   trial-05: the placed chip.

Checks
------

``check-floorplan`` passed all 14 items on this database, with 10 of 10 core supply pads joined and the
pads of every side in the specified order. The early sign-off run on its global placement database read
SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed and nothing failed (``trial-05/early.txt``).

Not checked
-----------

No clock tree, routing or extraction yet. Placed slack rests on ideal clocks and placement wire estimates.
The crossing, equivalence and structure checks of the final netlist, static IR drop and DRC of the pad
straps were not run. We did not try a fence for the labeler: flat synthesis names only its flip-flops, so
its logic cannot be put in a region by name.
