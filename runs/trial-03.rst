trial-03: repair margin
=======================

Run trial-03 took the RTL at commit e2652be through the whole flow to detailed placement at 8 threads.
This RTL carries the tuning of the labeler, the lookup and the cluster table that followed trial-02. Two
further runs, trial-03a and trial-03b, repeated only the detailed placement stage on trial-03's scan
database, at 4 threads each, with one repair setting changed. Together they decided the setup margin of
repair.

What the paths showed
---------------------

Global placement read WNS -0.550 ns and TNS -138.5 ns, against +0.097 ns for trial-02. The labeler pass
itself got better (+0.325 ns placed, ``beat_before`` to ``scanning``, 31 levels), but two groups grew:

- ``u_core.u_spi.u_regfile.latency_value[1]`` to ``u_core.free_valid``, 38 levels. The window latency
  register feeds the timebase's close distance ``C - L - K`` (two 14-bit subtractions and a sign test),
  the close request gates admission's ``take_hit``, the reservation writes the label file, and the
  labeler's lowest-free-label search over 64 labels ends in ``free_valid`` and ``free_label``. The same
  cone reaches ``parent`` and ``last`` of the labeler (180 endpoints) and the remapper. It also carries
  about 1.6 mm of wire, from the register file beside the east pads to admission in the central band and
  on to the labeler in the spine.
- ``u_core.u_lookup.out_rest[8]`` to ``out_rest``, 28 levels, 195 endpoints at global placement. The
  output stage picks the first remaining candidate label (``first_label`` over 38 candidates) and clears
  every candidate equal to it (38 compares of 7 bits) in the same cycle.

Both causes sit in the RTL. Registering ``close_req`` (or ``C - L``) in the timebase would take the first
group off the labeler's cycle, and a label-equality matrix built when the candidate set is loaded would
turn the second into a one-hot row select.

Repair then brought the worst endpoint from -0.597 ns to -0.059 ns and stopped there::

  final |  0 |  25 |  26 |  0 |  15 | +0.0% | -0.059 | -0.2 | -0.1 | 1 | u_core.free_valid$_DFF_PN0_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

Fix
---

Repair had no setup margin, so it worked only on failing endpoints and left paths just above the limit as
global placement had buffered them (trial-02 showed a chain of four ``buf_1`` and ``buf_2`` on the labeler
pass). We tried the two repair settings that bear on this, each once, on the same scan database.

.. list-table:: Detailed placement of trial-03's scan database
   :header-rows: 1

   * - Run
     - Repair
     - WNS
     - TNS
     - Hold (fast)
     - Cells
   * - trial-03
     - margin 0, no last gasp
     - -0.064 ns
     - -0.064 ns
     - +0.045 ns
     - 73,197
   * - trial-03a
     - margin 0, last gasp
     - -0.012 ns
     - -0.012 ns
     - +0.045 ns
     - 73,197
   * - trial-03b
     - margin 0.15 ns, no last gasp
     - +0.084 ns
     - 0
     - +0.045 ns
     - 73,230

The flow now repairs with a 0.15 ns margin. It costs 33 cells and about 350 um² here, and it leaves the room
that the clock tree and the wiring will take. Trial-04 ran the whole flow again from synthesis on the same
RTL with the new margin, and came out exactly as trial-03b (+0.084 ns, 73,230 cells, global placement
unchanged at -0.550 ns), so the flow repeats from a clean build at 8 threads. Its worst path then ran from
``u_core.crossing[1]`` to the lookup's ``ev_valid[19]`` (31 levels, +0.084 ns), the window test of the
eviction buffer, with the window latency group next at +0.088 ns.

Not checked
-----------

The margin was tried on one database only, and its effect after the clock tree and routing is not known
yet. Trial-03a and trial-03b ran at 4 threads, the others at 8, but detailed placement and repair are the
same at either count here: trial-03a repeats trial-03's repair line for line up to the last gasp.

.. figure:: trial-03/placed.png
   :width: 50%

   trial-03: the placed chip, with a repair margin of 0.
