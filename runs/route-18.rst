Route-18: the RTL of b81f9b0 through the clock tree, stopped in global routing
==============================================================================

Route-18 is ``make route_global`` at the Makefile's thread count (8) in a checkout of main, on the RTL of
commit b81f9b0 with the flow of commit 2f0a552: the stages of route-17 (runs/route-17.rst), with the global
routing stage's repairs legalized within 100 um up and down and the hold repair given the new routes'
parasitics. Every stage ran from synthesis on. The global routing stage stopped in its slew and
capacitance repair with routing congestion, so the run has no global routing database, no detailed routes
and no sign-off, and route-16 stays the last finished layout.

Synthesis, placement and clock tree
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-17 (RTL of a22f3b8)
     - Route-18 (RTL of b81f9b0)
   * - synthesis
     - 70,569 logic cells, 1,095,246 um² (11,170 flip-flops)
     - 72,385 logic cells, 1,117,195 um² (11,422 flip-flops)
   * - global placement, setup
     - -0.810 ns
     - -0.888 ns
   * - detailed placement, setup and hold
     - +0.018 ns, +0.044 ns
     - +0.032 ns, +0.047 ns
   * - placed area, share of the free core area
     - 1,425,249 um², 0.745
     - 1,451,339 um², 0.758
   * - clock tree stage, setup (TNS) and hold
     - -1.023 ns (-9.682 ns), +0.051 ns
     - -2.193 ns (-16.849 ns), +0.050 ns
   * - cells and area after the clock tree stage
     - 92,292, 1,537,969 um²
     - 94,222, 1,569,445 um²

The timebase's 320 marks for owed closes account for most of the 21,949 um² of logic and the 252
flip-flops that synthesis added. The six scan chains hold 1,903 and 1,904 flip-flops with nine lockup
latches. The floorplan check on the placed database reports ``FAIL utilization_placed: 0.758 after
placement and repair, at most 0.74 (open, in signoff/pending)``.

After the clock tree stage the worst paths run from the cluster table's ``complete_held`` register into
``written_entry[25]`` to ``[28]`` (-2.193 to -2.156 ns, 32 logic levels) and into the table SRAM's data
pins (down to -1.230 ns). The next 242 endpoints are the timebase's marks, at up to -0.102 ns, from
``closed[0]`` into ``due_at_start[188]`` through 43 logic levels: the step's distance from the newest
closed crossing, a 14-bit subtraction, is compared with each mark's index in the same cycle.

First global route
------------------

The first global route ended with no overflow after 40 extra iterations in 25 min 35 s (route-17: 14
iterations, 3 min 47 s):

::

  Metal2          707566        264694           37.41%             0 /  0 /  0
  Metal3          838532        269778           32.17%             0 /  0 /  0
  Metal4          847970        182623           21.54%             0 /  0 /  0
  Metal5          980364        145209           14.81%             0 /  0 /  0
  Total          3374432        862304           25.55%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 8358760 um

That is 8.36 m of wire (route-17: 7.77 m). The bank nets routed 1.13 to 1.59 times their placement
estimate, bank 2's the longest and bank 7's next at 1.57 (route-17: 1.26 to 1.75). On these routes, before
any repair, the stage read setup -10.852 ns (TNS -2,697.8 ns), the labeler's worst at the same -10.852
ns, and hold -1.852 ns, against -3.966 ns, -1,903.8 ns and -0.181 ns for route-17. The worst paths at this
point were not read.

Slew and capacitance repair
---------------------------

The slew and capacitance repair, which reroutes its changed nets incrementally, ran for 1 h 31 min and
stopped OpenROAD with:

::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  Error: route_global.tcl, 49 GRT-0232

Its congestion report lists three gcells one track over on horizontal layers (capacity 23, usage 24), all
at x 511.2 to 518.4 um and y 1216.8 to 1324.8 um. Their nets are the labeler's ``last`` and ``done_last8``
bits, bank BIST outputs (``bank_bist_dout[167]`` to ``[175]``), three clock nets of ``clk_core`` and repair
buffers. The repair's own progress lines were not printed before the stop, so how many cells it had
changed is not known. The stage's stamp and the unrepaired database are kept in the build folder; the
run was not started again in this session.

Not done
--------

The repair rounds, antenna repair, detailed routing, the later stages and sign-off did not run. The
worst paths on the first global routes, the cause of the -10.852 ns and the congestion's cause were not
read. The placed utilization of 0.758, higher than route-17's 0.745, is the first suspect for both, and
it was not tested.
