# Fitzroy-CLS

Fitzroy-CLS is a pixel cluster concentrator in IHP SG13G2. It sits on a hybrid pixel module behind four
readout chips, takes their hits over four 6-bit ports on a 40 MHz port clock, finds clusters of
neighbouring hits on a 133 MHz core clock and sends one 48-bit record per cluster over a 16-bit output
port. Registers are reached over SPI, a memory BIST controller tests the ten SRAM macros, and six scan
chains share data pins. The chip is one flat design, `fcls_chip`, with its 68-pad ring.

![Placed chip, run trial-07](runs/trial-07/placed.png)

## Status

The design is not signed off. The RTL, the testbench and the flow through detailed placement are in
place; clock tree, routing, GDS and the whole sign-off run are the next work. What is not met yet is
listed with its reason in `signoff/pending`.

Targets against results. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty,
scan flip-flops and the clock gate in, on ideal clocks after detailed placement; hold is at the fast corner. The
SRAM figures rest on the kit's Liberty views of the macros. Bench figures come from the chip testbench at
commit 456ea99, run by `signoff run --only lock,design,bench,mutants`.

| target | specification | result | run |
|---|---|---|---|
| core clock, setup | 7.5 ns; trial target at placement: WNS no worse than -0.375 ns | WNS -0.084 ns, TNS -0.364 ns | trial-07 |
| hold | 50 ps uncertainty, fast corner | +0.049 ns after hold repair | trial-07 |
| labeler pass (DR-11) | one pass in one core cycle, 6.0 ns of logic and wire | +0.281 ns of slack | trial-07 |
| throughput | `cycles_per_hit_x100` at most 400 | 297 | bench, workload run |
| losses in the workload | `lost_hits` 0 | 0 | bench, workload run |
| close to first record (DR-4) | 16 core cycles to the record register | at most 225.0 ns at the pins against a 232.5 ns bound | bench, window run |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30, 15 of 20 | mutant run at 456ea99 |
| size | about 32,000 cells, LIVE_LABELS 64 to 128 | 68,743 logic cells at 128 labels; 61,214 at 64, the setting chosen | synth-01, trial-07 |
| utilization | 53% of the core left by the SRAMs and the keep-out | 53.0% at the floorplan, 57.5% after placement | trial-07 |
| outline | rectangular, pad limited (at least 1.76 x 2.48 mm) | die 2150 x 2800 um, core 1300.32 x 1954.26 um | trial-07 |
| pads, keep-out, macros, scan | plan's sides and order, 300 um keep-out, R0/MX, 80 um channels, six balanced chains | all 14 floorplan checks pass; chains of 1426 to 1427 flip-flops | trial-07 |
| static IR drop | 1.6% per rail at the workload's power | not measured | none |
| tx clock-to-out (DR-12) | 12 ns into 10 pF | not measured | none |
| antenna, DRC, LVS, density | zero violations, no waiver | not run (no routing yet) | none |

Closed: the specification, interface and review documents; the full RTL with all ten SRAM macros; the reference
model and its cases; the chip testbench (eleven runs, all passing) and its mutant bar; the flow through detailed
placement with the placed-timing trial target met; the CI test command.

Open: the size is about twice the plan's 32,000 cells (doc/specification.rst gives the breakdown and the
cause), so the die is set by the core rather than the pads; the worst placed paths are the lookup's
eviction-buffer writes (runs/trial-06.rst); clock tree, routing, finishing, GDS and the whole sign-off run are
not written yet, and every check that needs them stands in `signoff/pending`. Four surviving mutants
(record queue address bit, and three in the labeler's free-label logic that need more live labels than the
pins can hold) are listed in the mutant run's report.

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
- Eviction-buffer overflow is not reached by any chip-level run; near a full buffer the RTL can drop an entry
  that the model would still keep, because a slot still read by the output stage is not reused.
- The idle-cycle sweep's bound (every word cleared before it is about 12,300 crossings old) is derived from the
  banks' idle share at full rate, not measured.
- The bench's crossing-count check after `rst_n` takes the second `clk_port` edge after release as crossing 0,
  which follows from the two-flop reset synchronizer but is not stated by the specification; its receiver
  overflow check has about 15 crossings of margin against the row buffer clear.
- The core supply straps have had no DRC, and IR drop is not measured.

There is one sign-off level, `fcls_chip`, so flat timing across a hierarchy does not apply.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in this order:

1. `python3 -m unittest discover -s model`, the reference model's own tests, and `python3 model/gen_cases.py`,
   whose output must equal the committed cases;
2. `make unit`, the unit testbench of admission and labeler (label exhaustion);
3. `signoff run signoff/fcls_chip.toml --only lock,design,bench,mutants`, the testbench on the RTL and its
   mutants;
4. `make ci-flow`, synthesis, floorplan, pads, macros, power grid, global placement and scan stitching, which
   fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
   unconnected supply;
5. `signoff run signoff/fcls_chip.toml --early`, on the placed database;
6. `make check-floorplan` on the detailed placement database (legalized and repaired), and
   `make check-floorplan-fault`, which shows that check failing on a copy with one macro turned.

`make` builds the chip through detailed placement and draws it. Each stage saves its database in
`build/flow/` and is redone only when the content of its inputs changes. `THREADS` sets the thread count
(4 by default; runs repeat exactly at a fixed count).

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
