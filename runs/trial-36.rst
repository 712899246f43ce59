Trial-36: the RTL of a22f3b8 through the flow, stopped in global routing
=========================================================================

Trial-36 is ``make place`` and then ``make final`` at the Makefile's thread counts (8, and 12 for detailed
routing) on the RTL of commit a22f3b8, where each receiver maps its hit onto the crossing count when it
writes the hit and admission keeps room in the record queue for a record from every live label. Its flow is
that of route-16 (700ce63), unchanged. The global routing stage stopped with congestion, so the run has
no routed database, no repair stage and no sign-off. Route-16 stays the last finished layout.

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
     - 70,569 logic cells, 1,095,246 (11,170 flip-flops)
   * - global placement
     - -0.810
     - -80.263
     - -0.412
     - 86,380, 1,387,067
   * - detailed placement
     - +0.018
     - 0.000
     - +0.044
     - 89,361, 1,425,249
   * - clock tree stage
     - -1.023
     - -9.682
     - +0.051
     - 92,292, 1,537,969

Synthesis gave 410 more logic cells, 13,901 um² more logic area and 59 more flip-flops than route-16's.
The flip-flops are the FIFO words' extra bit (32), the port side's count and epoch number (18), the
registered live-label count (8) and the hold flag. Most of the logic is the receivers' mapping, the
10-bit ages in admission and the live-label count. The floorplan utilization is 0.657 (route-16: 0.649).
Placement ended at 1,425,249 um², 0.745 of the 1,913,555 um² that the macros and the keep-out leave, against
the floorplan check's 0.74 (route-16: 1,407,289 um², 0.735). The check on this placement, in the
clean-clone CI run of commit 3ffb07f, failed: ``FAIL utilization_placed: 0.745 after placement and repair,
at most 0.74``. Every other item of it passed.

Two placements of earlier states of the mend, before commit a22f3b8, came first. With the FIFO word holding
the full 14-bit crossing, the floorplan utilization was 0.665 and global placement ended at 1,402,186 um²,
so the word was narrowed to 10 bits of the crossing. With 10 bits, but with the head's low byte compared
straight from the FIFO's read port, detailed placement read -0.008 ns from a receiver FIFO's read pointer
into the timebase's ``close_more`` (45 levels) at 1,420,441 um². The committed RTL registers the head's
low byte again, as before the mend, and met timing at detailed placement.

The clock tree stage read -1.023 ns (TNS -9.682 ns) on short paths, from ``bank_bist_dout[55]`` into bank
6's ``near`` register (12 levels) and within the BIST controller (7 levels) (``trial-36/cts_paths.txt``).
Route-16's -0.185 ns at that stage had been on the lookup's eviction path. Why these short paths lost a
nanosecond in the clock tree stage was not traced.

The first global route did not remove its overflow in 79 extra iterations (7.45 m of wire and no overflow in
route-16):

::

  Total          3088681        832428           26.95%             2 /  3 / 41
  [INFO GRT-0018] Total wirelength: 8131845 um
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

All 41 overflowing gcells carry one track too many, and all lie in one band at y = 1,246 to 1,360 um and
x = 850 to 1,320 um, in the channel of the central logic between the upper SRAM rows. Their nets are the
lookup's landing words (``land_word``), the bank commands (``cmd_wdata``, bank 7's ``cmd_rd``) and
the BIST read data (``trial-36/global_routing.txt``; ``trial-36/placed.png`` is the detailed placement
drawn with flow/image.py). The mend's cells raised the placed utilization past the highest one that a run
has routed (route-16's 0.735), and the lookup's channel, which already had the least room, ran out of
tracks. No layer adjustment, placement density or padding was changed to try again, since a new attempt
would not have finished within the time left.
