Route-15: the RTL of 551e9c0 through the flow
=============================================

Route-15 is ``make final`` of main at the Makefile's thread counts (8, and 12 for detailed routing), in a
checkout of its own, started at commit 551e9c0, then ``make gds views`` and ``signoff run
signoff/fcls_chip.toml``. Its RTL carries every mend up to 551e9c0 (each close with the epoch base in
force when it fell due, and the labeler's touched flag held while a later pass on the root waits), and its
flow from placement on is route-14's with the repair stage's ``test_mode`` pad buffer (8956720). The
global routing stage failed twice and ran a third time at commit 1306d05, the repair stage ran at commit
85270f7, and the sizing and final stages at commit fcbdf79 (below); each stage before them was not
redone, since its inputs did not change.

Sign-off's rtl check on its floorplan database (a copy of the sign-off configuration that names that
database, a folder of its own; ``route-15/floorplan_rtl.txt``) passed, 7 of 7 items in 282 s.

.. list-table:: The flow's own figures, func mode, slow corner for setup and fast for hold
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells, area (um²)
   * - synthesis
     - n/a
     - n/a
     - n/a
     - 68,978 logic cells, 1,067,739 (11,027 flip-flops)
   * - global placement
     - -1.271
     - -1,269.035
     - -0.410
     - 83,980, 1,351,084
   * - detailed placement
     - -0.093
     - -0.093
     - +0.048
     - 86,933, 1,390,155
   * - clock tree stage
     - -0.114
     - -9.860
     - +0.049
     - 89,845, 1,508,323
   * - end of the global routing stage
     - -1.142
     - -1,228.547
     - +0.048
     - 90,358, 1,522,543
   * - routed, antenna repaired, before the repair stage (its extraction)
     - -0.808
     - -454.144
     - -0.001
     - 90,409, 1,522,820
   * - after the repair stage (its extraction)
     - -1.048
     - -16.926
     - +0.041
     - 143,517, 1,814,576 (decap and filler in)
   * - after the sizing stage (its extraction)
     - -0.399
     - -1.954
     - +0.040
     - 143,478, 1,814,576 (decap and filler in)

The floorplan utilization is 0.641 (route-14: 0.644), with 4,137 um² less logic than route-14's
synthesis. The global routing stage stopped twice at its placement check after antenna repair, at the same place
both times, since the stage repeats exactly: ``[WARNING DPL-0005] Overlap check failed (1).``, ``[WARNING
DPL-0011] Padding check failed (1).``, ``[ERROR DPL-0033] detailed placement checks failed.`` Its figures
were the same in both: -1.293 ns on the first global routes, and -0.818, -0.775 and -0.907 ns after its
three repair rounds. The second attempt (commit ded20d1) had legalized the antenna repair's last diodes
before the check, and that legalization moved no cell. Legalization never moves a FIRM cell, and 2,457
core cells stand FIRM on the stage's first global routes: 1,441 SRAM diodes, and 509 gates and 507
flip-flops, the SRAM input drivers and the corridor's input registers. The drivers stand side by side, and a repair that resizes one can push
it into its FIRM neighbour, where no later legalization moves either. A probe of the antenna repair alone
on the stage's first global routes placed its 356 diodes PLACED and passed the check. A second probe on
the same database resized 20 FIRM ``sg13g2_nor2b_1`` drivers to ``sg13g2_nor2b_2``: legalization left
``Overlap check failed (20)`` and ``Padding check failed (20)``, and with the resized cells freed for it the
check passed. The repair stage legalizes in the same way, so it frees its resized FIRM cells too. Commit 1306d05
frees the FIRM core cells and the repair's cells for a legalization after the repair, then fixes the FIRM
ones again, and a failing check now prints its cells and leaves its database. Each attempt took about 52
minutes.

The third attempt passed the check. Its legalization after the antenna repair (307 cells added) moved
cells by 85.1 um in all and 13.4 um at most. The first global route had no overflow after 5 extra
iterations, with 6.90 m of wire (route-14: 7.00 m), and the stage repeated its earlier figures through its
three repair rounds. It ended at -1.142 ns, TNS -1,228.547 ns (route-14: -0.963 ns, -388.430 ns), on the
lookup's eviction path from ``cmp_bottom`` into the ``ev_ext`` and ``ev_pcol`` registers (28 levels,
all 300 listed paths within the lookup), where route-14's worst had been the labeler's root read
(``route-15/global_routing_paths.txt``).

Detailed routing reached 0 violations after six iterations (58,524, 33,534, 31,324, 1,137, 6, then 0),
``detailed routing run 1: 0 violations, 2786 s``, with 5.22 m of wire (route-14: nine iterations, 4,145
s, 5.29 m); ``route-15/detailed_routing.txt``. ``route-15/routed.png`` is its detailed routing database
drawn with flow/image.py (Metal5 wiring in red). The antenna stage
left 34, 1 and then 0 nets over the ratio, and its two reroutes ended with no violation (472 s and 400
s).

Repair stage
------------

The repair stage (flow/eco.tcl at 85270f7, 2,509 s) read the routed database's extraction, timed as
sign-off times it, at setup -0.808 ns (TNS -454.1 ns) in the func and bist modes, on the labeler, and
hold -0.001 ns at the fast corner in the func and scan modes, with 70 slew and 25 capacitance pins over
(route-12: -2.449 ns, TNS -136.1 ns). After its clock tree fixes the extraction read -1.607 ns (TNS
-556.2 ns, 2,282 endpoints) on the labeler's ``read_root_b[5]``. Its func setup repair reached -0.276 ns
on its estimates (137 cells resized, 53 buffers, 58 pin swaps), and 19 registers took a clock delay cell,
after which the repair read +0.048 ns; hold repair added 56 buffers in the func mode and 2 in the scan
mode. No FIRM cell was resized. The legalization of the 390 changed cells moved them 7,407.8 um in all
and 190.3 um at most. 233 cells were added and 925 nets routed again: detailed routing ended with 0
violations (545 s), and antenna repair left 14, 2 and then 0 nets. The stage's extraction after it read
setup -1.048 ns (TNS -16.9 ns), hold +0.041 ns, 35 slew and 23 capacitance pins.

The worst path, from the labeler's ``release_label[3]`` into ``done_last8[7]`` (10 levels), runs through a
``sg13g2_buf_1`` that the repair stage added (``fanout45972``, 1.471 ns), whose 8 loads lie between y =
1,486 and 2,219 um, and a ``sg13g2_buf_1`` from placement (``place34012``, 0.685 ns) whose one load, a
``sg13g2_nor3_1`` (1.790 ns), stands 476 um away: the cone of ``done_last8`` was placed in two places
about 500 um apart, and the repair's estimate of +0.048 ns did not hold once routed. Why the estimate
read so much better was not traced.

First final database and its sign-off
-------------------------------------

The final stage, ``make gds views`` and ``signoff run signoff/fcls_chip.toml -j 12`` on that database
(commit 6f88db4, before the sizing stage existed) ended SIGNOFF FAIL with 25 checks passed in about 45
minutes (``route-15/signoff_first.txt``). DRC (863 rules with the density deck, 2,690 s), LVS (23 items,
2,041 s), routing, antenna, IR drop (1.077% on VDD), power (139.7 mW), crossings, equivalence, the rtl
check (7 of 8 items: its one miss was the pending row of route-12's failure, since it now passes), gate-level
simulation, bench, coverage and mutants passed. Open or failed:

* slack: setup -0.945 ns at the slow corner on 33 of 22,989 endpoints (4.898 ns in all), the worst path
  above; hold met in every mode at every corner (+0.049 ns at the fast corner);
* electrical: 11 slew pins at the slow corner (bank 2's ``A_BIST_DIN[22]``, 0.728 ns against 0.595 ns)
  and 4 capacitance pins (``u_lookup.cmd_wdata[20]``, 348.2 fF against 300 fF);
* clocks: one clock pin at 156.04 ps at the typical corner, ``u_cluster_table.written_entry[1]``, behind
  the ``sg13g2_dlygate4sd3_1`` that the repair stage put in front of it;
* record: runs/signoff.csv still held release-1.0's figures.

The project's floorplan check failed on that database: it took every instance named ``u_pad_*`` as a pad,
and counted the repair stage's buffer beside the ``test_mode`` pad as a thirteenth north pad. It now takes
a pad by its LEF class (commit 5fc2a8e), and its failing-input copy swaps two north pads as well.

Sizing stage
------------

The sizing stage (flow/eco_size.tcl) takes the repaired, routed database and the repair stage's own
extraction of it. For the cells of each failing endpoint's worst path, and the drivers of pins over a
limit, it tries each stronger cell of the same function that fits in the free sites of the cell's own row
after filler and decap are taken out, and keeps the best one that gains total negative slack or an
electrical pin and loses nothing else; no other cell moves. On route-15 (commit fcbdf79, 1,898 s) it tried 730 cells of 117 failing
endpoints' paths in its first round, 192 in its second and 179 in its third, which sized none, then the
drivers of 39 pins over a limit, and sized 55 cells in all (``route-15/sized_cells.txt``), each in place
or shifted left by at most 2.88 um; the labeler's ``fanout45972`` found room for a ``sg13g2_buf_2`` only.
On the repair stage's extraction it read -1.048 ns (TNS -16.926 ns), 35 slew and 23 capacitance pins
before, and -0.406 ns (TNS -1.898 ns), 23 and 20 after, with hold +0.041 ns. The 140 nets of the sized
cells were routed again with 0 violations (493 s), and antenna repair left 4, 1 and then 0 nets. Its own
extraction then read setup -0.399 ns (TNS -1.954 ns), hold +0.040 ns, 23 slew and 20 capacitance pins
(the flow's Liberty files and slew count, not sign-off's). The worst path is now the cluster table's,
from ``execute_op[68]`` into ``written_entry[26]`` (38 levels), and the labeler's worst reads -0.023 ns
(``route-15/final_paths.txt``).

Final database and its sign-off
-------------------------------

The final stage, ``make gds views`` and ``signoff run signoff/fcls_chip.toml -j 12 --record`` on the
final database and GDS (commit fcbdf79, with the pending rows of this record's commit) ended SIGNOFF OPEN
with 26 checks passed (``route-15/signoff.txt``): DRC (863 rules with the density deck, 3,100 s), LVS (23
items, 2,454 s), routing (0 violations, 0 of 87,214 nets open), antenna, IR drop (1.077% on VDD, 0.897% on
VSS), power (139.7 mW), crossings, equivalence, rtl (7 of 7), gate-level simulation (24 runs), bench,
coverage (99.6% of lines, 99.2% of branches), mutants (26 of 30, 17 of 20), goals and the constraint
checks passed; the record check wrote its figures to runs/signoff.csv. Open:

* slack: setup -0.147 ns at the slow corner on 2 of 22,989 endpoints (0.264 ns in all), the cluster
  table's ``execute_op[68]`` into ``written_entry[26]``; +2.708 ns at the typical and +3.544 ns at the fast
  corner; hold met in every mode at every corner (+0.049 ns at the fast corner); recovery +1.376 ns,
  ``spi_miso`` +0.424 ns, ``spi_mosi`` +3.354 ns; the scan mode is met;
* electrical: 5 slew pins at the slow corner (bank 0's ``A_ADDR[0]``, 0.701 ns against 0.595 ns) and 2
  capacitance pins (``u_lookup.cmd_wdata[20]``, 348.2 fF against 300 fF), 1 capacitance pin at the typical
  corner;
* clocks: the same clock pin as before at 156.02 ps at the typical corner.

The project's own checks of ``make signoff`` all pass on the final database, each with its failing-input
run failing (``route-15/own_checks.txt``). ``route-15/final.png`` is the final database drawn with
flow/image.py.
