route-08: main with the wider channels and the labeler change, routed
======================================================================

Run route-08 took a clean checkout of commit 40a5b9b (the RTL of keep-01 with the labeler change of
trial-14, the floorplan of trial-15 and the repair stage of eco-04) through ``make signoff`` from an empty
build folder, at the Makefile's thread counts (8, and 12 for detailed routing). It started at 01:33 UTC,
saved the global routing stage's database at 03:31, and was stopped with the session in detailed routing.
The next session resumed it from that database in the same build, since no input of those stages had
changed (see `Detailed routing and the repair stage`_).

.. list-table:: Flow figures, func mode, slow corner for setup and fast for hold, LEF wire estimates
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - labeler (ns)
     - cells, area
   * - synthesis
     - n/a
     - n/a
     - 66,963 logic cells, 10,925 flip-flops, 1,045,058 um² of logic
   * - global placement
     - -0.074
     - +0.306
     - 77,791, 1,283,971 um²
   * - detailed placement
     - +0.146 (hold +0.042)
     - +0.202
     - 81,121, 1,322,621 um²
   * - clock tree
     - -0.086 (spi_miso output), register paths -0.040; scan hold -1.688 slow, -0.825 fast
     - +0.209
     - 84,104, 1,434,492 um²
   * - first global route, before repair
     - -0.792 (TNS -69.7), hold -0.052
     - -0.389
     - 86,296, 1,446,423 um²

The first global route took 5 extra iterations and left no overflow, with 6,896,822 um of wire (trial-15:
6,807,880 um). The bank nets routed at 1.04 to 1.27 times the placer's estimate
(``route-08/bank_nets_global_route.txt``). The worst paths at detailed placement are the cluster table's
(``complete_held`` to ``written_entry``, 35 levels) and the core's late-hit flag into the register file's
counter (38 levels).

The scan mode's hold after the clock tree (-1.688 ns) stayed unrepaired in the clock tree stage, as in
route-07 and trial-15. On the global routes, ``repair_design`` found 43 slew violations and inserted 118
buffers in 87 nets, legalizing the chip 17 times (02:12 until before 02:54). The first round of setup and hold
repair then read -0.629 ns before it, -0.590 ns after the func repair and -0.782 ns after the scan repair,
with the scan mode's hold met (+0.046 ns fast, +0.160 ns slow). After the third round's scan repair the
func mode read -1.992 ns (``route-08/modes_global_route.txt``).

At the end of the stage, with every net on its global route and the antenna step done (266 diodes, 89
jumpers): setup -1.066 ns (TNS -25.3 ns), output setup -0.130 ns, hold +0.048 ns, the labeler -0.171 ns,
every scan check met; 86,892 cells, 1,452,122 um². The worst paths run from the BIST controller's data bit
``u_mbist.pin_data`` to the cluster table's ``A_BIST_DIN`` pins (28 levels, the one bit fanned out to 48 pins
through buffers), a path that the BIST compare of trial-16 would give a register at the macro.

What this shows: main's floorplan routes globally without overflow with the labeler change too, and the
global routing stage ends about 1 ns short.

Detailed routing and the repair stage
-------------------------------------

Detailed routing (12 threads) ended its first run with no violation in 79 minutes, with 5.27 m of wire.
Antenna repair then took four rounds, each with a detailed routing run of 10 to 12 minutes: 41 nets over
the ratio (89 diodes), 11 (23 diodes), 1 (2 diodes), then none. The stage's database was saved at 06:07.

On the extracted routed database the repair stage read::

  before ECO: setup slow -4.047 ns, hold slow 0.239 ns, setup fast 2.605 ns, hold fast 0.007 ns,
  TNS -3835.1 ns, hold endpoints 0, slew 431, capacitance 78, fanout over 8 188

with recovery at -0.510 ns in the func and BIST modes. The worst paths are the BIST data bit into the
cluster table's ``A_BIST_DIN`` pins (-4.047 ns, 28 levels: the 13-buffer chain behind a 1.8 ns hold delay),
the lookup's own paths and the core's into it (-3.68 ns), the BIST data into the banks (-3.54 ns), receiver
1's reset into receiver 2 (-3.07 ns) and the labeler (-2.29 ns). Against the global routes' -1.066 ns the
routed database lost about 3 ns: the stages before routing estimate wires with the technology LEF's values,
about half the extracted capacitance (corr-01). The recovery misses run through chains of ``buf_1`` from the
reset synchronizers.

The stage repaired both modes (513 cells more, 2,197 nets to route again), routed the changed nets with no
violation in 23 minutes, and then stopped in antenna repair::

  antenna check 4: 1 nets over the ratio
  Error: eco.tcl, 247 1 nets still break the antenna rule after 3 repair rounds (build/flow/5_4_eco_antenna.rpt)

The net is bank 1's ``A_BIST_ADDR[1]``, behind a slew buffer that the stage's ``repair_design`` had put in
front of the pin. The global routing stage gives every SRAM input a diode beside it, since the SRAMs'
abstracts carry no antenna figures, and a repair that buffers such a net can leave the diode on the driver's
side: 45 SRAM inputs had no diode on their net after the global routing stage's repair, and 102 after the
repair stage's (counted on the saved databases). The repair stage now gives each such input a diode again
before it routes (commits 7cfa01d and 3d6cdb0); on this database that added 53 diodes and left no SRAM input
without one.

The repair stage was then run again from the routed database with that change alone (main's
``flow/eco.tcl`` at commit 3d6cdb0, whose other inputs equal route-08's). It repaired both modes as before
(566 cells more, 2,204 nets to route again), routed them with no violation in 22 minutes and needed three
antenna rounds (37, 7 and 2 nets over the ratio, 59, 15 and 2 diodes) before the fourth check found none.
The stage took 83 minutes. On the new extraction::

  after ECO: setup slow -5.724 ns, hold slow 0.246 ns, setup fast 2.058 ns, hold fast 0.051 ns,
  TNS -420.7 ns, hold endpoints 0, slew 88, capacitance 25, fanout over 8 155

.. list-table:: Routed database before and after the repair stage (func, slow corner for setup, fast for hold)
   :header-rows: 1

   * - Figure
     - before
     - after
   * - setup WNS, TNS
     - -4.047 ns, -3,835.1 ns
     - -5.724 ns, -420.7 ns
   * - recovery
     - -0.510 ns
     - -0.625 ns
   * - output setup
     - -0.263 ns
     - -0.266 ns
   * - hold (fast)
     - +0.007 ns
     - +0.051 ns
   * - slew, capacitance pins
     - 431, 78
     - 88, 25
   * - labeler
     - -2.292 ns
     - -1.552 ns

The total miss fell to a ninth, but the worst path got worse: bank 6's neighbour flag ``near`` now ends a
path whose last gate, a ``nor4_2``, drives 203 fF with a 2.64 ns slew (-5.724 ns, 20 levels from a bank's
read capture register). Neither that gate nor the flag register moved in the stage: they stand 302 um apart
(the gate at y = 915 um, the register at y = 1,217 um) since placement.

Traced after the run on the saved databases (OpenSTA on ``5_3_route.odb`` and ``5_4_eco.odb`` with the
stage's own extractions, and the routed wire lengths that ``report_wire_length`` gives):

* The path's cone lies in the channel of banks 4 and 5 (y = 665 to 915 um), while its start, bank 6's
  read capture register, and its end, the flag, stand in front of bank 6's pins (y = 1,213 and 1,217 um).
  Banks 5 and 6 stand back to back, so every net between the cone and the two registers routes around
  the pair: the gate's net is 930 um routed for a pin span of 309 um. The path read -3.679 ns before the
  stage.
* The stage inserted a buffer after the first gate and resized gates on the path. Their nets lost their
  wiring and were routed again around the pair, longer than before: 289 to 587 um and 228 to 578 um on
  the first two gates' nets, and 0.112 to 0.202 pF on the capture register's output. The repair had
  estimated these nets as straight lines across the macros and expected -2.106 ns at the endpoint.
* The same holds outside this path: 114 nets of two or three pins on route-08's routed database have
  more than 300 um of wire beyond their pin span.

The cause is placement: the placer drew 236 of bank 6's 350 combinational cells and 52 of its
flip-flops behind the pair (counted on the global placement's database). Trial-19 moves each bank's own
cells that lie behind its macro stack into its channel before legalization.
The next worst are the BIST controller's own paths (-2.438 ns), the lookup's (-2.115 ns) and the BIST data
into the cluster table (-1.748 ns).

Sign-off of slack, electrical and parasitics
--------------------------------------------

The final stage then ran on the repair stage's database, and ``signoff run --only
slack,electrical,parasitics`` (4 jobs, own output folder) read it (``route-08/signoff_subset.txt``):

.. list-table:: Sign-off on route-08's final database against eco-04 (release-1.0's database, repaired)
   :header-rows: 1

   * - Item
     - route-08
     - eco-04
   * - setup, func, slow corner
     - -6.656 ns, 1,213 of 22,764 endpoints, -569.9 ns in all
     - -2.039 ns, 767 endpoints
   * - setup, func, typical corner
     - -0.751 ns, 1 endpoint
     - met
   * - recovery, func and BIST, slow corner
     - -1.023 ns (``rst_n`` into the SPI's ``command_next``), 15 endpoints
     - -0.624 ns
   * - ``spi_miso`` output setup
     - -0.301 ns
     - -0.172 ns
   * - hold
     - +0.080 ns
     - +0.028 ns
   * - slew and capacitance pins, slow corner
     - 122 and 16
     - 117 and 4
   * - parasitics
     - pass
     - pass

The worst path is the one on bank 6's neighbour flag. Sign-off's figures are worse than the flow's
(-5.724 ns) on the same path; the SRAM pins over their slew and capacitance limits at the typical and
fast corners are bank 4's and bank 6's, and the emitter queue's BIST address. Not run on this database:
DRC, LVS, IR drop, antenna, routing, the GDS checks and the project's own scripts.
