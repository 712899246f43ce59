trial-23: the corrected wire estimates with the cluster table and lookup mapped on their own
============================================================================================

Trial-23 is trial-21 (the corrected wire estimates, the chain removal, the counters mapped on their own)
with the cluster table's and the lookup's fan-in cones also mapped by ABC runs of their own, the third row
of trial-22's synthesis variants (branch trial-23). It ran from synthesis to detailed placement at 8
threads in a build of its own.

.. list-table:: Detailed placement, func mode, slow corner, corrected wire estimates, 8 threads
   :header-rows: 1

   * - Figure
     - trial-21
     - trial-23
   * - global placement: WNS, TNS
     - -1.082 ns
     - -1.180 ns, -1,362.2 ns
   * - detailed placement: WNS, TNS
     - -0.344 ns, -1.5 ns
     - -0.252 ns, -151.7 ns
   * - worst group
     - cluster table, 8 endpoints
     - lookup, 297 endpoints down to -0.252 ns (``out_rest`` into the eviction buffer and candidates)
   * - labeler
     - +0.163 ns
     - -0.184 ns
   * - logic gates, buffers (um²)
     - 510,389, 126,582
     - 530,139, 122,350
   * - cells, area
     - 83,423, 1,366,691 um²
     - 85,742, 1,381,682 um²
   * - placed utilization (floorplan check)
     - 0.714
     - 0.722

With the LEF's estimates the lookup's own mapping had needed no setup repair (trial-22, +0.297 ns on the
lookup). With the corrected estimates it leaves 297 lookup endpoints short after repair and costs 0.8
points of utilization more than trial-21: the wider logic carries more wire. Not run further.
