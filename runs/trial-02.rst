trial-02: placed timing of the 64-label design
==============================================

Run trial-02 took the RTL at commit 3b1a2ea (``LIVE_LABELS`` 64) through the whole flow to detailed
placement at 8 threads, with the core supply pads joined as in trial-01. It decided that the placed
design meets the trial target of WNS -0.375 ns with room to spare, and that the flow needs no change of
macro placement, blockages or repair to get there.

Sizes
-----

.. list-table:: Sizes (trial-02)
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells after synthesis, without ABC's buffers, ties, pads and macros
     - 56,679
   * - their area
     - 836,050 um²
   * - flip-flops
     - 8,219
   * - standard-cell area at the floorplan, scan flip-flops in, ABC's buffers out
     - 954,884 um²
   * - core
     - 1300.32 um x 1871.10 um
   * - die
     - 2150 um x 2720 um
   * - utilization at the floorplan, of the area left by the SRAMs and the keep-out
     - 52.9%
   * - utilization after placement and repair
     - 57.5%
   * - cells and area after placement and repair
     - 67,463 cells, 1,038,445 um²

Timing
------

Placed timing at the slow corner uses scan flip-flops, the RTL's clock gate, 5% OCV derates and 3% setup
uncertainty, with ideal clocks. Hold is read at the fast corner after hold repair.

::

  wns_slow_ns 0.054
  tns_slow_ns 0.000
  hold_wns_fast_ns 0.046
  labeler_wns_slow_ns 0.054

.. list-table:: Slack by stage (trial-02)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold (fast)
   * - global placement
     - +0.097 ns
     - 0
     - -0.391 ns, before hold repair
   * - detailed placement with repair
     - +0.054 ns
     - 0
     - +0.046 ns

Repair found no setup violation, fixed 37 nets for slew, capacitance and fanout, and put in 251 hold
buffers. The three groups nearest to the limit are all inside the RTL:

- The labeler pass, ``u_core.u_labeler.read_root_b[0]`` to itself, 38 levels, +0.054 ns. It runs through
  the join correction (``read_root_b == joined_big``), the root compare and ``smaller_root``, then
  ``chain_next`` into ``beat_b`` and the 64-to-1 read ``parent[beat_b]`` back into ``read_root_b``. For a
  chained pass ``beat_b_root`` is set and ``root_b`` takes ``pass_b`` instead of the read, so the read at
  the end of this path is not needed. Reading ``parent[]`` at an address that leaves out ``chain_next``
  would cut it from the pass. A chain of four ``buf_1`` and ``buf_2`` from the buffering of global
  placement carries one net of it about 450 um across the label file and takes 1.2 ns.
- Admission, ``u_core.crossing[3]`` to ``u_core.free_label[1]`` (36 levels, +0.083 ns) and to
  ``u_core.u_remap.queue_hit`` (34 levels, +0.097 ns, 130 endpoints). The crossing count feeds the stamp
  mapping (``C - B - s``), the lateness test against ``K``, the issue decision and the label reservation
  in the same cycle.
- The cluster table, ``execute_op`` to ``written_entry`` (+0.252 ns).

The full list is in ``trial-02/timing.txt`` and the labeler pass in ``trial-02/labeler.txt``.

.. figure:: trial-02/placed.png
   :width: 50%

   trial-02: the placed chip. SRAMs and their Metal5 stripes, the ring and TopMetal straps, the keep-out
   in the northeast corner, and the ten pad straps.

The early sign-off run on the global placement database read SIGNOFF PARTIAL with four checks passed and
none failed. ``check-floorplan`` passed every item, with 10 of 10 core supply pads joined, and
``check-floorplan-fault`` failed the turned macro as it should.

Not checked
-----------

No clock tree, routing or extraction yet, so the slack has no clock skew, no real wires and no SI in it.
Hold after the tree, slew at the clock pins, and the crossings, equivalence and structure checks of the
final netlist were not run.
