trial-17: balanced trees for alike loads and the SPI output register at its clock mux
=====================================================================================

Route-08's global routing stage ended at -1.066 ns on the BIST data bit ``u_mbist.pin_data``, and its
routed database read -4.047 ns on the same path (``route-08.rst``). The path is a chain: at global placement
the resizer had met the Liberty fanout limit of 8 by stringing 13 ``buf_1`` cells, each driving seven
loads and the next buffer, and hold repair later put a 1.2 ns delay cell at its root. The chip reset
reaches the BIST controller's capture registers and bank 4's copies the same way, through six to nine
buffers in a chain. A count on route-08's global placement found 424 nets whose buffer tree is deeper than a
balanced tree of fanout 8.

Trial-17 took main's RTL and flow (route-08's commit, 40a5b9b, unchanged up to scan insertion, whose
databases it copied) with two changes (branch trial-17), through global routing at 3 threads in a build of
its own:

- ``flow/fanout_trees.tcl``, run at the start of detailed placement, rebuilds the trees of nets whose loads
  all have the same required time, that is nets into two or more SRAM pins or into asynchronous set and
  reset pins alone, when they are more than one level deeper than a balanced tree. Loads are cut by
  location into groups of at most 8, each group gets a ``buf_4`` at its centre, the groups' buffers are
  grouped again with ``buf_8`` cells, and a ``buf_8`` at the driver takes the top. It rebuilt 7 nets,
  removing 1,796 buffers and adding 1,583; the deepest tree went from 13 to 5 levels.
- ``flow/cts.tcl`` connects the ``spi_miso`` output register's clock pin to the falling SPI clock's mux
  output after the tree is built, ahead of the branch's two buffers: its clock arrived at 1.576 ns and now
  at 1.171 ns (slow corner, placement estimates).

A first version that rebuilt all 424 deep trees read -7.743 ns before repair at detailed placement, against
-0.074 ns: the resizer's chains take the loads with least slack first, and a balanced tree put every load
three to four buffers down behind the weak gates that drive these nets. With nets into SRAM or reset pins
alone and the buffer at the driver, the same check read -0.107 ns. Only that version ran on.

.. list-table:: Flow figures, func mode, slow corner for setup and fast for hold, LEF wire estimates
   :header-rows: 1

   * - Stage
     - trial-17
     - route-08
   * - detailed placement, WNS (labeler)
     - +0.147 (+0.202)
     - +0.146 (+0.202)
   * - clock tree, before repair: setup, output setup, recovery
     - +0.009, -0.353, +4.733
     - -0.037, -0.609, +2.494
   * - clock tree stage: setup, output setup, recovery
     - +0.152, +0.172, +3.145
     - -0.040, -0.086, +1.092
   * - first global route, before repair
     - -0.922 (TNS -86.2)
     - -0.792 (TNS -69.7)
   * - global routes after repair rounds 1, 2, 3 (func)
     - -0.342, -0.027, +0.071
     - -0.782, -1.448, -1.992
   * - global routing stage: setup (TNS), labeler
     - -0.260 (-1.1), -0.030
     - -1.066 (-25.3), -0.171
   * - global routing stage: output setup, recovery, hold
     - +0.133, +2.927, +0.052
     - -0.130, +0.801, +0.048
   * - cells, area
     - 86,793, 1,464,094 um²
     - 86,892, 1,452,122 um²

The first global route had no overflow and 6.99 m of wire (route-08: 6.90 m). Antenna repair on the global
routes took one diode (route-08: 266 diodes and 89 jumpers). Every scan check was met at the end of the
stage. The worst path left is a single one from the core's window-close flag into receiver 2's FIFO flag
(34 levels, -0.260 ns); the next are inside the cluster table and the lookup (-0.056 ns)
(``trial-17/paths_global_route.txt``, ``trial-17/modes_global_route.txt``). The placement picture is
``trial-17/place.png``. The floorplan check passes on the placed database, with a placed utilization of
0.697 against its 0.70.

Route-08's repair rounds on the global routes lost ground from one round to the next, and trial-17's gained.
We have not traced why. Route-08's worst path was the pin_data chain in every round.

Not shown: the routed result. Both runs estimate wires with the technology LEF's values, which read about
half of the extracted capacitance (corr-01), and route-08 lost about 3 ns from the global routes to
extraction. Trial-18 repeats this trial with the corrected estimates.
