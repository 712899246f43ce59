route-04: bus ports, timing repair on the global routes, five routing iterations
================================================================================

Run route-04 took the frozen RTL (commit 4b6a5be, unchanged since) from synthesis to the GDS and a whole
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

ROUTE_RESULT

Final database, GDS and own scripts
-----------------------------------

FINAL_RESULT

Sign-off
--------

SIGNOFF_RESULT

Next steps
----------

NEXT_STEPS
