trial-07: hold exceptions kept between clocks
=============================================

Run trial-07 took the RTL at commit 4b6a5be, the same RTL as trial-06, through the whole flow to detailed
placement at 8 threads, with the constraints of commit 9971fad. The early sign-off run on trial-06's
database had noted three hold false paths in the functional SDC that also covered paths inside one
clock::

  not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false
  paths inside one clock, at constraints/func.sdc:81, constraints/func.sdc:89, constraints/func.sdc:97

They were the hold exceptions to the reset synchronizers' clears, from the FIFO words and from the SPI
request words. The FIFO and request words feed back on their own clock through their hold multiplexers,
and the core soft reset register clears the core's own reset synchronizer, so those paths lost a real
check. Each exception now names the reading clock, or the synchronizer's domain by name, and the paths
inside one clock are timed as usual. Synthesis merges equal synchronizers, so the FIFOs' cross resets
appear under the names of the first receiver's writer reset (clk_port) and its core-side reset
(clk_core); the constraints name those and fail on a name that matches nothing.

Results
-------

The early run on trial-07's scan database passes lock, sdc (34 of 34), constrained (26 of 26) and
exceptions (3 of 3) with no note on unproved exceptions (trial-07/early.txt).

Placement and timing are those of trial-06 to the picosecond, since no path that the change brought back
under a check was near its limit.

.. list-table:: Before and after (slow corner setup, fast corner hold, ideal clocks)
   :header-rows: 1

   * - Figure
     - trial-06
     - trial-07
   * - WNS at detailed placement
     - -0.084 ns
     - -0.084 ns
   * - TNS at detailed placement
     - -0.364 ns
     - -0.364 ns
   * - hold, fast corner
     - +0.049 ns
     - +0.049 ns
   * - labeler pass
     - +0.281 ns
     - +0.281 ns
   * - cells after placement and repair
     - 72,053
     - 72,053

The worst paths are the lookup's eviction-buffer writes described in trial-06. Not checked in this run:
the clock tree, routing, extraction and anything after them.

.. figure:: trial-07/placed.png
   :width: 50%

   trial-07: the placed chip.
