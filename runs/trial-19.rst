trial-19: each bank's own logic in front of its pins, three attempts
====================================================================

Route-08's repair stage ended on bank 6's neighbour flag, whose cone the placer had drawn behind banks 5
and 6 (``route-08.rst``). A count on route-08's global placement found, of each bank's combinational cells
whose outputs reach only that bank's flip-flops and macro, 236 of bank 6's 350 behind its macro pair, 149
of bank 0's in the middle strip below its channel and a few of the others behind theirs. Trial-19 tried
to hold a bank's own cells in its channel, on trial-18's flow (corrected wire estimates, chains taken out)
with main's repair stage. Branch trial-19 holds each attempt as a commit. None is merged.

A bank's own cells are, in all three attempts, its flip-flops (the instances under its ``g_bank``
hierarchy, the fixed read capture and input driver cells left out) and the combinational cells whose
outputs reach, through combinational cells, only those flip-flops and the bank's macro: about 420 cells
a bank after global placement.

Attempt 1: moved after global placement
---------------------------------------

Commit 22822a3, 8 threads, trial-18's databases up to the power grid. After global placement each bank's
own cell that lay across the macro edge from its channel, within the column's width, was mirrored into
the channel (as far in front of the pin edge as it lay behind the stack) and left to detailed placement.
It moved 300 of bank 6's cells, 34 of bank 7's and 13 others.

Detailed placement read -2.178 ns on bank 6's ``near`` flag (17 levels from bank 6's read capture
register). Its cone now stood in the channel, but spread over it as the mirrored places were, with nets of
50 to 71 fF between the cone's gates. Trial-18 (3 threads, no move) read +1.539 ns on the same endpoint
after placement, though its global placement differs by the thread count too. The clock tree stage began
its repair at -15.232 ns on bank 6's logic, and the run was stopped there. That figure was not traced.

Attempt 2: placement regions
----------------------------

Commit 0349c88: before global placement, each channel got a placement region (the channel from the
column's outer edge to 100 um into the middle strip, a halo from the macros) holding the two facing
banks' own cells. The global placer read each region as::

  [INFO GPL-0015] Region area:                 70862.342 um^2
  [INFO GPL-0017] Fixed instances area:        90720.000 um^2
  [INFO GPL-0019] Utilization:                  -104.244 %

with ``GPL-0302`` (target density too low for the free area) for each, and after 760 iterations the
regions' overflow stood at 4.55. The run was stopped.

Attempt 3: moved, then drawn together
-------------------------------------

Commit 0ea9d86: the move of attempt 1, then ten rounds in which each moved cell goes to the weighted mean
of its nets' other pins (nets of up to 16 pins), held inside its channel. On route-08's global placement
this put bank 6's cone in the rows in front of its pins (y = 1,206 to 1,215 um).

Attempt 3 (run trial-19c) and its baseline, trial-18's flow unchanged (run trial-19b0), ran from
synthesis to detailed placement at 4 threads each, in builds of their own. Each placed database was then
routed globally by a probe script, without repair: the global routing stage's layer adjustments (0.3 on
Metal2 to Metal5), 100 congestion iterations, timing on the global routes' parasitics in the func mode.

.. list-table:: Attempt 3 against trial-18's flow, 4 threads, corrected wire estimates
   :header-rows: 1

   * - Figure
     - trial-19b0 (trial-18's flow)
     - trial-19c (attempt 3)
   * - cells moved (banks 0 to 7)
     - none
     - 1, 0, 3, 4, 2, 0, 121, 54
   * - detailed placement: WNS, TNS
     - -0.437 ns, -18.0 ns
     - -0.931 ns, -3.1 ns
   * - worst group at detailed placement
     - cluster table
     - receiver 1's FIFO flag from the core (one endpoint)
   * - bank 6's ``near`` flag, detailed placement
     - +1.061 ns
     - +1.203 ns
   * - bank 6's ``sweep_addr[7]``, detailed placement
     - +1.416 ns
     - +0.064 ns
   * - global routes without repair: WNS, TNS
     - -1.081 ns, -195.0 ns
     - -2.031 ns, -320.5 ns
   * - worst endpoint on the global routes
     - bank 6's ``sweep_addr[7]``
     - bank 6's ``sweep_addr[7]``
   * - cells, area after placement
     - 83,753, 1,372,862 um²
     - 83,896, 1,375,342 um²

On the global routes both ended on bank 6's sweep address, from its read capture register. Its path's
cells by place after detailed placement:

* trial-18's flow: the capture register stands at y = 1,210 um in front of bank 6's pins, eight gates of
  the cone at y = 903 to 918 um behind banks 5 and 6, six at y = 1,232 to 1,255 um, and the last six and
  the ``sweep_addr`` register itself behind the pair again. The path crosses the pair three times, each
  crossing a net of 69 to 83 fF.
* attempt 3: the register and 18 of the path's 20 gates stand in the channel, but a ``nand2`` and an
  ``a21oi`` stay behind the pair at y = 892 um, so the path still crosses it twice. Neither is one of bank
  6's own cells by the rule above: bank 6's read capture registers also feed the BIST controller's compare,
  which lies outside the bank, so gates on that word's cone reach other flip-flops too.

What this shows: bank 6's logic lies behind banks 5 and 6 in every placement of these runs, and the worst
paths on the global routes are its own. Moving a bank's cells by their outputs alone leaves the gates that
its read word shares with the BIST compare behind the macros, and the paths then cross the pair more
often, not less. The placer's regions did not converge. The BIST compare at each macro (trial-16, not
merged) would leave the read word's cone to the bank alone; a placement that sees the macros as routing
obstacles was not available here.
