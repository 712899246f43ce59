trial-06: placed timing of the RTL at 4b6a5be
=============================================

Run trial-06 took the RTL at commit 4b6a5be through the whole flow to detailed placement at 8 threads,
with the same flow as trial-05. The new RTL keeps the hit decision off the labeler's label offer, and it
moves the worst paths from the labeler to the lookup. It is the latest state of the chip at the time of
writing, and it meets the trial target of WNS -0.375 ns at placement, though not zero.

.. list-table:: Sizes (trial-06)
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells after synthesis, without ABC's buffers, ties, pads and macros
     - 61,214
   * - their area
     - 891,198 um²
   * - flip-flops
     - 8,560
   * - standard-cell area at the floorplan, scan flip-flops in
     - 1,013,918 um²
   * - core
     - 1300.32 um x 1954.26 um
   * - die
     - 2150 um x 2800 um
   * - utilization at the floorplan and after placement and repair
     - 53.0% and 57.5%
   * - cells and area after placement and repair
     - 72,053 cells, 1,100,098 um²

.. list-table:: Slack by stage (trial-06)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold (fast)
     - Labeler pass
   * - global placement
     - -0.735 ns
     - -122.9 ns
     - -0.454 ns, before hold repair
     - +0.354 ns
   * - detailed placement with repair
     - -0.084 ns
     - -0.364 ns
     - +0.049 ns
     - +0.281 ns

Repair took the worst endpoint from -1.178 ns to -0.094 ns and stopped::

  final |  0 |  6 |  11 |  0 |  2 | +0.0% | -0.094 | -0.1 | -0.5 | 65 | u_core.u_lookup.cand_label\[233\]$_DFFE_PN0P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path of each unit pair after repair:

.. list-table:: Worst path by unit pair (trial-06)
   :header-rows: 1

   * - Units
     - Slack
     - Levels
     - Start and end
   * - lookup to lookup (245 of the worst 1332 endpoints)
     - -0.084 ns
     - 29
     - ``u_lookup.out_rest[0]`` to ``u_lookup.cand_label[233]``
   * - timebase to lookup
     - +0.071 ns
     - 30
     - ``u_core.crossing[1]`` to ``u_lookup.ev_valid[13]``
   * - emitter to register file
     - +0.134 ns
     - 35
     - ``u_emitter.record_valid`` to ``u_regfile.records[15]``
   * - cluster table
     - +0.152 ns
     - 35
     - ``u_cluster_table.execute_op[69]`` to ``written_entry[25]``
   * - timebase
     - +0.241 ns
     - 31
     - ``u_core.crossing[5]`` to ``u_core.close_more``
   * - labeler pass
     - +0.281 ns
     - 29
     - ``u_labeler.beat_before[1]`` to ``u_labeler.scanning``

Cause
-----

Every failing endpoint is a write into the lookup's eviction buffer, and the cause is in the RTL. The
endpoint ``cand_label[233]`` is an eviction entry's label (``ev_label``, named after the net it drives).
The output stage's ``out_rest`` decides ``out_free``, which gates ``cmp_go``, and it also holds back the
entries that the output stage still reads (``evict_free``), from which ``first_index`` picks
``evict_slot`` over 32 entries. ``cmp_go``, ``evict_need`` and the decoded ``evict_slot`` then enable the
write of the replaced word, all in one cycle. At global placement the same write was worst from
``cmp_bottom`` (36 levels, -0.735 ns), through ``own_slot(cmp_bottom)``, the replaced word's age
``C - E`` and its compare with ``C - K``. Picking the next free entry a cycle ahead from registered state,
and registering ``evict_need`` before the write, would take both cones apart.

The flow has a part too. About 2 ns of the worst path is a chain of seven buffers, ``buf_8`` mixed with
``buf_1``, that carries the enable to the flip-flops of the eviction entries. Global placement's buffering
built part of that tree (``place*``) and fanout repair the rest (``fanout*``), and repair with its margin
did not rebuild it::

  0.234 4.906 place24579/X (sg13g2_buf_8)
  0.361 5.429 fanout33168/X (sg13g2_buf_1)
  0.423 6.121 fanout33167/X (sg13g2_buf_1)
  0.278 6.719 place24525/X (sg13g2_buf_1)

Run trial-06a tried gain-based buffering in ``repair_design`` (``-buffer_gain 4.0``) on trial-06's scan
database. This OpenROAD calls the option deprecated and stopped with ``[ERROR EST-0104] inconsistent
parasitics state``, so the tree stays an open item of the flow.

.. figure:: trial-06/placed.png
   :width: 50%

   trial-06: the placed chip.

Checks and what was not checked
-------------------------------

``check-floorplan`` passed all 14 items with 10 of 10 core supply pads joined, and the early sign-off run
on its global placement database read SIGNOFF PARTIAL with nothing failed. No clock tree, routing or
extraction was run, and no final-netlist check.
