route-12: the mended admission, reset crossings and SPI constraints through the flow
=====================================================================================

Route-12 is ``make final`` of commit 170d341, and from its antenna stage on of commit 2160ccc (below), at the
Makefile's thread counts (8, and 12 for detailed routing), in a checkout of its own. Its RTL is main's after
the admission, reset-crossing and assertion mends (commits 9899365 and ed34b4b), and its constraints time
``spi_mosi`` from the falling ``spi_sclk`` edge and ``spi_cs_n`` by its own rule (170d341). A first start at
commit 2369248 placed the chip with ``spi_cs_n``'s input delay alone; its detailed placement read -4.892 ns on
the recovery of the SPI output registers (below), so it was stopped in the clock tree stage and the run began
again from global placement with the multicycle of 170d341. The machine also ran the bench's mutant runs and a
clean-clone CI run (8 threads) beside the stages up to global routing.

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

Repair stage
------------

``make eco`` read the extracted routed database, with sign-off's capacitance scale, at -2.449 ns (TNS
-136.1 ns), hold -0.060 ns at the fast corner, and 97 slew, 25 capacitance and 193 fanout pins over. The
falling SPI clock's inverter was already ``inv_8`` and no register clock pin stood on a branch net. Setup
repair reached -0.281 ns on its estimates, 15 registers took a delay cell in front of their clock pin
(the lookup's candidate match, the timebase's ``close_req`` and ``close_more``, the BIST address among
them), and the second repair +0.012 ns, with hold +0.050 ns. The changed cells' legalization moved one
199.3 um. The changed nets routed again with no violation (662 s), and the antenna rounds left 13, 1 and
then 0 nets (554 s and 445 s of routing). Extracted again, the database read:

.. list-table:: The repair stage, func mode, extracted with sign-off's scale
   :header-rows: 1

   * - 
     - Setup WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Slew, capacitance, fanout pins
   * - before repair
     - -2.449
     - -136.1
     - -0.060 (7 endpoints)
     - 97, 25, 193
   * - after repair
     - -1.422
     - -12.5
     - -0.031 (1 endpoint)
     - 65, 24, 160

The estimates' +0.012 ns against -1.422 ns once routed is the gap that trial-32 traced to legalization
moving resized cells far; it was not traced on this run.

Final database and sign-off
---------------------------

The final stage read -1.422 ns (TNS -15.3 ns) on bank 4's neighbour flag from the BIST data register
``bank_bist_dout[119]`` (13 levels), then the BIST controller's address (-1.364 ns) and bank 7's clear into
its SRAM's read enable (-1.047 ns), hold -0.031 ns at the fast corner, the labeler pass -0.125 ns, with
145,441 cells (filler and decap included). Admission's paths read +0.101 ns and more. Then
``signoff run signoff/fcls_chip.toml --only slack,electrical,clocks,parasitics,routing,antenna,crossings,sdc,constrained,exceptions -j 8``
ran on its final database in a folder of its own (excerpt ``route-12/signoff_subset.txt``):

- slack: setup -1.322 ns in the func and bist modes at the slow corner, bank 4's neighbour flag from
  ``bank_bist_dout[119]``, 24 of 22,856 endpoints missing by 7.567 ns in all (route-10: -0.917 ns, 142
  endpoints, 27.77 ns). Hold misses by 0.002 ns on one endpoint at the fast corner in every mode,
  ``bank_bist_dout[61]`` into the scan input of ``u_mbist.address[7]``, the register that the repair stage
  gave a clock delay cell. ``spi_mosi`` from the falling edge meets its setup by +2.686 ns (into
  ``u_spi.read_addr[0]``), and ``spi_miso`` its output setup by +0.426 ns.
- electrical: 46 slew pins at the slow corner (worst the ``test_mode`` pad's core pin, 2.01 ns against
  1.2 ns, then bank 4's ``A_BIST_DIN[14]``), 13 at the typical and 7 at the fast corner, and 6 capacitance
  pins at the slow corner (worst bank 7's ``cmd_addr[7]`` register, 353.1 fF against 300 fF); route-10: 77
  and 9.
- clocks passes: no clock pin over 150 ps (route-10: 3 pins, trial-32: 1).
- crossings passes on the final netlist with the new synchronizers of the resets and of the port soft
  reset, 18 of 18 items.
- routing, antenna, parasitics, sdc, constrained and exceptions pass. The exceptions check names the
  multicycle of ``spi_cs_n`` (constraints/func.sdc) as one that needs the project's proof or assertion;
  the chip testbench checks its premise in every SPI frame (commit c17b8ba).

Two more sign-off runs on the same database, each in a folder of its own:

- gatesim passes, 24 of 24 items: every bench run on the synthesized and on the final netlist, from
  random starts and from all ones (``route-12/signoff_gatesim.txt``).
- size and structure pass, and rtl fails (``route-12/signoff_logic.txt``, 331 s): 3,623 of 10,601
  registers' next states are not proved, and 10 inputs of the record queue's SRAM. Its list
  (``points.txt``) names 24 registers that differ, namely the write sides' synchronized read pointers
  (``rd_gray_at_wr``) of all five FIFOs, the beat counts of receivers 1 to 3 and of the serializer, and
  admission's head flags, and 330 registers of the RTL and 95 of the netlist that have no partner, among
  them the FIFOs' read pointers and the write pointers that synthesis names after their synchronizers'
  input (``u_wr_pointer_sync.d``). The rest are registers downstream of these. On route-10's final
  database, of the RTL before the mends, the same check passed (3,386 s). The cause is not traced; the
  gate-level runs above pass. The check stands open in ``signoff/pending``.

The project's own checks on the final database all pass (``route-12/own_checks.txt``): the floorplan check
(placed utilization 0.727, 0.790 of the same area in the final database), the scan shift IR drop (0.525% on
VDD and 0.439% on VSS), the spare cells and the fill, and the four-state, scan shift and memory BIST
simulations on the final netlist. Their failing-input runs were not run on it. Not run: sign-off's DRC,
LVS, power, IR, equiv, levels, goals, faults and record checks, and ``make gds``.

Probe
-----

The four-state simulation of the project (``make gls-xprop``, Icarus) passed on the synthesized netlist
of route-12 (``GLS_NETLIST=build/flow/1_synth.v``), with the FIFO words now without a reset: no control
output is unknown after the reset. It has not run on a final netlist of this RTL.
