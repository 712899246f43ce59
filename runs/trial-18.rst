trial-18: the corrected wire estimates in every stage, with trial-17's trees
============================================================================

Route-08 lost about 3 ns from its global routes to its extracted routed database (-1.066 to -4.047 ns),
because every stage before routing estimates wires with the technology LEF's values, about half the
extracted capacitance (corr-01). Trial-11 and trial-12 had tried the estimates measured on extraction in
every stage and overflowed in global routing, on the narrower channels of that time. Trial-18 takes
trial-17 (main at bcbf4fa: the wide channels, balanced trees for SRAM and reset nets, the SPI output
register at its clock mux) with the per-layer wire RC of corr-01 set wherever a stage loads its constraints
(``flow/setup.tcl``, branch trial-18), from the floorplan on, at 3 threads, in a build of its own.
Synthesis is route-08's.

Rebuffer chains
---------------

The first attempt's detailed placement read -1.768 ns on a path from the emitter's record flag into the
register file's counters through 50 ``rebuffer`` cells (``buf_1``) in a row, which ``repair_timing`` had
strung on the net into the counters' saturation muxes and then failed on. The database held 137 such
cells, each driving or driven by another one. Taking them out read -0.428 ns, and another setup pass
-0.169 ns, but that pass strung new chains: in the second attempt, which repaired again with buffering
after the removal, placement read -1.592 ns on the same kind of path (105 chained cells). A second pass
without buffering read -0.243 ns on the first attempt's database and left no chain. That is the flow of the
third attempt (``flow/rebuffer_chains.tcl``), in the setup repair of placement, the clock tree and the global
routes. Route-08's databases hold 3 to 37 chained cells with the LEF's estimates.

.. list-table:: Flow figures, func mode, slow corner for setup and fast for hold
   :header-rows: 1

   * - Stage
     - trial-18, corrected estimates
     - trial-17, LEF estimates
     - trial-12, corrected estimates, narrow channels
   * - global placement, WNS (labeler)
     - -1.510 (-0.134), the lookup's merge set into its candidate match
     - -0.074 (+0.306)
     - -1.424 (-0.640)
   * - detailed placement, first attempt (rebuffer chain)
     - -1.768 (-0.271)
     - n/a
     - n/a
   * - detailed placement, second attempt (new chains)
     - -1.592 (-0.161)
     - n/a
     - n/a
   * - detailed placement, third attempt
     - -0.238 (+0.159), TNS -9.9
     - +0.147 (+0.202)
     - -1.010 (-0.709)
   * - cells, area after detailed placement
     - 83,588, 1,372,031 um²
     - 80,907, 1,334,219 um²
     - n/a
   * - clock tree, before repair: setup, output setup, recovery
     - -0.570, -0.797, +3.991
     - +0.009, -0.353, +4.733
     - n/a
   * - clock tree stage: setup (labeler), output setup, recovery
     - -0.711 (+0.101), -0.296, +1.341
     - +0.152 (+0.217), +0.172, +3.145
     - n/a
   * - cells, area after the clock tree
     - 86,439, 1,482,601 um²
     - 83,882, 1,445,774 um²
     - n/a

With the corrected estimates the placer's timing-driven repair and placement repair add about 38,000 um² of
buffers (``buf_1`` to ``buf_8``) against trial-17, and the floorplan check reads a placed utilization of
0.717 against its 0.70, where trial-17 read 0.697. The worst paths after placement are the cluster
table's own (-0.238 ns, 40 levels) and the register file's event counters (-0.206 ns, 38 levels).

At the clock tree the chains came back in the first setup pass (50 cells) and were gone after the second.
The stage's worst paths are the register file's event counters from the core's event flags (-0.711 ns, 38
levels) and from the emitter's record flag (-0.576 ns), then the cluster table (-0.482 ns). The ``spi_miso``
register's clock arrived at 1.769 ns and, at the mux, 1.278 ns; its output still read -0.296 ns after
repair. The scan mode's hold repair took the functional recovery from +3.991 to +1.341 ns, as in route-08
(+2.494 to +1.092 ns), through delays on the reset nets.

The first global route took 6 extra iterations and left no overflow, with 7.11 m of wire (trial-17:
6.99 m), where trial-11 and trial-12 had stopped or overflowed on the narrower channels. Before repair it
read -2.294 ns (TNS -373.8 ns), the labeler -0.807 ns and hold -0.053 ns, on 88,631 cells and
1,494,532 um². Branch trial-18 holds the flow of the third attempt.

The repair on the global routes was stopped with the session that started it. The next session resumed it
from the clock tree stage's database in the same build (3 threads). Its rounds read, in the func mode at
the slow corner on the global routes:

.. list-table:: Repair rounds on the global routes
   :header-rows: 1

   * - Round
     - setup on the global routes
     - setup endpoints to repair (func)
     - rebuffer cells in chains after the first pass
   * - 1
     - -2.143 ns
     - 1,011
     - 92
   * - 2
     - -1.236 ns
     - 334
     - 115
   * - 3
     - -1.062 ns
     - 240
     - 61

The scan mode's hold on the global routes went from -1.667 ns to +0.180 ns in the first round and stayed
met. In the third round the chain removal stopped the stage::

  rebuffer cells in chains: 61
  [ERROR GRT-0013] Net net49053 is not present in FastRouteCore structures when trying to merge with net net48731

``remove_buffers`` merges each removed buffer's two nets, and here it ran inside the global router's
incremental session (``global_route -start_incremental``), which did not hold one of them. The first two
rounds had removed 92 and 115 chained cells in the same place without the error. No database of this
stage was saved. The chains sat again on the register file's event counters (``records[2]`` was the last
round's worst endpoint after its first pass, -0.772 ns).


What this shows: on the wide channels the corrected estimates no longer stop the flow in global routing,
and after placement and the clock tree they read within about 0.7 ns of timing, where trial-12 read
-1.010 ns at placement on the old floorplan. They cost about 2% of the free core area in buffers, which the
floorplan check's placed utilization limit of 0.70 does not leave. The event counters' 38 levels are now the
worst paths.
