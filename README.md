# Fitzroy-CLS

Fitzroy-CLS is a pixel cluster concentrator in IHP SG13G2. It sits on a hybrid pixel module behind four
readout chips, takes their hits over four 6-bit ports on a 40 MHz port clock, finds clusters of
neighbouring hits on a 133 MHz core clock and sends one 48-bit record per cluster over a 16-bit output
port. Registers are reached over SPI, a memory BIST controller tests the ten SRAM macros, and six scan
chains share data pins. The chip is one flat design, `fcls_chip`, with its 68-pad ring.

![Routed chip with its Metal5 wiring, run route-03](runs/route-03/routed.png)

## Status

The design is not signed off. The RTL is frozen at commit 4b6a5be. Run route-03 took it through every
stage of the flow to a routed GDS with seal ring, bond pads and fill, and into a whole `signoff run`,
which had judged 27 checks when the pass ended, with the kit's DRC and LVS still running.
The route is far from clean: detailed routing stopped after two iterations with 31,404 violations, 95% of
them on Metal2, and setup misses by up to 20 ns where the lookup's wires go around the SRAM rows. Every
miss that the run reported is listed with its figure in `signoff/pending`, and runs/route-03.rst gives the causes.

RTL freeze: the RTL at commit 4b6a5be and the outline that 53% utilization gave are fixed (die 2150 x 2800
um, 6,020,000 um²; core 1300.32 x 1954.26 um, 2,541,163 um²; runs trial-07 and route-02). Both areas are
goals in `signoff/fcls_chip.toml`. A later RTL change needs a reason from a report, a review or a failing
test.

Targets against results. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty,
scan flip-flops and the clock gates in; hold is at the fast corner. The SRAM figures rest on the kit's
Liberty views of the macros. Bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants` on the bench at commit 28d1856.

| target | specification | result | run |
|---|---|---|---|
| core clock, setup | 7.5 ns | WNS -0.016 ns at detailed placement, -0.064 ns after the clock tree, -5.685 ns on the global routes after slew repair, -19.988 ns routed (func, slow corner, sign-off) | route-03 |
| hold | 50 ps uncertainty, fast corner | +0.041 ns after the clock tree, -0.239 ns on the global routes, -0.140 ns routed at the fast corner and -1.205 ns at the slow one (func, sign-off) | route-03 |
| labeler pass (DR-11) | one pass in one core cycle | +0.173 ns after the clock tree, -1.050 ns on the global routes, -4.303 ns routed (flow's report) | route-03 |
| throughput | `cycles_per_hit_x100` at most 400 | 297 | bench, workload run |
| losses in the workload | `lost_hits` 0 | 0 | bench, workload run |
| close to first record (DR-4) | 16 core cycles to the record register | at most 225.0 ns at the pins against a 232.5 ns bound | bench, window run |
| coverage | 90% of lines and branches | 99.6% of lines (1,639 of 1,646), 99.2% of branches (586 of 591) | bench at 28d1856 |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 15 of 20 | bench at 28d1856 |
| size | about 32,000 cells, LIVE_LABELS 64 to 128 | 68,743 logic cells at 128 labels; 61,214 at 64, the setting chosen | synth-01, trial-07 |
| utilization | 53% of the core left by the SRAMs and the keep-out | 53.0% at the floorplan, 58.5% after placement | route-03 |
| outline | rectangular, fixed at RTL freeze | die 2150 x 2800 um, core 1300.32 x 1954.26 um | route-03 |
| pads, keep-out, macros, scan | plan's sides and order, 300 um keep-out, R0/MX, 80 um channels, six balanced chains | all 14 floorplan checks pass; chains of 1426 to 1427 flip-flops, shifted through on the final netlist | route-03 |
| spare cells | groups of at least 1.5% of instances, none farther than 150 um | 1,540 free gates, 1.95% of 79,089 instances, worst cell 135.1 um from a group | route-03 |
| global routing | no overflow | 0 after 27 extra iterations | route-03 |
| static IR drop | 1.6% per rail at the workload's and at scan shift power | scan shift (44.8 mW in the core): 0.480% on VDD, 0.628% on VSS; the workload's not measured (bit-blasted netlist ports) | route-03 |
| tx clock-to-out (DR-12) | 12 ns into 10 pF | output setup -0.373 ns on spi_miso (func, slow); the other 17 outputs meet their budgets | route-03 |
| antenna, DRC, LVS, density | zero violations, no waiver | 31,404 routing violations after two iterations, 34 antenna nets; DRC and LVS fail on them | route-03 |

Closed: the specification, interface and review documents; the full RTL, frozen; the reference model and its
cases; the chip testbench (eleven runs, all passing), its coverage and its mutant bar; every stage of the
flow from synthesis to the GDS; the hand-off views; the project's own gate-level simulations and layout
checks, which pass on route-03's final netlist and database, with their failing-input runs; `make signoff`;
the CI test command.

Open: the routed layout of route-03 is far from clean, its sign-off run did not reach the end of DRC and
LVS, and the misses it reported are in `signoff/pending`. Metal2 is crowded past what the detailed router can clear (31,404 violations after two
iterations, runs/route-03.rst), and the lookup's logic is spread over bands that no wire can join straight
across the SRAM rows, which costs about 20 ns on its worst path. The hold repair stage on the routed
database is written and has run only on a stand-in database, so the final stage does not take it yet. The
synthesis and final netlists carry bit-blasted ports, so sign-off's gate-level simulation, power and IR
drop cannot bind the testbench to them. The size is about twice the plan's 32,000 cells
(doc/specification.rst gives the breakdown and the cause), so the die is set by the core rather than the
pads.

## Known weaknesses

These were found by tests, probes or reasoning and are not fixed:

- A record's first crossing and span are exact only for clusters whose hits lie within 128 consecutive
  crossings.
- Hits stamped just before a `bcr` that reach admission after it are mapped into the new epoch and are
  usually dropped as late.
- The output port carries at most 13.3 M records/s, so full-rate traffic stays lossless only while clusters
  average at least 2.4 hits; bursts of single-hit clusters are absorbed only up to the 256-entry record queue.
- Label exhaustion cannot be reached from the pins with `window_latency` at most 31 and 64 labels, so its
  handling is tested by the unit testbench alone (`make unit`). For the same reason three labeler mutants
  survive, and the chip bench meets the mutant bar of 26 of 30 exactly.
- The evict run now fills the eviction buffer (three counted drops) from a receiver backlog after a core soft
  reset. Its hit stamps are set to the admission rate seen in the RTL (about one frame per three crossings,
  with three crossings of margin), so a change of that rate makes the run fail and need new stamps. Near a
  full buffer the RTL can drop an entry that the model would still keep, because a slot still read by the
  output stage is not reused.
- Five branches stay uncovered and are not excluded: the cluster table's else at `fcls_cluster_table.sv`
  line 312 (likely reachable, not reached), the saturation of the simulation-only latency monitor in
  `fcls_core`, the 32-bit saturation of `fcls_event_counter`, and two labeler branches (lines 246 and 309)
  that we believe no input reaches.
- The idle-cycle sweep's bound (every word cleared before it is about 12,300 crossings old) is derived from the
  banks' idle share at full rate, not measured.
- The bench's crossing-count check after `rst_n` takes the second `clk_port` edge after release as crossing 0,
  which follows from the two-flop reset synchronizer but is not stated by the specification; its receiver
  overflow check has about 15 crossings of margin against the row buffer clear.
- The core supply straps have passed no DRC, since the routed GDS of route-03 fails the decks on its
  routing violations, and the workload's IR drop is not measured.
- The placer puts lookup cells that share nets in different bands between the SRAM rows, and estimates those
  nets as straight lines across the rows. The routes go around the rows, which costs 5.7 ns on the global
  routes after slew repair and 20 ns routed on the worst lookup paths (route-03).
- Detailed routing stops after two iterations, so that a pass reaches the GDS; route-03's Metal2 held 95%
  of the violations left, with the global route's Metal2 at 35.5% of its derated capacity.
- No timing repair runs after the clock tree: on global routes each inserted cell reroutes its nets at once
  and the repair stalled, and the hold repair stage on the routed database is not yet in the chain.
- The project's own scan, BIST and four-state simulations pass on route-03's final netlist, which is a
  netlist-level result: the layout's Metal2 shorts do not show in it.
- The SRAM clock pins hang on register-tree leaves chosen by distance alone, up to 156 um from the leaf's
  other loads (route-02; route-03 up to 124 um), and the tree builder clocks the clock gates from a tree of their own, about 1.5 ns
  ahead of the registers.

There is one sign-off level, `fcls_chip`, so flat timing across a hierarchy does not apply. The SDC sets no
slew limit on clock paths, so no clock-tree slew script of our own is needed; `signoff` judges the slew of
every pin against Liberty's limits.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in this order:

1. `python3 -m unittest discover -s model`, the reference model's own tests, and `python3 model/gen_cases.py`,
   whose output must equal the committed cases;
2. `make unit`, the unit testbench of admission and labeler (label exhaustion);
3. `signoff run signoff/fcls_chip.toml --only lock,design,bench,mutants,coverage`, the testbench on the
   RTL, its mutants and its coverage;
4. `make ci-flow`, synthesis, floorplan, pads, macros, power grid, global placement and scan stitching, which
   fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
   unconnected supply;
5. `signoff run signoff/fcls_chip.toml --early`, on the placed database;
6. `make check-floorplan` on the detailed placement database (legalized and repaired), and
   `make check-floorplan-fault`, which shows that check failing on a copy with one macro turned.

`make` builds the chip through detailed placement and draws it. Each stage saves its database in
`build/flow/` and is redone only when the content of its inputs changes. `THREADS` sets the thread count
(8 by default, the count of every recorded run, since runs repeat exactly only at a fixed count). The later
stages are `make cts`, `route_global` (global routing, slew and capacitance repair, antenna repair), `route`
(decap, filler, detailed routing and antenna repair), `eco` (hold repair on the routed database with
extracted parasitics, and routing of the changed nets, which `final` does not take yet), `final` (database, DEF, netlist, parasitics),
`views` (abstract, timing model per corner, constraints) and `gds` (the kit's cells with the routed wiring,
bond pads, seal ring and fill).

`make signoff` rebuilds the chip from a clean checkout to GDS, runs `signoff run signoff/fcls_chip.toml`
on it, and then the project's own scripts, each with its failing-input run, and fails where any of them
fails. The scan shift and memory BIST logs in `build/gls/` are hand-off deliverables.

| script | what it holds | target | failing-input run |
|---|---|---|---|
| scan shift simulation | a pattern through each of the six chains on the final netlist, length from the netlist's own chain trace | `make gls-scan` | `make gls-scan-fault` |
| memory BIST simulation | every SRAM reported passing by the BIST controller on the final netlist | `make gls-bist` | `make gls-bist-fault` |
| four-state simulation (Icarus) | no control output unknown after reset | `make gls-xprop` | `make gls-xprop-fault` |
| scan shift IR drop | static drop at scan shift power, fed at the core supply pads, at most 1.6% | `make check-scan-ir` | `make check-scan-ir-fault` |
| spare cells | groups of at least 1.5% of instances, none farther than 150 um | 1,540 free gates, 1.95% of 79,089 instances, worst cell 135.1 um from a group | route-03 |
| fill | decap or filler in every empty core site | `make check-fill` | `make check-fill-fault` |
| floorplan and scan | utilization around the SRAMs and the keep-out, pads, macros, chains, layers | `make check-floorplan` | `make check-floorplan-fault` |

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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
