trial-21: the corrected wire estimates with the counters mapped on their own
============================================================================

Trial-21 is trial-18's flow (the per-layer wire RC of corr-01 in every stage, and the setup repair that
takes out rebuffer chains) on main at commit db54a8e, with trial-20's synthesis of the event counters
(branch trial-21). It ran from synthesis to detailed placement at 8 threads, and from the clock tree on
at 4, in a build of its own.

.. list-table:: Detailed placement, func mode, slow corner, corrected wire estimates
   :header-rows: 1

   * - Figure
     - trial-18 (3 threads)
     - trial-21 (8 threads)
   * - global placement, WNS
     - -1.510 ns
     - -1.082 ns
   * - first setup pass, chained rebuffer cells taken out
     - -0.332 ns, 137
     - -0.196 ns, 97
   * - detailed placement: WNS, TNS
     - -0.238 ns, -9.9 ns
     - -0.344 ns, -1.5 ns
   * - register file's counters, worst
     - -0.206 ns, 174 endpoints among the worst
     - none among the worst 1,336
   * - labeler
     - +0.159 ns
     - +0.163 ns
   * - cells, area
     - 83,588, 1,372,031 um²
     - 83,423, 1,366,691 um²
   * - placed utilization (floorplan check)
     - 0.717
     - 0.714, over the check's 0.70

The worst paths are the cluster table's own (-0.344 ns, 8 endpoints), one receiver FIFO flag from the core
(-0.151 ns) and the lookup's (-0.069 ns, 28 endpoints). The first setup pass still strung 97 chained
rebuffer cells, which were taken out before the second pass.

By cell kind after detailed placement, trial-21 holds 126,582 um² of buffers against trial-20's 92,843 um²
with the LEF's estimates; logic gates (510,389 um²), flip-flops, spare and tie cells are about the same.
The corrected estimates cost those 33,739 um² of buffers, and the placed utilization exceeds the floorplan
check's 0.70.

Clock tree and global routing (4 threads, same build)
-----------------------------------------------------

The clock tree stage read -0.429 ns (trial-18: -0.711 ns), ``spi_miso`` -0.090 ns and recovery +0.848 ns
after the scan mode's hold repair. The first global route had no overflow, with 6.96 m of wire. After the
stage's ``repair_design`` the global routes read -3.181 ns in the func mode (trial-18: -2.143 ns), and the
run was stopped in the first repair round to land the session's work, so no database of this stage was
saved and its worst paths were not read.
