route-04: bus ports, timing repair on the global routes, five routing iterations
================================================================================

Run route-04 took the frozen RTL (the files of commit 4b6a5be, unchanged since, in the checkout that ran the
flow) from synthesis to the GDS and a whole
sign-off run, at 8 threads and 12 for detailed routing. The flow changed from route-03 in six places, each
from a report of route-03 or of a trial on its databases:

- Synthesis keeps the RTL's bus ports. Yosys ``splitnets -ports`` had left each bus bit as an escaped
  port of its own, and sign-off's gate-level simulation, power and IR drop stopped on them.
- The flow's constraints keep hold on shift paths between clocks, which sign-off's functional mode times
  (route-03: -1.205 ns at the slow corner from rx0_data to a row buffer's scan input).
- The global-route stage repairs setup and hold in three rounds on the global routes' own parasitics,
  written as SPEF and read back over placement estimates, so that only changed nets are estimated afresh.
  A trial on route-03's global-route database took WNS from -9.03 ns to -3.92 ns in one round.
- Detailed routing runs five iterations at 12 threads, where route-03 ran two at 8.
- The final stage gives IOVDD and IOVSS block pins on their pads' TopMetal2 supply pin at the bond pad's
  edge, three pads each, since the grid check wants every supply net fed.
- The configuration lists the SPI's raw reset and the FIFOs' cross resets as crossings and drops the
  core_hold entry, which matched nothing. A crossings run on route-03's final netlist passed all 18 items.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Labeler pass (ns)
     - Cells
   * - detailed placement
     - +0.150
     - 0.000
     - +0.044
     - +0.177
     - 73,580
   * - clock tree
     - +0.006
     - 0.000
     - +0.043
     - +0.185
     - 76,122
   * - global routes, before repair
     - -8.016
     - -4,108.2
     - -0.887
     - -0.945
     - 78,501
   * - global routes, after three repair rounds
     - -6.375
     - -271.2
     - +0.005
     - -0.222
     - 79,587

Synthesis without ``splitnets -ports`` gave 61,076 logic cells (route-03: 61,214) and the same outline at
53.0% utilization. The floorplan check passes all 14 items on the placed database (six chains of 1426 and
1427 flip-flops).

Global routing
--------------

With 0.3 on every layer the global route converged after 27 extra iterations (12 minutes) with no
overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          708190        254924           36.00%             0 /  0 /  0
  Metal3          838377        291833           34.81%             0 /  0 /  0
  Metal4          711473        148906           20.93%             0 /  0 /  0
  Metal5          831400        166584           20.04%             0 /  0 /  0
  Total          3089440        862247           27.91%             0 /  0 /  0

A second global route of the same clock-tree database with 0.65 on Metal2, 0.5 on Metal3 and 0.15 above
had not converged after 41 extra iterations (about 35 minutes) and was stopped, as in route-02.

The repair rounds read, at their start, WNS -7.984 ns with hold -0.887 ns (after slew repair), -7.640 ns
with hold +0.053 ns, and -5.887 ns. Each round's setup repair ended well above its start on placement
estimates, and routing the changed nets again gave back most of it: the nets it sized or buffered are long
wires that placement estimates read short. The worst paths left run from the timebase's crossing count
(``u_core.crossing``) through 17 to 25 levels to bank 5's sweep address and state
(route-04/paths_global_route.txt): the RTL takes the count to all eight banks' sweep logic in the same
cycle, and bank 5 lies across the SRAM rows from the timebase.

Detailed routing
----------------

Decap and filler went in before routing as in route-03. Detailed routing at 12 threads took 1 hour 26
minutes, 5 of them for pin access::

  iteration   violations   time
  0               56,357   32 min 47 s
  1               31,701   23 min 27 s
  2               30,441   20 min 10 s
  3                  957    8 min 13 s
  4                   13    1 min  3 s

  Viol/Layer      Metal2
  Metal Spacing        7
  Short                6

The first three iterations read as route-03's two did, and the fourth cleared 97% of what was left: route-03,
stopped after two iterations, had not reached the point where the router converges. Four of the six
shorts are signal wires against VDD or VSS on Metal2, at (1345.4, 937.3), (1383.3, 1122.5) and (1269.5,
1194.3) um; the rest lie in the lookup's band north of bank 2 (775 to 790 um, 2205 to 2209 um). The
routed wiring is 6.37 m long (Metal2 1.71 m, Metal3 2.14 m, Metal4 1.30 m, Metal5 1.22 m) with 659,330
vias. The antenna check after routing finds 55 nets (61 pins) over the ratio; antenna repair after
routing is not in this run.

Final database, GDS and own scripts
-----------------------------------

The final stage cut 160 follow-pins at the SRAMs, left the 32 that feed the sliver west of the cluster
table joined through it, removed 32 empty pieces east of the record queue, and gave IOVDD and IOVSS a
block pin on each of their three pads. Its own timing on extracted parasitics reads WNS -14.560 ns, TNS
-9,422.9 ns, hold -0.529 ns and labeler pass -3.559 ns, with 150,904 cells including decap and filler. The
worst path (route-04/paths_final.txt) runs from the lookup's bank word register bank_word[72] to bank 5's
sweep address, where one a221oi_1 takes 10.2 ns to drive its routed load: the global-route repair sized and
buffered on estimates that the extracted wires exceed by far (-6.375 ns there). The GDS stage merged the
kit's cells, 68 bond pads, the seal ring and the tiled fill in 163 seconds.

The project's own scripts on the final netlist and database (logs and reports in route-04/)::

  chain 0 to 5: 256 bits after exactly 1427, 1427, 1427, 1427, 1426 and 1426 cycles   SCAN PASS
  macros 0 to 9 pass                                                                  BIST PASS
  XPROP PASS
  ir_drop_VDD: 5.41 mV, 0.501% of 1.08 V    ir_drop_VSS: 6.92 mV, 0.641%   (scan shift, 45.23 mW core)
  spare_share: 1540 free spare gates are 1.93% of 79669 instances
  spare_distance: worst cell 137.8 um (|dx| + |dy|) from its group
  fill: 0 empty core sites
  floorplan: 14 of 14 items pass (0.650 placed utilization without decap and filler)

Each failing-input run (two chains swapped, a stuck SRAM bit, the spi_miso flip-flop without its reset, ten times the scan
load, too few and too distant spares, a removed filler, a macro turned R180) failed as it must. The
floorplan check first stopped on this database, as it had on route-03's, and was mended in this pass.

Sign-off
--------

SIGNOFF_RESULT

Next steps
----------

- Cut the rows at the macros and their halos before the grid, so that follow-pins, decap and filler stay
  off the SRAMs and their edges; the final stage's cut of the rails then goes, and the rows against the
  SRAMs' edges get rails that the grid feeds.
- Register the crossing count and the bank words near each bank's sweep logic (an RTL change, with this
  run's paths as its reason), or place the sweep logic of each bank beside its producers.
- Repair hold in the scan mode as well, and give the functional constraints an exception for the shift
  paths from rx0_data into the scan inputs, which sign-off's functional mode times across clocks.
- Find why the hold repair stage on the routed database stops at its first repair with EST-0104
  (inconsistent parasitics state) on this run's database, also with the extraction in a session of its
  own, and repair antennas after detailed routing.
- Draw the core supply pads' TopVia2 arrays after the kit's via rule, and bring the clock tree's slew at
  the typical corner under 150 ps.
