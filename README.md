# Fitzroy-CLS

Fitzroy-CLS is a pixel cluster concentrator in IHP SG13G2. It sits on a hybrid pixel module behind four
readout chips, takes their hits over four 6-bit ports on a 40 MHz port clock, finds clusters of
neighbouring hits on a 133 MHz core clock and sends one 48-bit record per cluster over a 16-bit output
port. Registers are reached over SPI, a memory BIST controller tests the ten SRAM macros, and six scan
chains share data pins. The chip is one flat design, `fcls_chip`, with its 68-pad ring.

![Final layout of run route-16: pad ring, SRAMs, standard cells and Metal5 wiring (red)](runs/route-16/final.png)

## Status

Fitzroy-CLS is not signed off. The last finished layout is run route-16 (runs/route-16.rst), of the RTL
of commit 9ae0cc8 with records at commit 31a424c. It lacks the mends of commits a22f3b8 and b81f9b0 in the
RTL table below: each hit mapped in the epoch of its receiver's write, a full record queue that stops the
pipeline with the close tokens in it, and a mark in the timebase for each of 320 owed closes. The RTL of
b81f9b0 has no finished layout. Run route-18 (runs/route-18.rst) took it through placement at 0.758 of the
free core area, over the floorplan check's 0.74, and through the clock tree stage at -2.193 ns, and its
first global route has no overflow (8.36 m of wire). On those routes, before any repair, it read
-10.852 ns and hold -1.852 ns, and its global routing stage then stopped in the slew and capacitance
repair with GRT-0232 (routing congestion too high, three gcells one track over among the labeler's nets).
So `make signoff` of this commit has not been seen to finish, and the RTL of this commit has no routed
database and no sign-off. The global routing stage of this commit keeps 0.2 of the
tracks on Metal4 and Metal5, takes the rebuffer chains out with no incremental session open, legalizes the
repairs' cells within 100 um up and down, and gives the hold repair the parasitics of the chip's new
routes, after runs trial-36 and route-17 of the RTL of a22f3b8 (runs/trial-36.rst, runs/route-17.rst)
stopped in that stage with overflow, a crash in the global router and a loss to -12.718 ns.

Route-16 is `make final` of commit 700ce63 at the Makefile's thread counts, then `make gds views`, then
`signoff run signoff/fcls_chip.toml -j 12 --record`. No ECO script or metal patch outside the flow was
applied, and every stage that built it is in main. The rest of this section and the layout rows of the
targets table describe route-16 and route-15, not the RTL of this commit.
Sign-off of its final database and GDS ended SIGNOFF OPEN with 26 checks passed, among them DRC (3 of 3
items), LVS (23 of 23), routing, antenna, IR drop, power (141.7 mW), crossings, equivalence, rtl, gate-level
simulation, the testbench, coverage and mutants, with hold met in every mode at every corner (+0.024 ns
worst). These items stay open:

- slack: setup -1.166 ns at the slow corner in the func and bist modes on 871 of 23,149 endpoints (285.2
  ns in all), worst from the lookup's `claim_seen[2]` into `iss_bank_select[12]`;
- electrical: 25 pins over the slew limit at the slow corner (the A0 input of `_160155_`, 2.879 ns against
  2.507 ns) and 4 over the capacitance limit (5 in the scan mode; the lookup's `cmd_wdata[9]` register,
  335.7 fF against 300 fF);
- clocks: five clock pins over 150 ps at the typical corner, worst `u_lookup.iss_pend[3]` at 265.18 ps,
  behind the clock delay cell that the repair stage put in front of it.

Each stands as a row of `signoff/pending` with its cause. The sign-off read the rows as they stood at
700ce63, with the same keys and route-15's text, and the rows were then rewritten for route-16. The record
check wrote the run's figures to runs/signoff.csv, and the excerpt of the report is runs/route-16/signoff.txt.

Route-16 reads worse than route-15, the layout of the RTL of 551e9c0 without the timebase mend of 9ae0cc8 (-0.147 ns on 2
endpoints, 5 slew and 2 capacitance pins and one clock pin open). Its repair stage read -1.412 ns on the
routed database and -1.572 ns after its repair, against an estimate of +0.015 ns, and the sizing stage then
reached -1.307 ns on the flow's extraction. The cause of the larger loss was not traced.

The project's own checks of `make signoff` (the gate-level simulations of scan, BIST and X propagation,
the scan shift IR drop, spare cells and fill, the floorplan, the reset crossings, and each one's run on a
faulty input) pass on route-16's final database (runs/route-16/own_checks.txt).

In the targets table below, the rows for setup, hold, slew and capacitance, clock slew, global and
detailed routing, antenna, LVS and DRC give route-16's figures, and the other layout rows still give
route-15's, since they were not rewritten for route-16.

Release 1.0 is `make signoff` from a clean checkout of commit 1afcae4 (runs/release-1.0.rst,
doc/release_notes.rst). Its sign-off ended SIGNOFF FAIL with 24 checks passed (setup -3.731 ns, 896 slew
pins), and its RTL lacks every change after commit 1c49a07 below. Every run of the flow, with the cause
and the fix that each one found, is listed in runs/README.rst.

The RTL at commit 4b6a5be and the outline that 53% utilization gave were frozen (die 2150 x 2800 um,
6,020,000 um²; core 1300.32 x 1954.26 um, 2,541,163 um²; runs trial-07 and route-02). The die area is a
locked goal and the core area a goal in `signoff/fcls_chip.toml`, and the floorplan takes the outline as
given. The RTL has changed since, each time for a report or a failing test:

| commit | change |
|---|---|
| 5211e41 | a register on both sides of every signal between a row buffer bank and the central logic, with a bank word's neighbour test in the bank; the SPI output register clocked from `clk_core` in scan |
| 1c49a07 | a receiver no longer counts a frame as lost in the cycle after its FIFO's reset |
| 6c81f95 | each bank's register copies kept apart in synthesis |
| 0e7ffc4 | the labeler's logic depth cut, with the same outputs in every cycle |
| 9899365, ed34b4b | admission takes each hit's crossing and epoch when the hit reaches its receiver's head, and a close waits for the early hits of its own crossing; each FIFO side and drop report sees the other domain's reset only through a synchronizer on its own clock, and the port soft reset passes one on `clk_port` before it asserts; the close-to-record assertion leaves out windows whose record waits for the port FIFO |
| 170d341 | `spi_mosi` timed from the falling `spi_sclk` edge and `spi_cs_n` by its own rule (constraints) |
| 1043d46, 25366f4 | synthesis keeps every synchronizer's flip-flops and each receiver's frame sampler apart, and leaves the serializer's beat count as written |
| 551e9c0 | each close carries the epoch base in force when it fell due; a labeler root stays touched while a later pass on it waits in the root stage |
| 9ae0cc8 | each close keeps the epoch base in force when it fell due over any number of `bcr` while it waits, and a new `window_latency` is taken in a cycle without a crossing step |
| a22f3b8 | each receiver maps its hit onto the crossing count in the epoch in force when it writes the hit into its FIFO, and admission keeps room in the record queue for a record from every live label, so the pipeline never stops and the closes owed stay within the timebase's marks |
| b81f9b0 | admission no longer holds hits for the record queue: a full queue stops the pipeline with the close tokens in it, the timebase keeps a mark for each of 320 owed closes, and a new `window_latency` waits for the closes that the last change left owed |

Release 1.0 carries the first two. The bench's checks that fail on the RTL before each mend are listed in
tb/README.rst.

Targets against results. A row that names route-16 gives that run's figure (sign-off's report on its final
database unless the row says otherwise), and every other layout figure is from route-15; neither layout
has the RTL of a22f3b8 or b81f9b0. The testbench figures (throughput, losses, DR-4, coverage, mutants) are
from sign-off's bench, coverage and mutants checks on the RTL of b81f9b0 with the bench of commit 8e87057.
Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, scan flip-flops and the clock gates in; hold is at the fast corner. The SRAM figures rest on
the kit's Liberty views of the macros.

| target | specification | result |
|---|---|---|
| core clock, setup | 7.5 ns | route-16: -1.166 ns at the slow corner (func and bist), 871 of 23,149 endpoints missing by 285.2 ns in all, worst `claim_seen[2]` into `iss_bank_select[12]` in the lookup; flow: -0.023 ns at detailed placement, -1.583 ns at the end of global routing, -1.412 ns routed before repair, -1.572 ns after the repair stage, -1.307 ns after the sizing stage |
| hold | 50 ps uncertainty, fast corner | route-16: met in every mode at every corner, +0.024 ns worst |
| labeler pass (DR-11) | one pass in one core cycle | no labeler path among the 2 failing endpoints at sign-off; -0.023 ns worst on the flow's extraction of the final database (the flow's Liberty files read below sign-off's), +0.123 ns at detailed placement |
| bank nets through routing (design review FR-1) | placement's estimates hold | global routes 1.05 to 1.16 times the placer's estimate in banks 0 to 5 and 7, bank 6's 1.27 (the global routing stage's report) |
| throughput | `cycles_per_hit_x100` at most 400 | 296 |
| losses in the workload | `lost_hits` 0 | 0 |
| close to first record (DR-4) | 16 core cycles to the record register | at most 225.0 ns at the pins against the 265 ns bound (window run); the simulation assertion holds in every run, with a held or stopped port side left out |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 85% (17 of 20) |
| size | about 32,000 cells, LIVE_LABELS 64 to 128 | 68,879 logic cells and 11,027 flip-flops at 64 labels |
| utilization | 53% of the core left by the SRAMs and the keep-out | 64.1% at the floorplan (registered bank boundaries, kept register copies and synchronizers); 72.6% placed, under the floorplan check's 74%; 81.2% of the core on the final database (sign-off), clock tree, repair buffers, diodes and spare cells in |
| outline | rectangular, fixed at RTL freeze | die 2150 x 2800 um, core 1300.32 x 1954.26 um |
| pads, keep-out, macros, scan | plan's sides and order, 300 um keep-out, R0/MX, channels, six balanced chains | the floorplan check passes on the final database (outline, keep-out, pads, 138.26 um in front of the macros' pins, south corridor, no routed wiring above Metal5); six chains of 1,837 and 1,838 flip-flops with nine lockup latches, shifted through on the final netlist |
| global routing | no overflow | route-16: 0 (7.45 m of wire); route-18, the RTL of b81f9b0: 0 on its first global route (8.36 m), then 3 gcells over in the slew repair's incremental route, which stopped the stage (GRT-0232) |
| static IR drop | 1.6% per rail at the workload's and at scan shift power | workload (sign-off, 139.7 mW): 1.077% on VDD, 0.897% on VSS; scan shift (own script): 0.512% on VDD, 0.441% on VSS |
| clock slew | 150 ps at every clock pin | route-16: five pins over at the typical corner, worst 265.18 ps on `u_lookup.iss_pend[3]` behind a clock delay cell, of 11,120 pins |
| clock skew at the ports | 0.75 ns (clk_port), 1.2 ns (scan) | 0.154 ns and 0.814 ns |
| tx clock-to-out (DR-12) | 12 ns into 10 pF | every output met; `spi_miso` +0.424 ns |
| SPI inputs | `spi_mosi` changes within 40% of the period after the falling edge, `spi_cs_n` falls half a period before the first rising edge | `spi_mosi` setup +3.354 ns at the slow corner, `spi_cs_n` recovery met; the multicycle of `spi_cs_n` into the falling-edge registers rests on the bench's check of every frame |
| antenna | zero violations after routing | route-16: 0 (sign-off's antenna check; 46, 1, 0 nets in the routing stage's rounds, 19, 2, 0 in the repair stage's, 0 in the sizing stage's) |
| routing | no violation | route-16: 0 violations (sign-off's routing check passes); 5.81 m of wire |
| LVS | clean, no waiver | route-16: clean (23 items) |
| DRC, density | clean, no waiver | route-16: clean, 3 of 3 items with the density deck |
| slew and capacitance | Liberty limits | route-16: 25 slew and 4 capacitance pins over at the slow corner (5 in the scan mode), 1 capacitance pin at the typical corner |
| parasitics | every net extracted | passes at all three corners |

Open: the items above. The repair stage's setup repair reaches its target on its own estimates, but its
legalization of the changed cells in rows that routing has filled moves some far, and the routed result
reads worse than the estimates; the sizing stage gains only where a cell fits in place. The lookup's
merge and compare stages still wait for trial-13's change (25 of 30 mutants caught after its merge with
main, one short of the bar; branch h-lookup, runs/trial-13.rst on that branch).

## Known weaknesses

These were found by tests, probes, reviews or reasoning and are not fixed:

- The RTL of b81f9b0 has no finished layout. It places at 0.758 of the free core area against the
  floorplan check's 0.74, and route-18 read -10.852 ns and hold -1.852 ns on its first global routes,
  before repair, against -3.966 ns for the RTL of a22f3b8 placed at 0.745 (route-17). Its bank nets routed
  1.13 to 1.59 times their placement estimate. The timebase's marks for owed closes add 242 endpoints
  near the limit after the clock tree stage (-0.102 ns, 43 logic levels from `closed` through the slot
  compare), and the cluster table's `complete_held` fanout leads at -2.193 ns. Route-18's slew and
  capacitance repair then stopped with GRT-0232 on three gcells one track over, so whether the repair
  rounds recover the timing is not known. The floorplan check (`make
  check-floorplan`, run in CI) prints the utilization as FAIL and leaves it open because its row stands in
  `signoff/pending`, as sign-off treats its own pending rows; a pending row for an item that passes fails
  the check. The cause of route-16's larger setup loss after the repair stage (an estimate of +0.015 ns
  against -1.572 ns routed) was not traced, and neither was the crash in OpenROAD's global router (in
  `removeNet`, during `remove_buffers` in an incremental session) that the stage now avoids.
- Admission rebuilds a hit's crossing from the 10 low bits that its receiver writes, so a hit older than
  1,023 crossings would be mapped 1,024 crossings late. A hit is at most 255 crossings old when written and
  waits about 300 crossings at most behind a stopped pipeline (Fitzroy-CLS specification, section Extended
  crossing of a hit); an assertion in the receiver checks a wait of at most 768 in every bench run, and no
  test drives a longer one.
- The timebase's 320 marks for owed closes rest on a bound of about 265 closes owed behind a full record
  queue (Fitzroy-CLS specification, section Window close). A probe that counted the closes owed in the
  bench's `bcr`, `evict`, `window` and `labels` runs on b81f9b0 found at most 73, and the assertion that no
  close falls due more than 320 after the newest closed one is the only check of the bound.
- No bench run fills the eviction buffer with legal stamps, so its full-buffer handling is not tested at
  the chip level (tb/README.rst).
- A record's first crossing and span are exact only for clusters whose hits lie within 128 consecutive
  crossings.
- The hazard of a reset that settles within one clock period through flip-flops' asynchronous clears is
  bounded by no constraint where that reset and the registers that sample its flip-flops share a clock
  (the core soft reset into the counters, the port soft reset within the port domain). `make
  check-resets` judges only crossings between clocks.
- The output port carries at most 13.3 M records/s, so full-rate traffic stays lossless only while clusters
  average at least 2.4 hits. Bursts of single-hit clusters are absorbed only up to the 256-entry record
  queue. Beyond it the pipeline stops, and hits are lost at the receivers or, once the closes owed meanwhile
  pass them, as late. The bench checks bursts whose records, queued as their windows close, would fill at
  most 250 entries.
- Label exhaustion cannot be reached from the pins with `window_latency` at most 31 and 64 labels, so its
  handling is tested by the unit testbench alone (`make unit`). Seven mutants survive the chip bench (26 of
  30 and 17 of 20 caught); tb/README.rst gives the reason for each, and none of the equivalence arguments
  is proved. The catch of mutant 21 (label 5's page bit) rests on one overload at the start of the
  `labels` run, with `clk_port` stopped for 500 ns every 24 edges, in which label 5 happens to be taken
  again while its last completion waits; a change of the bench's timing before it can move that reuse to
  another label and lose the catch, though the record check itself holds for any label.
- No chip bench run writes `window_latency` while the closes owed at the last change still wait, so the
  timebase's wait for them is checked by its unit testbench alone (`make unit`).
- The bench's claim check relies on the row buffer clear's length (78 crossings from the release edge) and
  on the first frame starting 29 crossings before the clear ends, with one crossing to spare each way (28
  leaves two rounds without a claim, 31 makes frames late). Its check of a `bcr` at a close behind merges
  relies on the merges holding the last completion back for two cycles, which happens with two or three
  lone hits but not four. A change of those rates can leave the checks passing with nothing in them. The
  bench takes 36 to 39 s of its 40 s budget.
- The evict run's receiver backlogs after a core soft reset send legal frames back to back from 54
  crossings after the reset's write lands, a start found by probing (from 44 its hits turned late, from 50
  they were clean), so a change of the row buffer clear's length or of the admission rate makes the run
  fail and need new timing. Near a full eviction buffer the RTL can drop an entry that the model would
  still keep, because a slot still read by the output stage is not reused; no chip test now reaches a full
  buffer. The starve case's margin with the bank registers (five hits late when the lookup saw the end of
  the clear one cycle earlier) was measured before the backlogs were restamped and was not measured again.
- Five branches stay uncovered and are not excluded: the cluster table's else of its second read (likely
  reachable, not reached), the saturation of the simulation-only latency monitor in `fcls_core`, the 32-bit
  saturation of `fcls_event_counter`, and two labeler branches that we believe no input reaches.
- The idle-cycle sweep's bound is derived from the banks' idle share at full rate, not measured.
- The RTL runs of the bench leave out a random power-up state, since Verilator evaluates an asynchronous
  reset only at its edge; sign-off's gate-level check runs the bench on the netlists from random starts.
- The registered bank boundaries add 1,817 flip-flops. At the frozen outline the standard cells of
  route-15 take 64.1% of the area left by the macros and the keep-out at the floorplan and 72.6% after
  placement, against the floorplan check's 74%; sign-off reports 81.2% utilisation of its final database,
  with the clock tree, repair buffers, diodes and spare cells in.
- The repair stage legalizes the cells that it changes in rows that routing has filled, and moves some far
  (route-15: 190.3 um at most), so its estimates do not hold once routed (route-15: +0.048 ns estimated,
  -1.048 ns extracted). The sizing stage after it gains only where a stronger cell fits in free sites of its
  own row: route-15's labeler buffer `fanout45972`, which drives loads 730 um apart, found room for a
  `sg13g2_buf_2` only, and the stage sized nothing in its third round.
- The flow times only the slow and fast corners, and its clock delay step does not judge the output slew of
  the delay cell that it puts in front of a register's clock pin; sign-off's clocks check found one such pin
  at 156.04 ps at the typical corner in route-15.
- The flow reads its extraction with the kit's Liberty files and sign-off with the platform folder's
  earlier revision, so the two differ by about 0.1 ns of setup slack (route-15's first final database: flow
  -1.048 ns, sign-off -0.945 ns; its final database: -0.399 and -0.147 ns) and in their slew counts.
- The east side of the pad ring has no core supply pad, and the north VDD pad nearest the east stands over
  the keep-out, so the east column, the record queue and the serializer are fed from far away (design
  review FR-6). The pad ring is part of the RTL, and the IR drop check measures the result.
- Until this change, the flow's wire estimates before routing took the technology LEF's capacitance,
  about half the extracted value: release-1.0 read -0.122 ns on its global routes and -3.156 ns routed,
  and route-08 -1.066 and -4.047 ns (corr-01). Main now uses the per-layer RC measured on route-05's
  extraction in every stage. On trial-27's routed database, timed on both, the global routes read
  -1.216 ns (TNS -132.4 ns) and the extraction -0.858 ns (TNS -14.0 ns): long nets' estimates hold, but
  the 60,291 nets under 10 fF read about 1.5 times their extracted load on the global routes, while
  placement's estimates read them within 1% and long nets 14% low. The global routing stage's repair
  therefore spends time and area on misses that the routed database does not have (runs/trial-27.rst);
  why the router's short routes read long was not traced.
- With the corrected estimates, `repair_timing` strings long chains of `rebuffer` cells on the event
  counters' nets (137 chained cells in trial-18). Trial-18's flow takes them out and repairs again without
  buffering, and so does main now; a round of the global routing stage took out 79 to 124 of them in
  trial-27, whose rounds did not converge.
- The CI flow's placed utilization reads 0.736 against the floorplan check's 0.74 (clean clone of the tree
  of this README's synthesis and limit, 8 threads), above route-14's routed 0.731 on the same tree, since
  global placement varies by about 0.005 from run to run. No placement above 0.731 has been routed.
- In route-08 the repair stage made the worst path worse (-4.047 to -5.724 ns), on bank 6's neighbour
  test. The placer had drawn the test's cone behind banks 5 and 6, away from both its registers, and the
  nets that the stage buffered or resized were routed again around the pair, about twice as long
  (runs/route-08.rst). 114 nets of two or three pins on route-08's routed database carry more than 300 um
  of wire beyond their pin span.
- Synthesis maps a plain compare or subtraction to a ripple chain (trial-13 found 28 levels of one path in
  one 14-bit compare). For the event counters (38 levels, -1.254 ns routed in eco-04) the cause is ABC's
  mapping with the whole chip, and they are now mapped on their own (trial-20); the lookup's compares
  and the cluster table's 41-level path are still mapped with the chip.
- The global routing stage's repair rounds did not converge in trial-27 (corrected estimates): each func
  repair left the next global routes worse (-1.557, -1.223, -1.613, -1.775 ns, then -2.011 ns at the
  stage's end). Each round takes out the rebuffer chains that its setup repair strung (79 to 124 cells);
  whether they had carried long nets was not traced.
- Trial-15's repair_design on the global routes legalized the whole chip 24 times for 115 buffers and took
  about 100 minutes, against 3 times and a few minutes in release-1.0.
- The scan mode's hold repair after the clock tree left -1.676 ns (route-07) to -1.808 ns (trial-27) with
  11,186 endpoints found, since one call of the repair stops early (RSZ-0064); release-1.0 met it there.
  Main's clock tree stage now calls it again where misses remain (reset-01b: met), and global routing
  repairs scan hold again.
- The clock tree stage's last legalization moves cells out of the banks' channels, filled to 0.74 to 0.81
  of their area after the tree: 279 cells by more than 50 um and up to 299 um in trial-24, whose bank 4
  `near` flag went from -0.769 to -1.551 ns there.
- The global placement does not repeat exactly at a fixed thread count. Two clean-clone CI runs on
  this machine, of commits whose synthesized netlist and placement scripts are the same (0f59c7b and
  f8d6c19, 8 threads), wrote different global placements (worst slack -0.028 and -0.287 ns), and trial-20
  a third (-0.035 ns); the placed utilization then read 0.697, 0.700 and 0.698. The floorplan check's
  0.70 lay inside that spread until the tie cells were shared (see flow/tie_cells.tcl).
- The functional recovery misses of route-08 (-1.023 ns at sign-off) were the SPI shift registers'
  resets, which come from `rst_n` through the frame clear, bounded by the 7.5 ns maximum delay from
  `rst_n`, while the scan mode's removal repair put about 3.3 ns of delay on `rst_n`'s pad net in front
  of every reset. Main's clock tree stage now keeps that net from repair (reset-01), but it is free again
  in the global routing and repair stages, so a removal miss there would again be delayed on the shared
  net; and the frame clear still carries about 2.45 ns of removal delay, 1.104 ns more than its removal
  needs at the slow corner. No routed run has used the change.
- The repair stage on the routed database reads the extraction from before its repair again at each mode
  switch, so nets that the func repair changed carry stale values while the scan mode is repaired
  (1,629 warnings in eco-04); the figures after the stage come from a fresh extraction.
- The repair stage on the routed database redoes pin access, track assignment and two sweeps of the whole
  chip at each of its routings (3.5 hours at 3 threads in eco-04), and its setup repair is bounded to 30
  iterations; it took release-1.0's database from -3.156 ns to -1.613 ns, not to zero, and its repairs
  turned the recovery into the BIST controller from +1.055 ns to -0.215 ns.
- The final stage works round an extraction fault: where the ordering of a net's wire drops a joint, the
  net is given its router wire in reverse or half-turned order and extracted again, and the stage stops if
  a net stays split (spares-01). That this always succeeds is not shown.
- The process monitor keep-out is left without fill, so the 800 um window that holds it is the one nearest
  the 25% Metal2 minimum: 28.38% with the fill cut from the free area (fill-01, on route-08's database),
  where the earlier fill of fixed cell sizes read 24.56% on the same database; release-1.0 had its one DRC
  marker there.
- An output register whose Q also feeds the next flip-flop of a scan chain far across the core drives that
  wire too (tx_data_out[12]: 280 fF to a flip-flop 1,084 um west), which slows its clock-to-out; the scan
  stitching does not yet avoid it.
- The slow and fast SPEF of the hand-off views are the reference extraction scaled by the spread of the
  kit's maximum and minimum rule sets, since the kit's extraction rules come at one corner only.

There is one sign-off level, `fcls_chip`, so flat timing across a hierarchy does not apply. The SDC sets no
slew limit on clock paths, so no clock-tree slew script of our own is needed; `signoff` judges the slew of
every pin against Liberty's limits.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in this order:

1. `python3 -m unittest discover -s model`, the reference model's own tests, and `python3 model/gen_cases.py`,
   whose output must equal the committed cases;
2. `make unit`, the unit testbenches of admission and labeler (label exhaustion) and of the labeler alone
   (two passes on one root in consecutive cycles);
3. `signoff run signoff/fcls_chip.toml --only lock,design,bench,mutants,coverage`, the testbench on the
   RTL, its mutants and its coverage;
4. `make ci-flow`, synthesis, floorplan, pads, macros, power grid, global placement and scan stitching, which
   fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
   unconnected supply;
5. `signoff run signoff/fcls_chip.toml --early`, on the placed database;
6. `make check-floorplan` on the detailed placement database (legalized and repaired), and
   `make check-floorplan-fault`, which shows that check failing on a copy with one macro turned, the south
   receivers' input registers moved away from their corridor, a signal wire on TopMetal1 and two north
   pads swapped;
7. `make check-resets`, the reset-crossing check of the RTL, and `make check-resets-fault`, which shows it
   failing on a small design with one such crossing.

`make` builds the chip through detailed placement and draws it. Each stage saves its database in
`build/flow/` and is redone only when the content of its inputs changes. `THREADS` sets the thread count
(8 by default) and `ROUTE_THREADS` that of detailed routing (12 by default), the counts of every recorded
run, since runs repeat exactly only at a fixed count. Even at a fixed count the global placement does not
repeat exactly: three runs of the same netlist and scripts at 8 threads wrote different databases (see
Known weaknesses). The later stages are:

| target | stage |
|---|---|
| `make cts` | clock trees, with SRAM leaves and the clock gate and test multiplexers balanced, then repair in the functional and the scan mode, each mode reported after every repair |
| `make route_global` | global routing, the bank nets' routed length against the placer's estimate, three rounds of repair on the global routes mode by mode, antenna repair |
| `make route_detail` | each untied SRAM input takes back a stranded diode in front of it, decap and filler, detailed routing until no violation is left; the stage fails if a violation remains |
| `make route` | antenna repair on the detailed routes, from `make route_detail`'s database: three rounds of diodes, then two of layer jumpers, each with routing again; the stage fails if a violation or an antenna net remains |
| `make eco` | setup, hold, slew, capacitance and fanout repair on the routed database in the func and then the scan mode, with parasitics extracted in a session of their own and the changed nets estimated with the wire RC measured on extraction, routing of the changed nets and antenna repair, every mode reported before and after (runs/eco-02.rst, runs/eco-04.rst) |
| `make size` | sizing in place on the ECO stage's database: cells on the worst path of each failing endpoint and drivers of pins over a slew or capacitance limit take a stronger cell of the same function only where it fits in free sites of their own row, so that no other cell moves; their nets are routed again and antennas repaired (runs/route-15.rst) |
| `make final` | final database from the sizing stage's, DEF, netlist and parasitics, block pins for the pad ring's supplies; it stops if a Metal1 rail reaches an SRAM, and gives a net that extraction's wire order splits its router wires in another order (runs/spares-01.rst) |
| `make views` | abstract, Liberty per corner, SPEF at sign-off's three corners, SDC of every mode, netlists with and without physical cells |
| `make gds` | the kit's cells with the routed wiring, bond pads with their exit metal, seal ring and fill |
| `make padlist` | the pad list and bonding picture in doc/ from the final database, with the plan's pad rules (`make padlist-fault` shows them failing) |
| `make handoff` | the GDS, views, whole sign-off report and the scan and BIST logs in `build/handoff/` |

`make signoff` rebuilds the chip from a clean checkout to GDS, runs `signoff run signoff/fcls_chip.toml`
on it, and then the project's own scripts, each with its failing-input run, and fails where any of them
fails. The scan shift and memory BIST logs in `build/gls/` are hand-off deliverables.

| script | what it holds | target | failing-input run |
|---|---|---|---|
| scan shift simulation | a pattern through each of the six chains on the final netlist, length from the netlist's own chain trace | `make gls-scan` | `make gls-scan-fault` |
| memory BIST simulation | every SRAM reported passing by the BIST controller on the final netlist | `make gls-bist` | `make gls-bist-fault` |
| four-state simulation (Icarus) | no control output unknown after reset | `make gls-xprop` | `make gls-xprop-fault` |
| scan shift IR drop | static drop at scan shift power, fed at the core supply pads, at most 1.6% | `make check-scan-ir` | `make check-scan-ir-fault` |
| spare cells | groups of at least 1.5% of instances, none farther than 150 um | `make check-spares` | `make check-spares-fault` |
| fill | decap or filler in every empty core site | `make check-fill` | `make check-fill-fault` |
| floorplan and scan | the frozen outline, keep-out, pads, macros, the south corridor, chains, routing layers and no routed wiring above Metal5 | `make check-floorplan` | `make check-floorplan-fault` |
| reset crossings | no reset of one domain clears registers that a register of another clock samples without being cleared by it, in the RTL in functional mode (sign-off does not judge reset-domain crossings) | `make check-resets` | `make check-resets-fault` |

The project needs these tools, as installed on the build machine: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench (Verilator) and unit testbenches |
| `model/` | reference model and case generator (Python) |
| `tests/cases/` | generated stimulus and expected records, with their generator's command |
| `constraints/` | SDC by mode: `func`, `scan`, `bist` |
| `flow/` | Tcl flow library and the Yosys script |
| `sim/` | gate-level simulations of the final netlist |
| `checks/` | the project's own layout checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, pad list and bonding plan |
| `runs/` | run table, run records, layout pictures and report excerpts |
