eco-05: the test_mode pad's core pin buffered in the repair stage
=================================================================

Eco-05 is the repair stage of commit 641a403 (in main as 8956720) on route-12's routed database
(``5_3_route.odb`` of route-12's build folder, read only), at 4 threads for every step, detailed routing
included, in a folder of its own. Its only change to route-12's repair stage: before the repairs, the
``test_mode`` pad's core pin gets a ``sg13g2_buf_16`` at the core's edge beside the pad, which takes all 18
loads of the pin's net, and the net's old wiring is taken out so that both nets are routed again. The net
is under case analysis in every mode, and no repair had reached it: on route-12's final database the
flow's extraction read 2.044 ns at the pad's core pin against the pad's 1.2 ns limit, and sign-off 2.01 ns.

Results (``eco-05/repair_stage.txt``, ``eco-05/slew_after.txt``):

- The stage ran to its end (5,827 s): 183 cells more, 791 nets routed again with 0 violations, antenna
  rounds 12, 4, 0 nets.
- Setup -2.449 ns before and -1.534 ns after (TNS -136.1 to -12.6 ns), hold at the fast corner -0.024 ns
  on one endpoint; route-12's own stage, at 8 and 12 threads, ended at -1.422 ns, so the runs differ by
  their thread counts as well as by the buffer. The legalization moved a cell 199.3 um, as route-12's did.
- The flow's slew report on the extracted result no longer lists the ``test_mode`` pad's core pin; 63 pins
  over the slew limit and 26 over the capacitance limit remain by the flow's count (route-12's stage: 65
  and 24), the worst bank 4's ``A_BIST_DIN[14]`` at 1.198 ns against 0.595 ns.
- Neither the final stage nor sign-off ran on it; it is route-12's netlist, whose rtl check fails
  (runs/route-13.rst).
