Route-17: the RTL of a22f3b8 through global routing, with new layer adjustments
===============================================================================

Route-17 is ``make signoff`` at the Makefile's thread counts (8, and 12 for detailed routing) in a
checkout of main, on the RTL of commit a22f3b8, with the global routing stage of commits ba940c5 (0.2 of
the tracks kept on Metal4 and Metal5 in place of 0.3) and 306bc38 (the rebuffer chains taken out with no
incremental session open). Every other stage is that of trial-36 (flow of 700ce63). When these records
were written, the second attempt at the global routing stage was still in its repair rounds: the run has
no global routing database yet, no detailed routes and no sign-off, and route-16 stays the last finished
layout.

Synthesis, floorplan, placement and clock tree
----------------------------------------------

Every stage up to the clock tree stage wrote the same summaries as trial-36 (runs/trial-36.rst): 70,569
logic cells and 11,170 flip-flops, 1,425,249 um² placed (0.745 of the free core area, over the floorplan
check's 0.74), +0.018 ns at detailed placement, and -1.023 ns (TNS -9.682 ns) with hold +0.051 ns after
the clock tree stage, on 92,292 cells and 1,537,969 um². The placement and clock tree stages ran three
times in this session, since a change to flow/rebuffer_chains.tcl, later undone, changed their inputs'
hash; each time the summaries were the same.

First global route
------------------

With 0.3 kept on Metal2 and Metal3 and 0.2 on Metal4 and Metal5, the first global route of the same
clock tree database ended with no overflow after 14 extra iterations (3 min 47 s), where trial-36's kept
41 gcells over after 79:

::

  Metal2          707566        254001           35.90%             0 /  0 /  0
  Metal3          838532        257989           30.77%             0 /  0 /  0
  Metal4          847970        155764           18.37%             0 /  0 /  0
  Metal5          980364        128687           13.13%             0 /  0 /  0
  Total          3374432        796441           23.60%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 7770333 um

That is 7.77 m of wire (route-16: 7.45 m). The bank nets routed 1.26 to 1.75 times their placement
estimate (route-16: 1.07 to 1.41), bank 7's the longest. On these routes, before any repair, the stage
read setup -3.966 ns (TNS -1,903.8 ns), the labeler's worst at the same -3.966 ns, and hold -0.181 ns.
The slew and fanout repair then added 222 buffers.

First attempt: a crash in the global router
-------------------------------------------

Round 1 read func setup -5.262 ns on the global routes. Its setup repair (173 buffers, 214 cells
resized, 114 pin swaps) ended at -1.165 ns on its own estimates, with the worst at bank 6's ``near``
register, and left 102 rebuffer cells in chains. ``remove_buffers`` on them, in an incremental session of
their own as the stage then did, stopped OpenROAD with a segmentation fault:

::

  rebuffer cells in chains: 102
  Signal 11 received
   2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# odb::dbNet::destroy(odb::dbNet*) in /usr/local/bin/openroad.bin
   4# odb::dbNet::mergeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

Two probes on the clock tree database, not kept, followed. ``remove_buffers`` on 36 cells of buffer pairs
from synthesis, in an incremental session after the first global route, did not crash, so not every merge
in a session crashes, and the cause inside the router was not found. Taking the cells out by hand (loads
moved to the input net, cell and output net destroyed) in a session stopped the repair that followed with
EST-0104 (inconsistent parasitics state), with the global routes' parasitics loaded. Commit 306bc38 takes
the chains out with no incremental session open, legalizes, and routes the whole chip again from the
start before the hold repair's session.

Second attempt
--------------

The second attempt took the 102 cells out without a crash. Its setup repair without buffering read
-1.825 ns at its start and -2.535 ns at its end on its own estimates, the chip was routed again, and hold
repair added 59 buffers. The round's report on the global routes after it then read func setup -12.718
ns. The cause of that loss was not traced: neither the paths nor whether it comes from the chains' long
nets, the second full route or the hold buffers was looked at, since no database of that point is saved.
The legalizations in that round moved cells far: 31,628 um in all and up to 344 um after the setup
repair, 3,174 um and up to 134 um after the chains were taken out, and 41,654 um and up to 309 um after
the hold repair. In the scan mode's turn of round 1, hold repair added 268 buffers, and their legalization
moved cells 123,511 um in all, up to 528 um, with 3% more half-perimeter wire. Whether these moves cause
the loss was not checked. The incremental global route after that legalization had run for more than 40
minutes without a report when these records were written (the whole first attempt took 38 minutes to
reach its crash), and the stage's later rounds had not begun.

The run was stopped there, at the session's end.

Cause of the loss
-----------------

A replay of round 1 in func from the stage's unrepaired database, with the same commands at 8 threads,
reproduced every figure above (-5.262 ns at the round's start, -1.165 ns after the setup repair, moves of up
to 344.3 and 309 um, -12.718 ns and hold -0.476 ns in the round's report) and saved a database after each
step. Timed on the global routes of each saved database, setup read -5.393 ns at the round's start,
-7.377 ns after the setup repair's legalization and incremental route, -7.753 ns after the chains were
taken out and the chip routed again, and -12.885 ns after the hold repair's legalization. So the figure is
not an artefact of the parasitics being written and read back, and the chain removal cost about 0.4 ns.

The legalizations did the rest. Bank 6 lies at y 1077 to 1196 um and bank 7 at 1353 to 1472 um, and the
SRAM column ends about 5 um from the core's east edge, so wire between the two sides of a bank goes around
its west end. With the stage's vertical window of 400 um, 25 cells of bank 6's neighbour test moved from
the channel between banks 6 and 7 to y 900 to 940 um (below bank 5) or 1490 to 1520 um (above bank 7) after
the setup repair, and 17 more after the hold repair. The worst path then ran from ``bank_bist_dout[47]``
into ``g_bank[6].u_rowbuf.near`` through an ``sg13g2_inv_2`` moved from y 1228 to 941 um, now driving
0.473 pF, and an ``sg13g2_a21oi_1`` driving 0.418 pF with a 5.357 ns slew, arriving at 22.656 ns against
9.938 ns required. The repair never saw these wires, because legalization does not update parasitics.
The hold repair also worked on placement estimates, since the full global route after the chains left
every net, the clock nets too, without global-route parasitics, so it ended at +0.050 ns on its own view.

Commit 2f0a552 legalizes the repairs' cells within 100 um up and down, less than an SRAM's height (118.78
um), with the old window as the fallback, and gives the hold repair the new routes' parasitics. A probe of
round 1 in func with both, from the database after the slew repair routed afresh (round start -3.941 ns),
read -3.889 ns setup and +0.050 ns fast hold after the round, and moved cells at most 137 um after the
chains and 141 um after the hold repair (up to 390 um along the channel after the setup repair). Its
control with the old window did not finish its incremental route within 50 minutes, so the two figures
are not like for like. Route-18 (runs/route-18.rst) is the first run with this stage.

