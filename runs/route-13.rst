route-13: synthesis with each unit's registers kept apart, and a placement with room beside each cell
=====================================================================================================

Route-13 is ``make final`` of the branch commits fc8b0a2 (synthesis), edbce65 and c6bed78 (placement), at
the Makefile's thread counts (8, and 12 for detailed routing), in a checkout of its own, on main's RTL (the
RTL of route-12). It stopped in its global routing stage with overflow. Its synthesis commit is in main as
1043d46; its placement commits are not. Report excerpts are in ``route-13/``. This record also holds the
trials on route-12's routed database that led to its placement change (trial-34), and the runs of sign-off's
rtl check on early databases that traced route-12's rtl failure.

Sign-off's rtl check on route-12
--------------------------------

Route-12's final netlist failed sign-off's rtl check (runs/route-12.rst). Its ``equiv`` check, run on its
own on route-12's final database (a folder of its own), passed 6 of 6 items in 41 s: the final netlist
matches the synthesized one, so the failure lies between the RTL and synthesis. The rtl check run on
route-12's floorplan and scan databases (each through a copy of the sign-off configuration that names
that database, in folders of their own) failed as on the final database: 3,623 of 10,602 registers not
proved, with the same 24 registers found to differ.

Route-12's synthesis had merged equal registers of different units, which the RTL keeps apart (opt_merge
joins cells of equal type and inputs):

- the five FIFOs' reset synchronizers (``u_wr_reset``, ``u_rd_reset``) with each other and with the
  receivers' own (``u_core_side_reset``, ``u_port_side_reset``), since each samples the same reset on
  the same clock under the same reset: 32 flip-flops of the RTL had no flip-flop of their own in the
  netlist;
- the four receivers' samplers of the shared ``rx_frame`` (``frame_in``), three of them into receiver 0's.

It had also recoded the serializer's 2-bit beat count (``beats_left``) as a state machine.

The rtl check of a trial synthesis that keeps only the synchronizers' flip-flops apart (on its floorplan
database) proved the FIFOs and the record queue SRAM's inputs, and still failed 2,311 registers: the beat
counts of receivers 1 to 3 and the serializer's, and what they feed. Commit fc8b0a2 keeps the
synchronizers' flip-flops and the frame samplers apart (``keep`` on their cells, 78 cells) and recodes no
state machine. On route-13's floorplan database the rtl check passed, 7 of 7 items in 346 s; 32 of
34,455 compare points (the receiver FIFOs' words, which have no reset) rest on its 20,000 random cycles.

Synthesis
---------

.. list-table:: Synthesis (``build/flow/1_synth_cells.txt`` of each run)
   :header-rows: 1

   * - Run
     - Logic cells
     - Logic area (um²)
     - Flip-flops
     - Floorplan utilization
   * - route-12
     - 68,844
     - 1,063,020
     - 10,969
     - 0.638
   * - route-13
     - 68,891
     - 1,066,814
     - 10,987
     - 0.641

Room beside each cell: trial-34 on route-12's routed database
--------------------------------------------------------------

Route-12's repair stage read +0.012 ns on its own estimates after its last setup round, and -1.422 ns on
the extraction after routing. Trial-34 ran that stage's repairs again on route-12's routed database
(route-12's build folder, read only; main's flow at 17c00c3, scripts of the trial outside the tree, 3 and
4 threads, each in a folder of its own) and timed the result after each step, with placement estimates for
the nets that the steps changed:

- As the stage does it, new and resized cells legalized with every other cell held: 282 cells moved, the
  farthest 199.3 um (a ``sg13g2_buf_4`` that setup repair had added, then an ``sg13g2_a21oi_2`` 199.0 um,
  an ``sg13g2_nor2_2`` 195.3 um), and the setup slack read -1.720 ns after legalization.
- With every cell free to move at most 40 um by 20 um, legalization failed (DPL-0036).
- Repair again after each legalization: -1.720 ns after the first legalization; the next setup repair
  reached -0.672 ns and its legalization took it back to -1.705 ns; the repair after that reached
  -0.269 ns, and the trial was stopped there.
- The 50 um squares around two of the moved gates held 98.7% and 91.8% standard cells; of the 780 such
  squares whose rows cover half or more, 220 were 90% full or more after route-12's routing stage, against
  47 after route-13's placement stage (below). The repairs of the clock tree and global routing stages
  fill the rest.
- A second pass of the repair stage on route-12's repaired database stopped in its first setup repair
  with GRT-0703 (no segment of a net's routing at a pin), with and without the ``test_mode`` buffer of
  eco-05.
- Legalization with every cell but the clock tree's free within 20 um by 8 um, falling back to the held
  legalization where that fails (a trial commit on a branch, d7f5b64): on route-12's routed database the
  small window failed, and after the fallback (633 cells moved, the farthest 149.1 um) the placement check
  found 324 overlaps, and the stage stopped when the re-legalization failed too (DPL-0036). None of this is
  in main.

Placement
---------

Route-13's placement stage (commits edbce65 and c6bed78) legalized each cell with one site of room to its
right (``set_placement_padding -global -right 1`` around both of the stage's legalizations), and checked
legality without it, since 1,077 cells could not be given the room. A first start without the room (on
fc8b0a2) had been stopped in the clock tree stage; its placed database is the "without" row.

.. list-table:: Detailed placement (``4_place_summary.txt``), func mode, slow corner
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cells, area (um²)
     - Placed utilization
     - HPWL at the first legalization
   * - route-12
     - -0.156
     - -0.410
     - 87,365, 1,390,402
     - 0.727
     - 3.96 m
   * - route-13 without the room
     - -0.602
     - -56.166
     - 87,835, 1,409,370
     - 0.737
     - 4.21 m
   * - route-13
     - -0.392
     - -102.035
     - 87,733, 1,403,720
     - 0.734
     - 4.28 m

Route-13's global placement ended at 4.00 m of HPWL against route-12's 3.75 m, with the lookup's compare
stage into its event registers worst (``cmp_bottom`` to ``ev_prow``, 39 to 41 levels), which route-12's
netlist did not have among its worst. Both placed utilizations are over the floorplan check's 0.73.

Clock tree and global routing
-----------------------------

The clock tree stage ended at -0.742 ns (TNS -228.2 ns) on the same compare stage, with 90,901 cells of
1,530,780 um² (route-12: -0.073 ns, 1,502,742 um²). The first global route took all 100 of its extra
iterations and ended with 41 overflowing edges (Metal2 9, Metal3 13, Metal4 3, Metal5 16), 37 of them in
the square from 800 to 900 um in x and 1,100 to 1,400 um in y, and 8.36 m of wire (route-12: 6.81 m, no
overflow after 5 extra iterations). The stage stops on overflow (GRT-0116), and the run ended there.

What follows
------------

The room beside each cell cost more wire than the placement could spare with this netlist, and it is not
in main. The synthesis of fc8b0a2 went on, with the serializer's beat count the only register kept out of
state machine recoding (8b08fca, in main as 25366f4), as route-14 (runs/route-14.rst).

