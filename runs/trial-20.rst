trial-20: the event counters mapped on their own
=================================================

Trial-18's placement and clock tree stage read the register file's event counters among the worst paths:
-0.206 ns after placement and -0.711 ns after the clock tree, 38 levels from the core's event flag
``ev_label_wait`` to ``label_waits[24]`` (``trial-18.rst``). Its repairs strung up to 60 ``rebuffer``
cells in a row on those nets. The RTL of ``fcls_event_counter`` is a plain saturating sum, whose carry
out selects all ones.

Diagnosis, on the synthesized netlists without wires (OpenSTA, slow corner, 7.5 ns clock on ``clk_core``,
no input or output delays):

* Main's netlist maps each counter as a carry chain through all 32 bits: ``nand2`` and ``nor2`` in turn,
  one stage a bit, 7.63 ns from ``ev_label_wait`` to ``label_waits[24]`` (-0.34 ns), 7.78 ns into
  ``evict_drops[22]`` (-0.49 ns).
* The same RTL synthesized alone, with the flow's ABC script and delay target, maps to 10 levels (ABC's
  own count). Mapped with the whole chip, ABC met its delay target with the chain, since its model has no
  wires.
* A counter written with each bit's carry as an AND of the bits below it (proved equal to the RTL's by
  Yosys ``equiv_simple`` and ``equiv_induct`` for both step widths; a copy with one carry bit wrong fails)
  was mapped by ABC, with the chip, to the same chain, 6.50 ns from ``label_waits[2]``. The RTL was
  therefore left as it is.

Change (branch trial-20, ``flow/synth.tcl`` alone): before the chip's ABC run, a first ABC
run with the same script and delay target maps only the fan-in cones of the seven counters' flip-flops,
which the script selects from the flip-flops' names and stops at flip-flop outputs. The selection must
hold all 224 counter flip-flops, or synthesis stops: with one counter's name misspelled it stopped with
"selection contains 192 elements instead of the asserted 224".

.. list-table:: Synthesis, same RTL (commit cdd84f9)
   :header-rows: 1

   * - Figure
     - main
     - trial-20
   * - logic cells, logic area
     - 66,963, 1,045,058 um²
     - 67,078, 1,044,721 um²
   * - ``ev_label_wait`` to ``label_waits[24]``, unplaced
     - 7.63 ns
     - 2.18 ns
   * - ``ev_evict_drop`` to ``evict_drops[22]``, unplaced
     - 7.78 ns
     - 2.10 ns
   * - into ``records[21]``, unplaced
     - 7.77 ns
     - 2.33 ns

Trial-20 then ran main's flow, LEF wire estimates, at 8 threads from synthesis to detailed placement in a
build of its own. The comparison is the CI run of main at commit c713afa (same flow and thread count,
before this change):

.. list-table:: Detailed placement, func mode, slow corner
   :header-rows: 1

   * - Figure
     - main (CI, c713afa)
     - trial-20
   * - WNS, worst group
     - +0.092 ns, cluster table
     - +0.072 ns, cluster table
   * - core to register file (counters)
     - 95 endpoints among the worst 1,336, +0.197 ns
     - none among the worst
   * - emitter to register file (counters)
     - 26 endpoints, +0.233 ns
     - none among the worst
   * - labeler
     - +0.459 ns
     - +0.323 ns
   * - cells, area
     - 80,970, 1,335,192 um²
     - 81,070, 1,334,752 um²
   * - placed utilization (floorplan check)
     - 0.698
     - 0.698

The worst paths at detailed placement are now the cluster table's (``execute_op`` to ``written_entry``,
41 levels) and the lookup's (``out_rest[0]`` into the eviction buffer, 28 to 29 levels). The labeler and
cluster table differ by placement alone, since their netlist did not change.

Clock tree and global routing (4 threads, same build)
-----------------------------------------------------

The clock tree stage read +0.154 ns on register paths, +0.121 ns on ``spi_miso``'s output and +1.619 ns
on recovery. The first global route had no overflow, with 6.98 m of wire.
Its repair rounds read, in the func mode on the global routes: -1.232 ns before the first, then -0.645,
-0.299 and +0.064 ns after each. After the antenna step (4 jumpers on 3 nets, 3 diodes) the stage's own
report read -1.082 ns (TNS -2.0 ns), the labeler -0.054 ns, hold +0.053 ns and every scan check met, on
86,826 cells and 1,463,811 um². Trial-17 (3 threads, main's RTL and flow without this change) ended the
same stage at -0.260 ns.

The stage's worst path is bank 5's neighbour test, ``test_row[1]`` to ``near`` (20 levels), which the
counters do not touch. A fresh global route of the saved database by a probe script read -0.838 ns on it
with parasitics estimated directly and -0.745 ns through the SPEF that the repair rounds read, so the
1.1 ns between the last round and the stage's end comes mostly from how the router takes a few nets
around the macros, not from the SPEF round trip. The path's nets carry 42 to 76 fF each, and its capture
clock arrives 0.34 ns before its launch clock.

