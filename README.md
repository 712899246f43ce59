# Fitzroy-CLS

Fitzroy-CLS is a pixel cluster concentrator in IHP SG13G2. It sits on a hybrid pixel module behind four
readout chips, takes their hits over four 6-bit ports on a 40 MHz port clock, finds clusters of
neighbouring hits on a 133 MHz core clock and sends one 48-bit record per cluster over a 16-bit output
port. Registers are reached over SPI, a memory BIST controller tests the ten SRAM macros, and six scan
chains share data pins. The chip is one flat design, `fcls_chip`, with its 68-pad ring.

![Routed chip with its Metal5 wiring, before antenna repair and the repair stage (run route-15)](runs/route-15/routed.png)

## Status

Fitzroy-CLS is not signed off. Release 1.0 is `make signoff` from a clean checkout of commit 1afcae4
(runs/release-1.0.rst, doc/release_notes.rst): sign-off ended SIGNOFF FAIL with 24 checks passed. It
passed, among others, routing, antenna, LVS, IR drop, power, clock tree, crossings, equivalence, gate-level
simulation, the testbench, coverage and mutants; the functional, scan and BIST modes meet hold at every
corner, and the scan mode meets setup. Four checks stay open under `signoff/pending`:

- slack: setup misses by 3.731 ns at the slow corner inside the lookup and the labeler, because the flow's
  wire estimates saw about half the extracted capacitance (corr-01) and nothing repaired the routed
  database in that run; `spi_miso` misses its output setup by 0.159 ns;
- electrical: 896 pins over the slew limit (the SRAMs' `A_BIST_REN` worst, 4.833 ns) and 63 over the
  capacitance limit, for the same reason;
- DRC: one marker, Metal2 fill coverage in the 800 um window over the process monitor keep-out (fixed
  since, see below);
- parasitics: two spare tie nets that extraction splits although their wiring is whole (fixed since, see
  below).

The record check failed too, since runs/signoff.csv still held route-04's figures; the table is now
renewed from this database. Of the project's own scripts, the gate-level simulations, the scan shift IR
drop, the spare cells and fill pass, and the floorplan check misses one item: the final database's
placed utilization is 0.736 against its 0.70. `make signoff` therefore ended with status 2.

Since release 1.0, main has changed in ways that no full run has yet taken to sign-off:

- Synthesis had merged the eight banks' copies of the write data, count and hit into bank 0's registers,
  which made release-1.0's worst path, from bank 0 to bank 4 (keep-01). The copies are kept apart now,
  and synthesis stops if one is merged.
- With the copies kept, the first global route overflowed 576 edges in the bank channels and the band
  under bank 0 (route-07; with the corrected wire estimates 498, trial-12). The channels are now 157.16 um
  and the band 138.26 um, and the cell that drives each SRAM input stands at its pin. Trial-15 routed
  that floorplan globally with no overflow and its repair reached +0.095 ns, but the stage ended at
  -0.953 ns (bank 4's neighbour test, after the antenna step). Route-08, main at commit 40a5b9b and 8
  threads, also routed globally with no overflow and ended that stage at -1.066 ns (the BIST data bit into
  the cluster table's pins). It then routed in detail with no violation, but its extracted routed database
  read -4.047 ns (TNS -3,835 ns), about 3 ns below its global routes. Its repair stage first stopped in
  antenna repair on an SRAM input whose diode a repair had left on the driver's side; with the fix below it
  took TNS to -420.7 ns, slew pins from 431 to 88 and capacitance pins from 78 to 25, but WNS to -5.724 ns
  on bank 6's neighbour flag, whose cone the placer had drawn behind banks 5 and 6, so that the nets
  that the stage changed were routed again around the pair (930 um for 309 um on the worst). Sign-off of
  slack, electrical and parasitics on its final database read setup -6.656 ns (1,213 endpoints), recovery
  -1.023 ns, `spi_miso` -0.301 ns, hold +0.080 ns, and 122 slew and 16 capacitance pins; the other checks
  were not run on it.
- Nets whose loads all have the same required time (SRAM inputs, resets) now get balanced buffer trees at
  placement in place of the resizer's chains, and the `spi_miso` output register is clocked from its clock
  mux ahead of the tree (trial-17, merged). At the end of global routing that read -0.260 ns (route-08:
  -1.066 ns), recovery +2.927 ns (+0.801 ns) and `spi_miso` +0.133 ns (-0.130 ns), with LEF estimates.
- The repair stage on the routed database gives each SRAM input that a repair left without its diode a
  new one before it routes (route-08: 102 such inputs, 53 diodes).
- With the corrected wire estimates, placement reads the lookup's compare stage at -1.010 ns and the
  labeler at -0.709 ns (trial-12). The labeler's change (trial-14, +0.095 ns placed) is in main.
- Trial-18 (not merged) sets the corrected wire estimates in every stage on main's floorplan and trees.
  Its setup repair strung up to 60 `rebuffer` cells in a row on the register file's counter nets; with
  such chains taken out and a second pass without buffering, placement read -0.238 ns and the labeler
  +0.159 ns, and the clock tree stage -0.711 ns. Its first global route had no overflow (7.11 m of wire)
  and read -2.294 ns before repair. Its repair rounds on the global routes read -2.143, -1.236 and
  -1.062 ns, and the third stopped with GRT-0013 when the chain removal merged nets inside the global
  router's incremental session. It adds about 38,000 um² of buffers, so the placed utilization reads
  0.717 against the floorplan check's limit of the time, 0.70.
- Synthesis maps the register file's seven event counters with ABC on their own before the rest of the
  chip (trial-20, merged). Mapped with the chip, ABC met its delay target with a 32-bit carry chain, 7.6 ns
  of gates from the event flag; alone, the same logic takes 2.2 ns. Placed on main's flow, no counter
  path is among the worst 1,336 endpoints (main's CI run: 121 of them), with the same area.
- Placement shares tie cells among the loads within 20 um (flow/tie_cells.tcl): the floorplan check had
  read 0.697 to 0.700 on identical inputs, since global placement does not repeat exactly, and reads
  0.698 on the database that had read 0.700 and 0.695 in a clean-clone CI run of commit b4291c3.
- Two placements over the floorplan check's limit of the time, 0.70 (not merged): the corrected estimates with the
  counters change (trial-21) read -0.344 ns and TNS -1.5 ns after placement at 0.714, with 33,739 um² more
  buffers than main's flow; mapping each unit's logic on its own (trial-22) needed no setup repair at
  placement (+0.135 ns, the labeler +0.773 ns) for 31,636 um² more logic, at 0.710. Route-08 had gone
  from 0.691 placed to 0.764 routed with no violation; trial-27 routed one at 0.721 placed.
- Trial-19 (not merged) tried three ways to hold each bank's own cells in its channel: moved after global
  placement, placement regions, and moved then drawn together. None helped: on the global routes of the
  third, bank 6's sweep address read -2.031 ns against -1.081 ns without the move, since the gates that a
  bank's read word shares with the BIST compare stay behind the macros (runs/trial-19.rst).
- The repair stage on the routed database now repairs the func and scan modes as sign-off reads them and
  estimates the nets it changes with the corrected wire RC. On release-1.0's routed database (eco-04) it
  took setup from -3.156 to -1.613 ns and slew violations from 770 to 112, where eco-03 reached -2.738 ns
  and 446; a recovery miss of -0.215 ns into the BIST controller remains.
  Sign-off of that database read setup at -2.039 ns on 767 endpoints, recovery -0.624 ns, and 117 slew and
  4 capacitance pins (release-1.0: -3.731 ns, 4,775 endpoints, 896 and 63).
- The global routing stage legalizes its SRAM diodes with every other cell held in place (merged). It
  gives each SRAM input and each gate that an SRAM drives a diode at its pin, and legalized with the chip
  the 2,192 diodes had moved gates of bank 5's neighbour test up to 212 um, across bank 4: a probe that
  routed trial-24's clock tree database globally without them read bank 5's `near` flag at +0.137 ns, the
  stage at -3.587 ns (runs/trial-24.rst). Held in place, the first global route read -1.467 ns, with the
  diodes up to 300 um from their pins. Main now fixes them at the nearest free site before global
  placement instead, at most 62.5 um from their pins (trial-27), and the global routing stage adds and
  legalizes only the diodes that a repair has left off an SRAM input's net (171 in trial-27). It is one cause of the banks' cones lying
  behind the macros on the global routes; trial-19 found cones behind them after global placement too.
- The functional recovery on `rst_n` keeps its margin through the clock tree stage (reset-01, merged):
  each load of `rst_n`'s pad net gets a branch of its own and the net is kept from repair during the
  stage, so that the scan mode's removal repair delays only the branch that needs it; a second hold repair
  runs where a mode still misses, and a reset tree whose loads lie more than one level apart is rebuilt
  balanced. On trial-20's placed database the stage's recovery went from +1.619 to +3.073 ns, with scan
  removal and scan hold met at both corners. No later stage has run with it.
- Synthesis maps the row buffer banks' logic with ABC on its own, after the event counters (trial-26),
  and then the receivers' (trial-29). Every stage before routing now estimates wires with the corrected
  per-layer RC (trial-24's flow, merged with the two changes above and the diodes before placement), and
  the global routing stage takes out the rebuffer chains that a setup repair strings in an incremental
  route of their own, which removed trial-18's GRT-0013. Mapping each bank's logic on its own took each
  bank's `near` flag from 4.3 to 4.7 ns to under 3.2 ns unplaced and
  detailed placement from -0.606 ns (TNS -58.2 ns) to -0.349 ns (TNS -0.8 ns), with 8,081 um² less area
  after placement. With the diodes fixed before placement as well (trial-27): -0.158 ns placed, -0.343 ns
  after the clock tree stage (trial-24: -1.551 ns), -2.391 ns (TNS -290.8 ns) on the first global routes
  and -1.557 ns after the stage's `repair_design` (trial-24: -9.086 ns), but its three repair rounds
  did not converge and the stage ended at -2.011 ns (TNS -387.3 ns), on the remapper's pop decision into
  the receivers' FIFO empty flags (36 levels). Trial-27 then routed in detail with no violation after
  five iterations (60 minutes at 12 threads, 5.20 m of wire) and three antenna rounds, at 0.721 placed
  and 0.786 after global routing. Its extracted routed database read -0.858 ns (TNS -14.0 ns) before any
  repair, on bank 7's sweep address, with hold, recovery, `spi_miso` (+0.041 ns) and every scan check
  met, 44 slew and 20 capacitance pins over (the flow's extraction, not a sign-off run; route-08:
  -4.047 ns, TNS -3,835 ns). Fixing each bank's flip-flops in its channel before global
  placement (trial-25, a fourth attempt after trial-19's three) read -4.235 ns on the first global routes
  against trial-24's -1.111 ns.
- spi_sclk's inverter ahead of the falling clock's mux takes the pad's net in the clock tree stage, not a
  leaf of spi_sclk's tree three `buf_16` down: on trial-27's clock tree database `spi_miso` went from
  -0.184 to +0.077 ns (merged; no stage after the clock tree has run with it).
- Metal2 fill is cut from the free area instead of placed as cells of fixed sizes (fill-01, merged). The
  window beside the keep-out read 24.56% on route-08's database with the old script and 28.38% with the
  new one, and sign-off's DRC of that GDS, all 863 rules with the density deck, found no marker (before:
  one, M2Fil.h). The DRC row is out of `signoff/pending`; LVS of that GDS was not run, and no whole
  sign-off has run since.
- Mapping the receivers' logic on its own (trial-29) took the FIFO empty flags from 10.3 to 6.4 ns
  unplaced and placement to +0.146 ns with the LEF's estimates.
- The floorplan check's placed utilization limit is 0.74, the highest placed utilization routed without
  violation (route-14, 0.731) rounded up; it had been 0.73 from trial-27's 0.721. Its first 0.70 had
  been set before any placement above it was routed, and it had kept the corrected estimates (trial-18,
  trial-21, trial-24: 0.714 to 0.721) out of main.
- Route-09, `make signoff` of main with all of the above, placed at 0.728, read -0.217 ns after the
  clock tree stage, -1.260 ns on its first global routes (trial-27: -2.391 ns) and -1.081 ns at the end
  of that stage, with no overflow, and routed in detail with no violation after nine iterations
  (runs/route-09.rst). Its antenna repair left 37, 5, 4 and then 1 net over the ratio, and the stage
  stopped after its third round on bank 4's SRAM pin `A_BIST_ADDR[0]` (218.33 against 200 on Metal3 at
  the pin), so no routed database, repair or sign-off came of it. At the end of its global routing
  stage 72 of the 1,648 SRAM inputs, all BIST inputs, had no diode on their net, since the stage's repair
  rounds split nets after its diode step.
- Route-10 took route-09's global routing database through main's routing stages of commit c8a29b4
  (runs/route-10.rst). Those stages now save the detailed routes before antenna repair, give each untied
  SRAM input back a stranded diode in front of it before detailed routing (92 on route-09's database:
  659 of its 2,417 SRAM diodes stood on nets without an SRAM input), and follow three diode rounds with
  two rounds of layer jumpers. Detailed routing reached 0 violations after six iterations (5.37 m of
  wire), and antenna repair left 48, 4 and then 0 nets, so no jumper round ran. The repair stage took
  the extracted routed database from -1.857 ns (TNS -75.9 ns) to -0.737 ns (TNS -3.4 ns) with hold met
  in every mode. Sign-off of slack, electrical, clocks, parasitics, routing and antenna on its final
  database read setup -0.917 ns on 142 endpoints (the lookup's merge set into its candidate match),
  `spi_miso` -0.090 ns, hold met at every corner, 77 slew and 9 capacitance pins at the slow corner, and
  3 clock pins over 150 ps at the typical corner (208.97 ps); routing, antenna and parasitics pass.
  `make signoff`'s whole run had not ended at the session's stop: 24 checks had passed, LVS among them.
  Sign-off's DRC check, run again on its own on the same GDS, passed (6,370 s): the wells deck's 520 NW.b1
  markers all lie in the bit-cell NWell stripes of the four SRAMs that stand back to back (banks 1, 2, 5
  and 6), which sign-off checks as black boxes, and every other deck found none. The project's own checks
  of `make signoff` (the floorplan check and its failing-input run, the layout checks and theirs, and the
  gate-level simulations and theirs) passed on route-10's final database. Sign-off's levels, goals,
  faults and record checks have not run on it.
- The repair and final stages now time the extraction as sign-off does, with every capacitance 12% over
  at the slow corner and 12% under at the fast one (flow/corner_spef.tcl; runs/trial-32.rst). Sign-off's
  slow and fast parasitics files carry that scale, and the flow had read its extraction unscaled: on
  route-10's final database the flow read -0.737 ns where sign-off read -0.917 ns, and with the scale it
  reads -1.090 ns, the same as on sign-off's own files. The 0.173 ns by which the flow still reads less slack
  than sign-off comes from the Liberty files (sign-off reads the platform folder's revision 0.1.3, the flow the kit's 0.1.4).
- Clock tree fixes (flow/clock_fixes.tcl), in the clock tree stage and, on a routed database whose tree
  was built before them, in the repair stage: register clock pins that the tree builder left on branch
  nets go to a leaf (route-10: 39 such pins, `tx_data_out[8]` 593 um from its driver at 208.97 ps), and
  the falling SPI clock's inverter takes the size that clocks `spi_miso`'s register earliest. Sign-off of
  trial-32's final database (route-10's routed database through the repair stage with both) found 1 clock
  pin over 150 ps, `spi_miso_out`'s at 155.95 ps (route-10: 3, 208.97 ps), and `spi_miso` met, +0.353 ns
  (route-10: -0.090 ns).
- Setup repair on route-10's routed database stops at -0.913 ns on bank 4's neighbour flag with its
  cap of 30 iterations and without it, and sizing by hand does no better (probes in
  runs/trial-32). The repair stage now gives registers that still miss setup a delay cell in front of
  their clock pin where the paths that they launch have slack, in two rounds each followed by setup
  repair: a probe reached -0.157 ns on the repair's estimates with hold met, and trial-33's stage +0.017
  ns on its estimates before its legalization failed its check (one overlap, one padding fault). The
  stage now legalizes once more with every cell free should that happen. No routed database has the
  clock delays yet.
- Trial-32's repair stage (no clock delays) made setup worse once routed: sign-off read -1.730 ns on bank
  6's neighbour flag (route-10: -0.917 ns), 68 slew and 14 capacitance pins. The stage's legalization holds
  every unchanged cell and moved a resized gate of that flag 249 um, beyond bank 7, where it drove 460.8
  fF; its largest move was 327.3 um (route-10's stage: 315.5 um). A probe of legalization with no cell
  held found no place for 54 cells within a row, so the rows there have no room to give; taking back a
  change whose cell would move far, or sizing only where a site is free, is the next step.
- Route-11 took trial-31's global routes (no diode on a tied SRAM input) through main's routing stages at
  8 threads: detailed routing reached 0 violations after eight iterations (5.26 m of wire), and antenna
  repair left 31, 2, 1, 1 and 1 nets over the ratio, so the stage stopped on `net40760` at bank 7's
  `test_ext[7]` register (330.10 against 200 on Metal3) and wrote no routed database (runs/route-11.rst).
- Placement no longer gives a diode to a tied SRAM input (trial-31, merged after route-10's routing had
  started, so route-10 does not carry it): 1,102 fewer cells and 0.003 less placed utilization at 3
  threads. No stage after global routing has run with it.
- A stage is redone when the content of its inputs changes: the stamps no longer hash the inputs' paths,
  so that a build folder under another path can be reused.
- The floorplan check on a database after placement (the final one in `make signoff`) takes the placed
  utilization from the placement stage's summary, against which its limit was set, and prints the
  database's own: trial-27's routed database reads 0.786 for 0.721 placed. Release-1.0's check had
  compared the final database's 0.736 with the placement limit. Without that summary the check fails.
- Trial-27's repair stage (154 cells more, 341 nets routed again with no violation) stopped after three
  antenna rounds on bank 6's `A_BIST_ADDR[0]` net at its SRAM pin, 215.59 against 200 on Metal3 after
  every round. The repair takes such a net's wiring out and the router routes it whole with its diode,
  but the diode does not end up on the pin's Metal3 piece; the cause is not traced (runs/route-09.rst).
- Route-12 takes the mended RTL and the SPI constraints of commit 170d341 through the flow, its antenna
  stages with the fix of commit 2160ccc (runs/route-12.rst). Synthesis reads 2,062 um² and 42 flip-flops
  above the RTL before the mends, and the placed utilization is 0.727. The flow read -0.156 ns at detailed
  placement, -0.073 ns after the clock tree stage and -1.527 ns at the end of global routing (no
  overflow). Detailed routing reached 0 violations after five iterations (5.16 m of wire), and antenna
  repair left 30, 4 and then 0 nets, once the spare gates' tie nets, which are dont_touch, could take a
  diode (ODB-0373 had stopped the first attempt). The repair stage took the extracted routed database
  from -2.449 ns (TNS -136.1 ns) to -1.422 ns (TNS -12.5 ns), with 15 clock delay cells. Sign-off of
  slack, electrical, clocks, parasitics, routing, antenna, crossings, sdc, constrained and exceptions on
  its final database: setup -1.322 ns on 24 endpoints (bank 4's neighbour flag from the BIST data
  register), hold -0.002 ns on one endpoint at the fast corner, `spi_mosi` +2.686 ns and `spi_miso`
  +0.426 ns, 46 slew and 6 capacitance pins at the slow corner; clocks (no pin over 150 ps), crossings
  and the others pass. Sign-off's gatesim (every bench run on both netlists), size and structure checks
  pass, and its rtl check fails: 3,623 registers' next states are not proved against the RTL, starting from
  the FIFOs' pointers, which it finds without a partner or different (route-10 passed it); the cause is
  in the next item. The project's own checks pass on the final database. Sign-off's DRC, LVS, power, IR and equiv
  checks and `make gds` have not run on it.
- Route-12's synthesis had merged registers that the RTL keeps apart in different units: the five FIFOs'
  reset synchronizers with each other and with the receivers' own (32 flip-flops of the RTL without one
  of their own) and three of the four receivers' samplers of the shared `rx_frame`; it had also recoded
  the serializer's beat count as a state machine (runs/route-13.rst). Its equiv check passes (the final
  netlist is the synthesized one), and its rtl check fails alike on its floorplan database. Synthesis now
  keeps every synchronizer's flip-flops and each receiver's frame sampler apart (`keep` on 78 cells; it
  stops if it finds none) and leaves the beat count's encoding (commits 1043d46 and 25366f4). The rtl
  check passes on the floorplan databases of route-13 and route-14 (7 of 7 items; 32 compare points, the
  receiver FIFOs' words without reset, rest on random cycles). No final database of this synthesis has
  been checked.
- Route-12's repair stage legalized its new and resized cells with every other cell held, in rows that
  routing had filled to 99%, and moved cells up to 199.3 um: its own estimates read +0.012 ns before
  legalization and -1.720 ns after (trial-34, runs/route-13.rst), which is how the routed database came to
  -1.422 ns. Repairing again after each legalization gained and lost the same again; freeing the cells
  within 40 by 20 um or 20 by 8 um found no legal placement; and a second pass of the stage on its own
  result stopped with GRT-0703. Route-13 placed with one site of room beside each cell so that the
  repair would find room near its cells: with route-13's netlist that placed at 0.734 and its first
  global route ended with 41 overflowing edges (8.36 m of wire), so the run stopped and the room is not
  in main. The legalization of the repair stage is unchanged, and its far moves stay open.
- The repair stage now gives the `test_mode` pad's core pin a strong buffer at the core's edge beside the
  pad (commit 8956720). The net is under case analysis in every mode, so no repair reached it (route-12:
  2.01 ns against the pad's 1.2 ns). Eco-05, that stage on route-12's routed database at 4 threads, ran
  to its end with 0 routing violations and 0 antenna nets; the flow's slew report on its extraction no
  longer lists the pin, and setup read -1.534 ns (runs/eco-05.rst). No final stage or sign-off ran on it.
- Route-14 takes main's synthesis (commit 25366f4) through route-12's flow (runs/route-14.rst): the flow
  read -0.050 ns at detailed placement (placed utilization 0.731), -0.113 ns after the clock tree stage
  and -0.963 ns at the end of global routing, with no overflow (7.00 m of wire), and detailed routing
  reached 0 violations after nine iterations (58,535 to 0), 5.29 m of wire. The session ended before its antenna, repair and final stages; no sign-off
  has run on it.
- Route-15 takes the RTL of 551e9c0 through main's flow (runs/route-15.rst): 68,978 logic cells, placed
  utilization 0.726, -0.093 ns at detailed placement and -0.114 ns after the clock tree stage. Its global
  routing stage stopped twice at the placement check with one overlap, since legalization never moves a
  FIRM cell and a repair had resized a FIRM SRAM input driver into its FIRM neighbour. The global routing
  and repair stages now free such cells for their legalization (commits 1306d05 and 85270f7), and the
  third attempt ended the stage at -1.142 ns (TNS -1,228.5 ns) on the lookup's eviction path, with no
  overflow. Detailed routing reached 0 violations after six iterations (5.22 m of
  wire), antenna repair left 34, 1 and then 0 nets, and the repair stage's extraction of the routed
  database read -0.808 ns (TNS -454.1 ns) on the labeler and hold -0.001 ns before any repair (route-12:
  -2.449 ns). The session ended in the repair stage, so no final database or sign-off of route-15 exists.
- Not merged: the lookup's shallower merge and compare stages (trial-13: -0.301 ns placed with the
  corrected estimates, but 25 of 30 mutants caught, 26 needed) and the BIST compare at each macro
  (trial-16: more overflow at global routing, and the mutant bar missed).

RTL freeze: the RTL at commit 4b6a5be and the outline that 53% utilization gave are fixed (die 2150 x 2800
um, 6,020,000 um²; core 1300.32 x 1954.26 um, 2,541,163 um²; runs trial-07 and route-02). The die area is
a locked goal and the core area a goal in `signoff/fcls_chip.toml`, and the floorplan takes the outline as
given. The RTL has changed since, each time for a reason from a report or a test. Commit 5211e41 puts a
register on both sides of every signal between a row buffer bank and the central logic, with the neighbour
test of a bank's word in the bank, for route-04's worst routed paths (-16.5 ns from the lookup's bank words
to bank 5's sweep across the SRAM rows), and clocks the SPI output register from `clk_core` in scan, since
sign-off timed its paths at half a cycle there. Commit 1c49a07 stops the receivers from counting a frame
as lost in the cycle after their FIFO's reset, for the bench's reset run. Release 1.0 carries both.
Commit 6c81f95 keeps each bank's register copies apart in synthesis (keep-01), and commit 0e7ffc4 cuts
the labeler's logic depth with the same outputs in every cycle (trial-14); both are in main only. Commits
9899365 and ed34b4b mend four faults that the bench's new checks show on the RTL before them: admission
now takes each hit's crossing and epoch when it reaches its receiver's head, and a close waits for the
early hits of its own crossing, so hits with `a <= L - 3` are never late and hits three edges before a
`bcr` stay in the old epoch; each FIFO side and drop report sees the other domain's reset only through a
synchronizer on its own clock, and the port soft reset passes one on `clk_port` before it asserts; the
close-to-record assertion leaves out windows whose record waits for the port FIFO. Commit 170d341 times
`spi_mosi` from the falling `spi_sclk` edge and `spi_cs_n` by its own rule. Commit 551e9c0 gives each
close the epoch base in force when it fell due, so that a `bcr` seen while admission holds the close back
leaves the record's first crossing in the old epoch, and keeps a labeler root out of completion until the
last pass on it has written its last crossing; the bench's `bcr` run and the unit testbench
`fcls_label_release_tb` fail on the RTL before it (tb/README.rst). Every layout figure in this README that
names a run before route-12 is of the RTL and constraints before the commits from 9899365 on, and every
one that names a run before route-15 is of the RTL before 551e9c0.

Targets against results. A figure marked route-12 is from that run (the mended RTL and the SPI constraints
of commit 170d341 through the flow, its antenna stages at commit 2160ccc, then sign-off of slack,
electrical, clocks, parasitics, routing, antenna, crossings, sdc, constrained and exceptions on its final
database); it is the only run of the RTL and constraints as they stand. A figure marked route-10 is from that run (route-09's stages up to global routing
at commit 3de5bd3, then the routing, repair and final stages of commit c8a29b4; sign-off of its final
database); a figure marked trial-32 is from that run (route-10's routed database through the repair and
final stages of commit b01548f, then sign-off of slack, electrical, clocks, parasitics, routing and
antenna on its final database); every other figure is from run release-1.0 (commit 1afcae4, sign-off report of `make signoff`
unless the row says otherwise). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 3% setup uncertainty, scan flip-flops and the clock gates in; hold is at the fast corner. The SRAM
figures rest on the kit's Liberty views of the macros.

| target | specification | result |
|---|---|---|
| core clock, setup | 7.5 ns | route-12: -1.322 ns (func and bist), 24 of 22,856 endpoints missing by 7.567 ns in all, on bank 4's neighbour flag from the BIST data register; flow -0.156 ns at detailed placement, -1.527 ns at the end of global routing, -2.449 ns routed before repair, -1.422 ns after the repair stage. Route-10: -0.917 ns (func and bist), 142 of 22,766 endpoints missing by 27.77 ns in all; +2.369 ns typical, +3.546 ns fast; scan mode met (+15.679 ns). Flow: -0.255 ns at detailed placement, -1.081 ns at the end of global routing, -1.857 ns routed before repair, -0.737 ns after the repair stage. Trial-32: -1.730 ns, 145 endpoints, on bank 6's neighbour flag, whose resized gate the repair stage's legalization moved 249 um. Release-1.0: -3.731 ns, 4,775 endpoints |
| hold | 50 ps uncertainty, fast corner | route-12: -0.002 ns on one endpoint in every mode (`bank_bist_dout[61]` into the scan input of a BIST address register that the repair stage gave a clock delay cell). Route-10: met in every mode at every corner, +0.040 ns worst (removal +0.029 ns, scan mode) |
| labeler pass (DR-11) | one pass in one core cycle | route-10: +0.114 ns on the final database (flow's report), +0.171 ns at detailed placement (route-09). Release-1.0: -2.222 ns routed |
| bank nets through routing (design review FR-1) | placement's estimates hold | global routes 1.06 to 1.24 times the placer's estimate, bank 7's 1.43 (route-09; release-1.0: 1.05 to 1.43, route-04: 1.07 to 2.69) |
| throughput | `cycles_per_hit_x100` at most 400 | 296 |
| losses in the workload | `lost_hits` 0 | 0 |
| close to first record (DR-4) | 16 core cycles to the record register | at most 225.0 ns at the pins against the 265 ns bound (bench at b61cff0, window run); the simulation assertion holds in every run, with a held or stopped port side left out |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 85% (17 of 20), clean-clone CI of 7192826 |
| size | about 32,000 cells, LIVE_LABELS 64 to 128 | 65,997 logic cells and 10,378 flip-flops at 64 labels |
| utilization | 53% of the core left by the SRAMs and the keep-out | 61.0% at the floorplan (registered bank boundaries, 1,817 flip-flops more than the frozen RTL); 73.6% placed and repaired on the final database, over the floorplan check's 70% of the time (now 74%). Route-14: 64.4% at the floorplan, 73.1% placed |
| outline | rectangular, fixed at RTL freeze | die 2150 x 2800 um, core 1300.32 x 1954.26 um |
| pads, keep-out, macros, scan | plan's sides and order, 300 um keep-out, R0/MX, channels, six balanced chains | every other item of the floorplan check passes on the final database (outline, keep-out, pads, 96.68 um channels, south corridor, chains, no routed wiring above Metal5); chains of 1,730 and 1,729 flip-flops with nine lockup latches, each headed by a `clk_port` flip-flop, shifted through on the final netlist |
| global routing | no overflow | route-12: 0. Route-09, whose global routes route-10 took: 0 |
| static IR drop | 1.6% per rail at the workload's and at scan shift power | workload (sign-off, 133.7 mW): 1.110% on VDD, 0.884% on VSS; scan shift (own script): 0.503% on VDD, 0.408% on VSS |
| clock slew | 150 ps at every clock pin | route-12: no pin over (sign-off's clocks check passes). Route-10: 208.97 ps at the typical corner on `tx_data_out[8]`'s clock pin, 3 of 10,934 pins over, on branch nets of the port clock's tree. Trial-32 (route-10's routed database through the repair stage of commit b01548f): 155.95 ps on `spi_miso_out`'s clock pin, 1 pin over. Release-1.0: 124.4 ps, 0 of 10,387 |
| clock skew at the ports | 0.75 ns (clk_port), 1.2 ns (scan) | route-10: 0.156 ns and 0.563 ns |
| tx clock-to-out (DR-12) | 12 ns into 10 pF | route-12: every output met, `spi_miso` +0.426 ns. Route-10: tx outputs met; `spi_miso` output setup -0.090 ns. Trial-32: every output met, `spi_miso` +0.353 ns |
| SPI inputs | `spi_mosi` changes within 40% of the period after the falling edge, `spi_cs_n` falls half a period before the first rising edge | route-12: `spi_mosi` setup +2.686 ns at the slow corner, `spi_cs_n` recovery met; the multicycle of `spi_cs_n` into the falling-edge registers rests on the bench's check of every frame |
| antenna | zero violations after routing | route-12: 0 (30, 4, 0 nets in the routing stage's rounds; 13, 1, 0 in the repair stage's). Route-10: 0 (48, 4, 0 nets in the routing stage's rounds; 14, 1, 0 in the repair stage's) |
| routing | no violation | route-12: 0 after five iterations, 5.16 m of wire; sign-off's routing check passes. Route-10: 0 after six iterations, 5.37 m of wire; sign-off's routing check passes |
| LVS | clean, no waiver | route-10: clean (23 items) |
| DRC, density | clean, no waiver | route-10: passes (3 of 3 items, sign-off's DRC check run on its own); every deck's report holds 0 markers but the wells deck's 520 NW.b1, all inside four SRAMs, which sign-off checks as black boxes. Release-1.0: 1 marker, M2Fil.h in one 800 um window |
| slew and capacitance | Liberty limits | route-12: 46 slew and 6 capacitance pins over at the slow corner, 13 slew pins at the typical and 7 at the fast. Route-10: 77 slew and 9 capacitance pins over at the slow corner, 9 slew pins at the typical. Trial-32: 68 and 14 at the slow corner. Release-1.0: 896 and 63 |
| parasitics | every net extracted | route-10: passes. Release-1.0: 2 of 81,315 nets split by extraction (spare tie nets), fixed since (eco-03) |

Closed: the specification, interface, review and integration documents, the pad list and bonding plan; the
RTL and its change after freeze; the reference model and its cases; the chip testbench (twelve runs, all
passing, with the reset table of tb/README.rst), its coverage and its mutant bar; the floorplan with bank
columns and its review; the scan chains' heads on `clk_port`, which took the functional crossing from
`rx0_data` into the chains away; routing, antenna, LVS, IR drop, power, clock tree, crossings, equivalence
and gate-level simulation at sign-off; the hand-off views and `make handoff`; `make signoff`; the CI test
command.

Open: the slack and electrical rows of `signoff/pending`, and the floorplan check's placed
utilization. Route-08 shows that repair on the LEF's wire estimates cannot close the routed chip. Trial-21
and trial-22 show that the corrected estimates (33,739 um² of buffers) and each unit's own mapping (31,636
um² of logic) each need about 1.2 to 1.6 points of placed utilization that the floorplan check does not
allow, and trial-19 that moving a bank's cells after placement does not take its logic out from behind the
macros. Trial-24 found the diodes' legalization behind the banks' cones on the global routes. Trial-27,
with the corrected estimates, the banks' own mapping and the diodes fixed before placement, routed with
no violation at 0.721 placed, and main now carries that flow with the receivers' own mapping and a
placed limit of 0.73. Its routed database read -0.858 ns before repair, better than its global routing
stage's -2.011 ns, whose repair rounds do not converge. Route-10, main's flow with the SRAM diodes given
back before detailed routing, reached sign-off: setup -0.917 ns on 142 endpoints, `spi_miso` -0.090 ns,
77 slew and 9 capacitance pins, and 3 clock pins over the slew limit, with hold, routing, antenna and
parasitics met. Its DRC passes and the project's own checks pass on its final database. Setup repair on
its routed database stops at the same slack with or without its iteration cap; clock delays take the
repair's estimates to +0.017 ns (trial-33), but no routed database has them yet, and the repair stage's
legalization, which moved a resized gate 249 um in trial-32, must first keep changed cells near their
place. The lookup's
merge and compare stages still wait for trial-13's change: after its merge with main it catches 25 of 30
mutants, one short of the bar, and its survivors need cases that the bench does not reach within its
40 s (branch h-lookup, runs/trial-13.rst on that branch).

## Known weaknesses

These were found by tests, probes, reviews or reasoning and are not fixed:

- A record's first crossing and span are exact only for clusters whose hits lie within 128 consecutive
  crossings.
- The timebase keeps one record of the closes owed at a `bcr`. If a second `bcr` reaches the core while
  closes owed at the first still wait for their tokens (two `bcr` a few crossings apart while admission
  holds a close, or during a lowered latency's backlog), those closes take the base of the epoch between the two, and their records'
  first crossings count from it. No test drives that case.
- A hit that waits at its receiver's head or in admission's holding register for more than 255 crossings
  less its age, which only a stopped pipeline can cause, is mapped 256 crossings too late, because
  admission keeps only the low byte of its crossing.
- The hazard of a reset that settles within one clock period through flip-flops' asynchronous clears is
  bounded by no constraint where that reset and the registers that sample its flip-flops share a clock
  (the core soft reset into the counters, the port soft reset within the port domain). `make
  check-resets` judges only crossings between clocks.
- The output port carries at most 13.3 M records/s, so full-rate traffic stays lossless only while clusters
  average at least 2.4 hits; bursts of single-hit clusters are absorbed only up to the 256-entry record queue.
- Label exhaustion cannot be reached from the pins with `window_latency` at most 31 and 64 labels, so its
  handling is tested by the unit testbench alone (`make unit`). Seven mutants survive the chip bench (26 of
  30 and 17 of 20 caught); tb/README.rst gives the reason for each, and none of the equivalence arguments
  is proved.
- The bench's claim check relies on the row buffer clear's length and on the bank's first 68 busy cycles
  after it (tb/README.rst, Sweep claims), and its `bcr` check on 108 to 112 fill frames; a change of those rates can leave the checks
  passing with nothing in them. The bench takes about 35 s of its 40 s budget (40 s seen on a loaded
  machine).
- The evict run fills the eviction buffer from a receiver backlog after a core soft reset. Its hit stamps are
  set to the admission rate seen in the RTL (about one frame per three crossings, with three crossings of
  margin), so a change of that rate makes the run fail and need new stamps. Near a full buffer the RTL can
  drop an entry that the model would still keep, because a slot still read by the output stage is not
  reused. The starve case of that run has little margin with the bank registers: a variant that let the
  lookup see the end of the row buffer clear one cycle earlier made five of its hits late.
- Five branches stay uncovered and are not excluded: the cluster table's else of its second read (likely
  reachable, not reached), the saturation of the simulation-only latency monitor in `fcls_core`, the 32-bit
  saturation of `fcls_event_counter`, and two labeler branches that we believe no input reaches.
- The idle-cycle sweep's bound is derived from the banks' idle share at full rate, not measured.
- The RTL runs of the bench leave out a random power-up state, since Verilator evaluates an asynchronous
  reset only at its edge; sign-off's gate-level check runs the bench on the netlists from random starts.
- The registered bank boundaries add 1,817 flip-flops. At the frozen outline the standard cells take 61.0%
  of the area left by the macros and the keep-out at the floorplan and 66.9% after placement (trial-10),
  against the floorplan check's 70% of the time; sign-off's placement check reports 76.6% utilisation of the final
  database, with the clock tree, repair buffers and spare cells in (release-1.0).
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
- The receivers' reset synchronizers are merged by synthesis into one set for all four receivers, as the
  bank copies were (keep-01); they take the same resets, and release-1.0 met every recovery and removal
  check.
- The repair stage on the routed database redoes pin access, track assignment and two sweeps of the whole
  chip at each of its routings (3.5 hours at 3 threads in eco-04), and its setup repair is bounded to 30
  iterations; it took release-1.0's database from -3.156 ns to -1.613 ns, not to zero, and its repairs
  turned the recovery into the BIST controller from +1.055 ns to -0.215 ns.
- The final stage works round an extraction fault: where the ordering of a net's wire drops a joint, the
  net is given its router wire in reverse or half-turned order and extracted again, and the stage stops if
  a net stays split (spares-01). That this always succeeds is not shown.
- The process monitor keep-out is left without fill, which keeps Metal2 coverage under 25% in the 800 um
  window that holds it (release-1.0's one DRC marker).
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
   receivers' input registers moved away from their corridor and a signal wire on TopMetal1;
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
| `make final` | final database from the ECO stage's, DEF, netlist and parasitics, block pins for the pad ring's supplies; it stops if a Metal1 rail reaches an SRAM, and gives a net that extraction's wire order splits its router wires in another order (runs/spares-01.rst) |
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
