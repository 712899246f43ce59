# Fitzroy-CLS

Fitzroy-CLS is a pixel cluster concentrator in IHP SG13G2. It sits on a hybrid pixel module behind four
readout chips, takes their hits over four 6-bit ports on a 40 MHz port clock, finds clusters of
neighbouring hits on a 133 MHz core clock and sends one 48-bit record per cluster over a 16-bit output
port. Registers are reached over SPI, a memory BIST controller tests the ten SRAM macros, and six scan
chains share data pins. The chip is one flat design, `fcls_chip`, with its 68-pad ring.

![Placed chip after the west channel was added, run route-02](runs/route-02/placed.png)

## Status

The design is not signed off. The RTL is frozen at commit 4b6a5be, and the flow is written through
clock trees, global and detailed routing, decap and filler, and the final views. Run route-02 reached global
routing with 38 overflows and far from timing (WNS -10.056 ns on the global routes), so detailed routing,
the GDS and the whole sign-off run have not been reached. What is not met yet is listed with its reason in
`signoff/pending`.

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
| core clock, setup | 7.5 ns | WNS +0.141 ns at detailed placement, +0.038 ns after the clock tree, -10.056 ns on the global routes | route-02 |
| hold | 50 ps uncertainty, fast corner | +0.008 ns after the clock tree, -0.591 ns on the global routes | route-02 |
| labeler pass (DR-11) | one pass in one core cycle | +0.156 ns after the clock tree, -3.418 ns on the global routes | route-02 |
| throughput | `cycles_per_hit_x100` at most 400 | 297 | bench, workload run |
| losses in the workload | `lost_hits` 0 | 0 | bench, workload run |
| close to first record (DR-4) | 16 core cycles to the record register | at most 225.0 ns at the pins against a 232.5 ns bound | bench, window run |
| coverage | 90% of lines and branches | 99.6% of lines (1,639 of 1,646), 99.2% of branches (586 of 591) | bench at 28d1856 |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 15 of 20 | bench at 28d1856 |
| size | about 32,000 cells, LIVE_LABELS 64 to 128 | 68,743 logic cells at 128 labels; 61,214 at 64, the setting chosen | synth-01, trial-07 |
| utilization | 53% of the core left by the SRAMs and the keep-out | 53.0% at the floorplan, 58.5% after placement | route-02 |
| outline | rectangular, fixed at RTL freeze | die 2150 x 2800 um, core 1300.32 x 1954.26 um | route-02 |
| pads, keep-out, macros, scan | plan's sides and order, 300 um keep-out, R0/MX, 80 um channels, six balanced chains | all 14 floorplan checks pass; chains of 1426 to 1427 flip-flops | route-02 |
| spare cells | groups of at least 1.5% of instances, none farther than 150 um | 1,540 cells in 140 groups on a 140 um grid; not measured on a final database | route-02 |
| global routing | no overflow | 38, at the row buffers' east edge | route-02 |
| static IR drop | 1.6% per rail at the workload's and at scan shift power | not measured (no routed database) | none |
| tx clock-to-out (DR-12) | 12 ns into 10 pF | not measured (no routed database) | none |
| antenna, DRC, LVS, density | zero violations, no waiver | not run (no detailed routing) | none |

Closed: the specification, interface and review documents; the full RTL, frozen; the reference model and its
cases; the chip testbench (eleven runs, all passing), its coverage and its mutant bar; the flow through
placement, spare cells and clock trees, with timing met after the clock tree; the routing, finishing and
view stages as scripts; the project's own gate-level simulations and layout checks with their
failing-input runs; `make signoff`; the CI test command.

Open: global routing in route-02 left 38 overflows and long detours between lookup cells in different bands
(runs/route-02.rst), so the flow needs timing repair on the global routes and a placement of the lookup that
respects the SRAM rows before detailed routing. Detailed routing, antenna repair after it, the GDS with
seal ring, bond pads and fill, the hand-off views and the whole sign-off run have not been reached, and
every check that needs them stands in `signoff/pending`, with the project's own scripts that need the final
netlist or database. The size is about twice the plan's 32,000 cells (doc/specification.rst gives the
breakdown and the cause), so the die is set by the core rather than the pads.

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
- The core supply straps have had no DRC, and IR drop, at the workload's or at scan shift power, is not
  measured, since no routed database exists yet.
- The placer puts lookup cells that share nets in different bands between the SRAM rows, and estimates those
  nets as straight lines across the rows. The routes go around the rows, which costs about 10 ns on the
  worst lookup paths (route-02).
- The SRAM clock pins hang on register-tree leaves chosen by distance alone, up to 156 um from the leaf's
  other loads (route-02), and the tree builder clocks the clock gates from a tree of their own, about 1.5 ns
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
| spare cells | at least 1.5% of instances, none farther than 150 um from any cell | `make check-spares` | `make check-spares-fault` |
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
