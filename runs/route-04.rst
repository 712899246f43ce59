route-04: bus ports, timing repair on the global routes, five routing iterations
================================================================================

Run route-04 took the frozen RTL (the files of commit 4b6a5be, unchanged since, in the checkout that ran
the flow) from synthesis to the GDS and a whole sign-off run, at 8 threads and 12 for detailed routing.
The flow changed from route-03 in seven places, each from a report of route-03 or of a trial on its
databases:

- Synthesis keeps the RTL's bus ports. Yosys ``splitnets -ports`` had left each bus bit as an escaped
  port of its own, and sign-off's gate-level simulation, power and IR drop stopped on them.
- The flow's constraints keep hold on shift paths between clocks, which sign-off's functional mode times
  (route-03: -1.205 ns at the slow corner from rx0_data to a row buffer's scan input).
- The global-route stage repairs setup and hold in three rounds on the global routes' own parasitics,
  written as SPEF and read back over placement estimates, so that only changed nets are estimated afresh.
  A trial on route-03's global-route database took WNS from -9.03 ns to -3.92 ns in one round.
- Detailed routing runs five iterations at 12 threads, where route-03 ran two at 8.
- The final stage cuts the Metal1 follow-pins at the SRAMs, which they crossed (route-03's DRC and LVS
  markers inside and at the edges of the macros).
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

The first two iterations read as route-03's did (54,372 and 31,404), and the third little better; the
fourth cleared 97% of what was left and the fifth all but 13. Route-03, stopped after two iterations, had
not reached the point where the router converges. The six shorts are three signal nets against VDD or VSS
on Metal2, two markers each, at (1345.4, 937.3), (1383.3, 1122.5) and (1269.5, 1194.3) um; the spacing
markers lie at the second of these and in band N between banks 0 and 2 (775 to 790 um, 2205 to 2209 um).
The routed wiring is 6.37 m long (Metal2 1.71 m, Metal3 2.14 m, Metal4 1.30 m, Metal5 1.22 m) with
659,330 vias. The antenna check after routing finds 55 nets (61 pins) over the ratio; antenna repair
after routing is not in this run.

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

Each failing-input run (two chains swapped, a stuck SRAM bit, the spi_miso flip-flop without its reset,
ten times the scan load, too few and too distant spares, a removed filler, a macro turned R180) failed as
it must. The floorplan check first stopped on this database, as it had on route-03's, and was mended in
this pass.

Sign-off
--------

The whole run (``signoff run signoff/fcls_chip.toml -j 8 --record``, patience 3) on the final database
and GDS took 77 minutes, DRC the longest at 75. It ended SIGNOFF FAIL with 18 checks passing: gatesim,
power and parasitics failed only on their pending rows, under which nothing failed any more, and those rows
are gone; routing, antenna, ir, drc, lvs, slack, clocks and electrical failed on pending items, whose rows
now carry this run's figures. It wrote 15 figures to runs/signoff.csv. Its excerpt is
route-04/signoff_whole.txt. Against route-03's whole run:

.. list-table::
   :header-rows: 1

   * - Item
     - route-03
     - route-04
   * - setup, func, slow (ns)
     - -19.988
     - -16.495
   * - hold, func, fast / slow (ns)
     - -0.140 / -1.205
     - -0.293 / -0.682
   * - hold and removal, scan, slow (ns)
     - -3.817 / -3.048
     - -4.093 / -4.800
   * - gate-level runs on both netlists
     - could not bind
     - 22 of 22 pass
   * - workload power
     - not run
     - 124.3 mW (clock 54.6 mW), 165 us of workload
   * - workload IR drop, VSS / VDD
     - not run
     - 2.149% (limit 1.6%) / within the limit
   * - crossings, grid
     - 12 of 16, 9 of 11
     - all pass
   * - router markers, shorts
     - 31,404 in the flow, 9,114 shorts
     - 13, 3 shorts with VDD or VSS
   * - antenna nets
     - 34
     - 55 (worst ratio 628.46, a clock leaf net)
   * - clock-pin slew at typical
     - 417.52 ps on 503 pins
     - 710.47 ps on 473 pins
   * - DRC M1.b / M1.e
     - 80,654 / 25,452
     - 11,875 / 3,462
   * - LVS faults at the SRAMs' edges, shorts
     - 177,451, 3,324
     - 22,945, 2

The remaining M1.b, M1.e and LVS edge faults lie on the cluster table, which the 32 rails of the sliver
still cross. The well and implant markers (859) sit against the SRAMs' edges where filler and decap stand,
TV2.a and TV2.b on one core supply pad's strap, and the Metal2 to Metal5 coverage rules fail in 33 windows
of 800 um. The routing check also lists the 52 signal ports on TopMetal2: each sits on its pad's bond-pad
pin, while no routed wire runs above Metal5. The functional mode's setup at the typical and fast corners
misses by 8.6 ns on paths from rx0_data into scan inputs across clk_port and clk_core, whose hold the flow
now repairs and whose setup no exception covers. The scan mode's misses grew, since the flow still times
the functional mode alone.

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
