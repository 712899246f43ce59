Route-16: the timebase of 9ae0cc8 through the flow
=================================================

Route-16 is ``make final`` at the Makefile's thread counts (8, and 12 for detailed routing) in a checkout
of commit 700ce63, then ``make gds views`` and ``signoff run signoff/fcls_chip.toml``. Its RTL is that
of 9ae0cc8, where each owed close keeps the epoch base in force when it fell due over any number of
``bcr``, and its flow is route-15's with the placement fix of 700ce63. Synthesis and the floorplan stages
were taken from a first attempt at 9ae0cc8 (below), since their inputs are the same at 700ce63.

First attempt and the placement fix
-----------------------------------

A first run of the same RTL at commit 9ae0cc8 (trial-35) placed at a utilization of 0.737 (-0.109 ns at detailed
placement) and read -0.319 ns after the clock tree stage. The clean-clone CI run of commit 4c3e932, with
the same inputs, placed differently: its global placement log first differed at ``SRAM diodes: 1490, 1425
fixed, at most 66.1 um from their pins`` (62.5 um in the first run), and its placement area was 1,438,292
um² against 1,472,203 um². The placement stage fixed the output registers of each SRAM pin in the order
that ``lsort -unique`` gave their handles, and the handles are memory addresses. Commit 700ce63 keeps them
in the order found. Two placements at that commit, this run's and the clean-clone CI run's, then wrote the
same summary, and the first attempt was stopped in its global routing stage.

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
     - 70,159 logic cells, 1,081,345 (11,111 flip-flops)
   * - global placement
     - -0.994
     - -721.418
     - -0.416
     - 85,524, 1,369,357
   * - detailed placement
     - -0.023
     - -0.023
     - +0.044
     - 88,468, 1,407,289
   * - clock tree stage
     - -0.185
     - -2.640
     - +0.050
     - 91,610, 1,524,105
   * - end of the global routing stage
     - -1.583
     - -1,236.357
     - +0.051
     - 92,346, 1,535,164

Synthesis gave 1,181 more logic cells, 13,606 um² more logic area and 84 more flip-flops than route-15's,
most of them the timebase's 64 marks of owed closes and its record of a latency change. The floorplan
utilization is 0.649 (route-15: 0.641) and the placed utilization 0.735 (route-15: 0.726), under the
floorplan check's 0.74. Detailed placement read -0.023 ns on the cluster table's ``execute_op[69]`` into
``written_entry[3]``, and the clock tree stage -0.185 ns on the lookup's eviction path from ``cmp_bottom``.

The first global route had no overflow after extra iterations, with 7.45 m of wire (route-15: 6.90 m). The
stage's three repair rounds read -1.163, -2.322 and -1.555 ns, and it ended at -1.583 ns, TNS -1,236.357
ns (route-15: -1.142 ns, -1,228.547 ns), again on the lookup's eviction path, now from ``out_rest[0]``
into ``ev_pcol[242]`` (31 levels, 299 of the 300 listed paths within the lookup). The bank nets routed
1.07 to 1.41 times their placement estimate (route-15: 1.05 to 1.27). Antenna repair in the stage added
435 cells.

Detailed routing reached 0 violations after nine iterations (62,243, 36,225, 34,332, 1,216, 107, 36, 32,
32, then 0), ``detailed routing run 1: 0 violations, 3999 s``, with 5.74 m of wire (route-15: six
iterations, 2,786 s, 5.22 m).
The antenna stage left 46, 1 and then 0 nets over the ratio, and its two reroutes ended with no violation
(502 s and 462 s).

Repair and sizing stages
------------------------

The repair stage read the routed database's extraction, timed as sign-off times it, at setup -1.412 ns
(TNS -682.1 ns), the labeler's worst at -1.097 ns, and hold -0.061 ns at the fast corner (route-15:
-0.808 ns, TNS -454.1 ns, hold -0.001 ns).
Its func setup repair (165 cells resized, 60 buffers, 91 pin swaps) reached -0.559 ns on its estimates,
61 registers then took a clock delay cell (the lookup's ``cand_match`` and the labeler's
``update_last_big`` and ``done_last8`` among them), after which it read +0.015 ns, and hold repair added
74 buffers. The changed cells were legalized with 3 resized FIRM cells freed, routed again with no
violation (608 s), and the antenna rounds left 19, 2 and then 0 nets. The stage's extraction after it read
setup -1.572 ns (TNS -557.5 ns), hold +0.004 ns, 49 slew and 28 capacitance pins (route-15: -1.048 ns,
TNS -16.9 ns). As in route-15, the estimates after the repair did not hold once routed, and here by more.

The sizing stage sized 88 cells in place over three rounds (none in a fourth), routed their nets again
with 0 violations (527 s) and needed no antenna repair: its extraction read setup -1.307 ns (TNS -424.7
ns), hold +0.001 ns, 43 slew and 23 capacitance pins (``route-16/sized_cells.txt``). The final stage's
worst paths run from admission's ``queue_head`` into the lookup's ``iss_source`` (26 levels) and from the
lookup's ``claim_seen`` into ``iss_bank_select`` (``route-16/final_paths.txt``). These paths were not
traced further in this run.

Sign-off
--------

``make gds views`` and ``signoff run signoff/fcls_chip.toml -j 12 --record`` on the final database ended
SIGNOFF OPEN with 26 checks passed (``route-16/signoff.txt``): DRC (3 of 3 items, 3,156 s), LVS (23 of
23, 2,130 s), routing, antenna, IR drop, power (141.7 mW), crossings, equivalence, rtl (7 of 7), gate-level
simulation (24 of 24), bench, coverage and mutants among them. Hold is met in every mode at every corner
(+0.024 ns). Open, each under its row of ``signoff/pending``:

* slack: setup -1.166 ns at the slow corner on 871 of 23,149 endpoints (285.2 ns in all), from the
  lookup's ``claim_seen[2]`` into ``iss_bank_select[12]``;
* electrical: 25 slew pins at the slow corner (the A0 input of ``_160155_``, 2.879 ns against 2.507 ns)
  and 4 capacitance pins (``u_lookup.cmd_wdata[9]``, 335.7 fF against 300 fF);
* clocks: five clock pins over 150 ps at the typical corner, worst ``u_lookup.iss_pend[3]`` at 265.18 ps,
  which has a clock delay cell from the repair stage.

The sign-off read ``signoff/pending`` as it stood at 700ce63, with route-15's text under the same three
keys. The project's own checks of ``make signoff`` and each one's failing-input run pass on the final
database (``route-16/own_checks.txt``). ``route-16/final.png`` is the final database drawn with
flow/image.py. What made the repair stage's routed result read so much worse than route-15's was not
traced, and no further ECO was run.
