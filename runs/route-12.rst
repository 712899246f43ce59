route-12: the mended admission, reset crossings and SPI constraints through the flow
=====================================================================================

Route-12 is ``make final`` of commit 170d341, and from its antenna stage on of commit 2160ccc (below), at
the Makefile's thread counts (8, and 12 for detailed
routing), in a checkout of its own. Its RTL is main's after the admission, reset-crossing and assertion
mends (commits 9899365 and ed34b4b), and its constraints time ``spi_mosi`` from the falling ``spi_sclk``
edge and ``spi_cs_n`` by its own rule (170d341). A first start at commit 2369248 placed the chip with
``spi_cs_n``'s input delay alone; its detailed placement read -4.892 ns on the recovery of the SPI
output registers (below), so it was stopped in the clock tree stage and the run began again from global
placement with the multicycle of 170d341. The machine also ran the bench's mutant runs and a clean-clone
CI run (8 threads) beside the stages up to global routing.

Synthesis
---------

.. list-table:: Synthesis of the RTL before and after the mends
   :header-rows: 1

   * - RTL
     - Logic cells
     - Area (um²)
     - Flip-flops
   * - ef3b64f
     - 68,405
     - 1,059,690
     - 10,925
   * - 9899365 (each receiver head keeping a 14-bit crossing)
     - 69,008
     - 1,070,340
     - 10,997
   * - ed34b4b and later (the low byte of the crossing)
     - 68,778
     - 1,061,752
     - 10,967

The first mend's 14-bit crossing per head would have taken the placed utilization past the floorplan
check's 0.73, so ed34b4b keeps the low byte, ``E[7:0] = B[7:0] + s``, and forms the extended crossing at
the holding register as before.

The SPI inputs
--------------

On the first start's detailed placement, with ``spi_cs_n`` at ``-max 50.0`` against the rising edge, the
worst paths were the recovery checks of ``spi_cs_n`` into the SPI output registers, which run on the falling
edge::

  -4.892      3  chip               u_spi              spi_cs_n
                                     u_core.u_spi.shift_out[5]$_DFF_PN0_/RESET_B

The periodic clock puts a falling edge at the very time that ``spi_cs_n`` may be released. In mode 0
``spi_sclk`` is low between frames, so a frame's first falling edge comes half a period after its first
rising edge, a whole period after the release. Commit 170d341 moves those recovery checks one period on
with a multicycle of 2 at the capture end and keeps their removal checks. Timed again on the same
database (the flow's estimates, slow corner): the recovery of ``spi_cs_n`` into the rising-edge
registers +44.89 ns, and ``spi_mosi``'s setup from the falling edge +5.02 ns
(``u_core.u_spi.command_next[1]``, required 96.60 ns, arrival 91.58 ns).

Figures of the flow
-------------------

.. list-table:: The flow's own figures, func mode, slow corner for setup and fast for hold
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Labeler pass (ns)
     - Cells, area (um²)
   * - detailed placement
     - -0.156
     - -0.410
     - +0.041
     - +0.167
     - 87,365, 1,390,402
   * - clock tree stage
     - -0.073
     - -0.073
     - +0.050
     - +0.154
     - 90,295, 1,502,742
   * - first global routes, before repair
     - -1.372
     - -256.159
     - -0.038
     - -0.785
     - 90,365, 1,503,123
   * - end of the global routing stage
     - -1.527
     - -82.685
     - +0.052
     - -0.166
     - 90,829, 1,508,548

Placement: the placed utilization is 0.727 (the floorplan check's limit is 0.73; the clean-clone CI run
of a528340 reads the same). The worst paths are the timebase's close request from the crossing count
(43 levels, -0.156 ns), its backlog flags ``close_more`` (-0.149 ns) and ``close_far`` (-0.105 ns), then
the cluster table's written entry (+0.125 ns). Admission's new head registers are not among the worst
1,351 endpoints; the receivers' FIFO words into the heads' early flags keep their one-core-period bound
with 1.87 ns to spare.

Clock tree stage: -0.073 ns, on the record queue's count into the cluster table's capture (18 levels);
output setup +0.226 ns, recovery +1.822 ns, and the scan mode met (removal +0.181 ns and hold +0.034 ns at
the fast corner).

Global routing: no overflow (6.81 m of wire on the first global route). The stage's three repair rounds
read -0.734, -2.105 (after the func repair), -1.267 and -0.967 ns, and the stage ended at -1.527 ns after
its antenna step (route-09: -1.081 ns), with TNS -82.7 ns (route-09: -152.2 ns), hold +0.052 ns, output
setup +0.241 ns and recovery +1.789 ns. The worst paths at its end::

  -1.527     21  u_mbist            u_mbist            u_core.u_mbist.element[0]$_DFFE_PN0P_/Q
                                     u_core.u_mbist.address[7]$_DFFE_PN0P_/D
  -1.273     48  core               core               u_core.crossing[2]$_DFFE_PN0P_/Q
                                     u_core.close_req$_DFFE_PN0P_/D
  -1.213     23  u_cluster_table    u_cluster_table    u_core.u_cluster_table.execute_op[68]$_DFFE_PN0P_/Q
                                     u_core.u_cluster_table.read_op[13]$_DFFE_PN0P_/D

The close request runs from the crossing count through admission's lateness and close decision, the
acknowledge, the next ``K`` and the timebase's 14-bit subtraction into the request flags (48 levels); the
close's wait for early hits adds an 8-bit compare to that decision. Working the flags out for both
outcomes of the acknowledge, which would then only select them, would take the subtraction off the
path. It is not in the RTL of this run. The BIST controller's and the cluster table's paths were not
traced. The bank nets routed 1.05 to 1.34 times their placement estimate (route-09: 1.06 to 1.43).

Detailed routing and antenna repair
-----------------------------------

Before detailed routing the stage gave 91 SRAM inputs without a diode one of the 242 stranded SRAM diodes.
The router's iterations left 55,751, 33,128, 29,963, 1,014, 24 and then 0 violations: ``detailed routing
run 1: 0 violations, 3336 s``, with 5.16 m of wire (route-10: 6,943 s and 5.37 m, on a machine shared with
other runs). The antenna stage found 30 nets over the ratio and stopped at its first repair::

  antenna check 1: 30 nets over the ratio
  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_9_2_low
  Error: route_antenna.tcl, 10 ODB-0373

``spare_9_2_low`` is the tie-low net of one group of spare gates, which placement marks dont_touch so that
repair leaves the tie-offs alone. It broke the rule on Metal4 (cumulative 207.18 against 200), and a
dont_touch net takes no diode. Commit 2160ccc frees the spare tie nets during each antenna repair and marks
them again after it, and the run went on from the detailed routes at that commit.

The antenna stage's rounds then left 30, 4 and 0 nets over the ratio, each repair routed again with no
violation (498 s and 469 s), and it wrote the routed database.

.. image:: route-12/routed.png
   :alt: route-12's routed database after antenna repair (flow/image.py on its DEF)

Probe
-----

The four-state simulation of the project (``make gls-xprop``, Icarus) passed on the synthesized netlist
of route-12 (``GLS_NETLIST=build/flow/1_synth.v``), with the FIFO words now without a reset: no control
output is unknown after the reset. It has not run on a final netlist of this RTL.
