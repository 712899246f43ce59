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
