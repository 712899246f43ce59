Runs
====

Every run of the flow is listed here, and each run that decided something has a record of its own. A run
is named by a short id, and every figure in these records names the run it comes from. The runs take the
RTL of the commit given, exported with ``git archive`` into the build folder and passed to make as
``RTL_FILES``, so that edits in progress never reach them. Thread counts are pinned (8 unless a note says
4), and a stage is redone only when the hash of its inputs changes.

The table gives the slow-corner setup slack (WNS and TNS) with scan flip-flops, the RTL's clock gate, 5%
OCV and 3% uncertainty at ideal clocks, hold at the fast corner after hold repair, global-route overflow,
DRC markers, and the standard-cell area of the last database. A stage that was not reached reads "n/a".

.. list-table::
   :header-rows: 1
   :widths: 10 9 16 9 9 9 8 6 12

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
   * - synth-01
     - 20a43d9
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 991,089 [#logic]_
   * - trial-01
     - 20a43d9
     - global placement
     - -0.385
     - -9.560
     - n/a
     - n/a
     - n/a
     - 1,124,663 [#floorplan]_
   * - trial-02
     - 3b1a2ea
     - detailed placement
     - +0.054
     - 0
     - +0.046
     - n/a
     - n/a
     - 1,038,445
   * - trial-03
     - e2652be
     - detailed placement
     - -0.064
     - -0.064
     - +0.045
     - n/a
     - n/a
     - 1,112,866
   * - trial-03a
     - e2652be
     - detailed placement [#repair]_
     - -0.012
     - -0.012
     - +0.045
     - n/a
     - n/a
     - 1,112,871
   * - trial-03b
     - e2652be
     - detailed placement [#repair]_
     - +0.084
     - 0
     - +0.045
     - n/a
     - n/a
     - 1,113,221
   * - trial-04
     - e2652be
     - detailed placement
     - +0.084
     - 0
     - +0.045
     - n/a
     - n/a
     - 1,113,221
   * - trial-05
     - a8d5e0b
     - detailed placement
     - +0.048
     - 0
     - +0.049
     - n/a
     - n/a
     - 1,111,652
   * - trial-05a
     - a8d5e0b
     - detailed placement [#repair5]_
     - +0.048
     - 0
     - +0.049
     - n/a
     - n/a
     - 1,111,652
   * - trial-06
     - 4b6a5be
     - detailed placement
     - -0.084
     - -0.364
     - +0.049
     - n/a
     - n/a
     - 1,100,098
   * - trial-06a
     - 4b6a5be
     - stopped in repair_design [#gain]_
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - trial-07
     - 4b6a5be
     - detailed placement
     - -0.084
     - -0.364
     - +0.049
     - n/a
     - n/a
     - 1,100,098
   * - route-01
     - 4b6a5be
     - global routing, stopped
     - -8.191 [#grt]_
     - -6,550.283
     - -1.291
     - 1,834
     - n/a
     - 1,230,836
   * - route-02
     - 4b6a5be
     - global routing, stopped
     - -10.056 [#grt]_
     - -4,134.804
     - -0.591
     - 38
     - n/a
     - 1,231,021
   * - route-03
     - 4b6a5be
     - GDS, sign-off run
     - -19.988 [#signoff]_
     - -19,240 [#signoff]_
     - -0.140 [#signoff]_
     - 0
     - 31,404 [#drt]_
     - 1,755,563 [#filled]_
   * - route-04
     - 4b6a5be
     - GDS, sign-off run
     - -16.495 [#signoff]_
     - -10,100 [#signoff]_
     - -0.293 [#signoff]_
     - 0
     - 13 [#drt]_
     - 1,755,563 [#filled]_
   * - trial-08
     - 4b6a5be
     - global route, no repair
     - -0.713
     - -103.7
     - +0.016
     - 0
     - n/a
     - 1,211,584
   * - trial-09
     - 4b6a5be
     - global route, no repair
     - -1.978
     - -273.4
     - +0.051
     - 0
     - n/a
     - 1,217,579
   * - trial-10
     - a401657
     - detailed placement
     - +0.082
     - 0
     - +0.046
     - n/a
     - n/a
     - 1,280,409
   * - route-05
     - 4b6a5be
     - GDS, sign-off without DRC and LVS
     - -9.126 [#signoff]_
     - -3,831 [#signoff]_
     - met [#signoff]_
     - 0
     - 0 [#drt]_
     - 1,814,576 [#filled]_
   * - route-06
     - 1c49a07
     - clock tree
     - -0.028
     - -0.028
     - +0.050
     - n/a
     - n/a
     - 1,389,346
   * - eco-01
     - 4b6a5be
     - ECO repair on route-04's routed database, routing not finished
     - -10.927 [#eco]_
     - n/a
     - +0.051 [#eco]_
     - n/a
     - n/a
     - n/a
   * - spares-01
     - 4b6a5be
     - final stage on route-05's routed database
     - -2.804 [#final]_
     - -3,027.7 [#final]_
     - +0.002 [#final]_
     - n/a
     - n/a
     - 1,814,576 [#filled]_
   * - corr-01
     - 4b6a5be
     - route-05's global routes, new wire estimate, no flow run
     - -9.052 [#corr]_
     - -4,696.587
     - -0.092
     - 0
     - n/a
     - 1,232,961
   * - eco-02
     - 4b6a5be
     - ECO repair on route-05's routed database, routed and antenna-clean, final database
     - -2.079 [#flow]_
     - -1,551.9 [#flow]_
     - +0.052 [#flow]_
     - n/a
     - 0 [#drt]_
     - 1,814,576 [#filled]_
   * - trial-11
     - 1c49a07
     - global routes before repair, stopped in repair_design
     - -1.192
     - -484.1
     - -0.002
     - 0
     - n/a
     - 1,451,201
   * - release-1.0
     - 1c49a07
     - GDS and whole sign-off (make signoff)
     - -3.731 [#signoff]_
     - -4,365 [#signoff]_
     - +0.037 [#signoff]_
     - 0
     - 1
     - 1,814,576 [#filled]_
   * - eco-03
     - 1c49a07
     - repair and final stage on release-1.0's routed database, sign-off of slack, electrical, parasitics
     - -3.272 [#signoff]_
     - -1,563 [#signoff]_
     - +0.064 [#signoff]_
     - n/a
     - 0 [#drt]_
     - 1,814,576 [#filled]_
   * - eco-04
     - 1c49a07
     - repair and final stage on release-1.0's routed database, sign-off of slack, electrical, parasitics
     - -2.039 [#signoff]_
     - -346.3 [#signoff]_
     - +0.028 [#signoff]_
     - n/a
     - 0 [#drt]_
     - 1,814,576 [#filled]_
   * - keep-01
     - 6c81f95
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,041,443 [#logic]_
   * - route-07
     - 6c81f95
     - global routing, stopped with overflow (GRT-0116)
     - -0.150 [#cts]_
     - -0.150 [#cts]_
     - +0.050 [#cts]_
     - 576
     - n/a
     - 1,426,454
   * - trial-12
     - 6c81f95
     - global routing, stopped with overflow (GRT-0116)
     - -1.558 [#cts]_
     - -1,812.1 [#cts]_
     - +0.048 [#cts]_
     - 498
     - n/a
     - 1,466,899
   * - trial-13
     - 868bdc0
     - detailed placement [#estimate]_
     - -0.437
     - -1.8
     - +0.042
     - n/a
     - n/a
     - 1,348,760
   * - trial-13a
     - 7fffcd2
     - detailed placement [#estimate]_
     - -0.365
     - -10.8
     - +0.042
     - n/a
     - n/a
     - 1,368,655
   * - trial-13b
     - 007e262
     - detailed placement [#estimate]_
     - -0.301
     - -24.5
     - +0.039
     - n/a
     - n/a
     - 1,368,685
   * - trial-14a
     - 0e7ffc4
     - detailed placement [#estimate]_
     - -0.452
     - -21.4
     - +0.040
     - n/a
     - n/a
     - 1,356,406
   * - trial-14b
     - a20849e
     - detailed placement [#estimate]_
     - -1.254
     - -4.2
     - +0.043
     - n/a
     - n/a
     - 1,372,283
   * - trial-14c
     - 9696567
     - detailed placement [#estimate]_
     - -1.909
     - -65.3
     - +0.047
     - n/a
     - n/a
     - 1,386,053
   * - trial-15
     - 6c81f95
     - global routing with repair and antennas
     - -0.953 [#grtend]_
     - -3.971 [#grtend]_
     - +0.041 [#grtend]_
     - 0
     - n/a
     - 1,444,449
   * - route-08
     - 0e7ffc4
     - routed, repair stage rerun with the diode guard, final stage, sign-off of slack, electrical, parasitics
     - -6.656 [#signoff]_
     - -569.9 [#signoff]_
     - +0.080 [#signoff]_
     - 0
     - 0 [#drt]_
     - 1,814,576 [#filled]_
   * - trial-16
     - 28519e3
     - global routing, stopped with GRT-0116
     - -0.097 [#cts]_
     - -0.212 [#cts]_
     - +0.050 [#cts]_
     - 5,086
     - n/a
     - 1,423,185
   * - trial-17
     - 0e7ffc4
     - global routing with repair and antennas
     - -0.260 [#grtend]_
     - -1.1 [#grtend]_
     - +0.052 [#grtend]_
     - 0
     - n/a
     - 1,464,094
   * - trial-18
     - 0e7ffc4
     - global routing, stopped in its third repair round with GRT-0013
     - -1.062 [#grtround]_
     - -94.6 [#grtround]_
     - +0.052 [#grtround]_
     - 0
     - n/a
     - 1,482,601 [#ctsarea]_
   * - trial-19
     - 0e7ffc4
     - clock tree, stopped in its repair (attempt 1)
     - -2.178 [#place]_
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - trial-19b0
     - 0e7ffc4
     - detailed placement, then global routes without repair [#probe]_
     - -1.081 [#probe]_
     - -195.0 [#probe]_
     - n/a
     - n/a
     - n/a
     - 1,372,862
   * - trial-19c
     - 0e7ffc4
     - detailed placement, then global routes without repair [#probe]_
     - -2.031 [#probe]_
     - -320.5 [#probe]_
     - n/a
     - n/a
     - n/a
     - 1,375,342
   * - trial-20
     - cdd84f9
     - global routing with repair and antennas (clock tree and global routing at 4 threads)
     - -1.082 [#grtend]_
     - -2.0 [#grtend]_
     - +0.053 [#grtend]_
     - 0
     - n/a
     - 1,463,811
   * - trial-21
     - db54a8e
     - detailed placement; clock tree and global routing at 4 threads
     - -0.344 [#place]_
     - -1.5 [#place]_
     - +0.038 [#place]_
     - n/a
     - n/a
     - 1,366,691
   * - trial-22
     - 0f59c7b
     - detailed placement
     - +0.135 [#placelef]_
     - 0.000 [#placelef]_
     - +0.044 [#placelef]_
     - n/a
     - n/a
     - 1,357,735
   * - trial-23
     - db54a8e
     - detailed placement
     - -0.252 [#place]_
     - -151.7 [#place]_
     - +0.045 [#place]_
     - n/a
     - n/a
     - 1,381,682
   * - reset-01a
     - cdd84f9
     - clock tree, on trial-20's placed database at 4 threads
     - +0.121 [#ctsstage]_
     - 0.000 [#ctsstage]_
     - +0.048 [#ctsstage]_
     - n/a
     - n/a
     - 1,446,804
   * - reset-01b
     - cdd84f9
     - clock tree, on trial-20's placed database at 4 threads
     - +0.121 [#ctsstage]_
     - 0.000 [#ctsstage]_
     - +0.048 [#ctsstage]_
     - n/a
     - n/a
     - 1,448,225
   * - reset-01c
     - cdd84f9
     - clock tree, from trial-20's scan database at 4 threads
     - +0.121 [#ctsstage]_
     - 0.000 [#ctsstage]_
     - +0.048 [#ctsstage]_
     - n/a
     - n/a
     - 1,443,426

   * - fill-01
     - 40a5b9b
     - GDS and DRC only, on route-08's final database
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 [#signoffdrc]_
     - n/a
   * - trial-24
     - 8a6552d
     - global routing, stopped in its first repair round
     - -1.467 [#firstgrt]_
     - -947.8 [#firstgrt]_
     - -0.123 [#firstgrt]_
     - 0
     - n/a
     - 1,501,576
   * - trial-25
     - 8a6552d
     - detailed placement, 4 threads
     - -0.399 [#place]_
     - -1.9 [#place]_
     - +0.047 [#place]_
     - n/a
     - n/a
     - 1,367,900
   * - trial-26
     - 8a6552d
     - detailed placement, 4 threads
     - -0.349 [#place]_
     - -0.8 [#place]_
     - +0.042 [#place]_
     - n/a
     - n/a
     - 1,364,113
   * - trial-27
     - 8a6552d
     - detailed routing
     - -0.858 [#routed]_
     - -14.0 [#routed]_
     - +0.007 [#routed]_
     - 0
     - 0 [#drt]_
     - 1,504,110

   * - trial-28
     - a8012df
     - detailed placement, 4 threads
     - -0.456 [#place]_
     - -1.2 [#place]_
     - +0.044 [#place]_
     - n/a
     - n/a
     - 1,374,702
   * - trial-29
     - a8012df
     - detailed placement, 4 threads
     - +0.146 [#placelef]_
     - 0.000 [#placelef]_
     - +0.045 [#placelef]_
     - n/a
     - n/a
     - 1,337,340
   * - trial-30
     - e7b6ab6
     - global routing, 4 threads, stopped by the session's end
     - -0.321 [#cts]_
     - -1.030 [#cts]_
     - +0.050 [#cts]_
     - n/a
     - n/a
     - 1,499,206
   * - route-09
     - 3de5bd3
     - detailed routing, stopped in antenna repair with one net over the ratio
     - -1.081 [#grtend]_
     - -152.248 [#grtend]_
     - +0.043 [#grtend]_
     - 0
     - 0 [#drt]_
     - 1,511,272
   * - trial-31
     - c8a29b4
     - global routing, 3 threads
     - -1.290 [#grtend]_
     - -596.454 [#grtend]_
     - +0.049 [#grtend]_
     - 0
     - n/a
     - 1,520,709
   * - route-10
     - 3de5bd3, routing stages of c8a29b4
     - sign-off of the final database
     - -0.917 [#signoff]_
     - -27.770 [#signoff]_
     - +0.029 [#signoff]_
     - 0
     - 0 [#drt]_
     - 1,814,576 [#filled]_
   * - trial-32
     - route-10's routed database, repair and final stages of b01548f, 3 threads
     - sign-off of slack, electrical, clocks, parasitics, routing and antenna
     - -1.730 [#signoff]_
     - -54.970 [#signoff]_
     - +0.058 [#signoff]_
     - 0
     - 0 [#drt]_
     - 1,814,576 [#filled]_
   * - trial-33
     - route-10's routed database, repair stage of 37bdf83, 3 threads
     - repair stage, stopped in its legalization check (DPL-0033)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - route-11
     - trial-31's global routes (c8a29b4), routing stages of bb47c2a
     - antenna repair, stopped with one net over the ratio
     - -1.290 [#grtend]_
     - -596.454 [#grtend]_
     - +0.049 [#grtend]_
     - 0
     - 0 [#drt]_
     - 1,520,709
   * - route-12
     - 170d341 (antenna stages: 2160ccc)
     - final database; sign-off of slack, electrical, clocks, parasitics, routing, antenna, crossings and the constraints
     - -1.322 [#signoff]_
     - -7.567 [#signoff]_
     - -0.002 [#signoff]_
     - 0
     - 0 [#drt]_
     - 1,814,576 [#filled]_
   * - trial-34
     - route-12's routed database, repair steps of 17c00c3 with scripts outside the tree, 3 and 4 threads
     - legalization of the repair stage, timed on estimates; not routed
     - -1.720 [#legal]_
     - -149.1 [#legal]_
     - +0.050 [#legal]_
     - 0
     - n/a
     - n/a
   * - eco-05
     - route-12's routed database, repair stage of 641a403, 4 threads
     - repaired and routed database; not a sign-off run
     - -1.534 [#ecoend]_
     - -12.6 [#ecoend]_
     - -0.024 [#ecoend]_
     - 0
     - 0 [#drt]_
     - n/a
   * - route-13
     - fc8b0a2, placement of edbce65 and c6bed78
     - global routing, stopped with overflow
     - -0.742 [#ctsown]_
     - -228.195 [#ctsown]_
     - +0.050 [#ctsown]_
     - 41
     - n/a
     - 1,530,780 [#ctsarea]_
   * - route-14
     - 8b08fca (main's 25366f4)
     - detailed routing (0 violations); stopped in antenna repair
     - -0.963 [#grtend]_
     - -388.430 [#grtend]_
     - +0.026 [#grtend]_
     - 0
     - 0 [#drt]_
     - 1,520,859
   * - route-15
     - 551e9c0; global routing stage of 1306d05, repair stage of 85270f7, sizing and final stages of fcbdf79
     - final database and GDS; whole sign-off
     - -0.147 [#signoff]_
     - -0.264 [#signoff]_
     - +0.049 [#signoff]_
     - 0
     - 0 [#drt]_
     - 1,814,576 [#filled]_
   * - trial-35
     - 9ae0cc8
     - clock tree stage; stopped in global routing when the placement fix of 700ce63 made runs repeat
     - -0.319 [#ctsown]_
     - -177.107 [#ctsown]_
     - +0.050 [#ctsown]_
     - n/a
     - n/a
     - 1,527,698 [#ctsarea]_
   * - route-16
     - 9ae0cc8, flow of 700ce63
     - final database and GDS; whole sign-off
     - -1.166 [#signoff]_
     - -285.2 [#signoff]_
     - +0.024 [#signoff]_
     - 0
     - 0 [#drt]_
     - 1,814,576 [#filled]_
   * - trial-36
     - a22f3b8, flow of 700ce63
     - clock tree stage; global routing stopped with congestion
     - -1.023 [#ctsown]_
     - -9.682 [#ctsown]_
     - +0.051 [#ctsown]_
     - 41
     - n/a
     - 1,537,969 [#ctsarea]_
   * - route-17
     - a22f3b8, flow of 306bc38
     - clock tree stage; global routing stage in its repair rounds when recorded
     - -1.023 [#ctsown]_
     - -9.682 [#ctsown]_
     - +0.051 [#ctsown]_
     - 0
     - n/a
     - 1,537,969 [#ctsarea]_
   * - route-18
     - b81f9b0, flow of 2f0a552
     - clock tree stage; global routing stopped with congestion in the slew repair
     - -2.193 [#ctsown]_
     - -16.849 [#ctsown]_
     - +0.050 [#ctsown]_
     - 3
     - n/a
     - 1,569,445 [#ctsarea]_

.. [#ecoend] The repair stage's own timing of its routed result with the flow's extraction, func mode,
   slow corner for setup and fast for hold; not a sign-off run.
.. [#ctsown] The clock tree stage's own timing at its end, since global routing stopped or had not ended,
   propagated clocks and placement estimates, func mode.
.. [#legal] The repair stage's own estimates right after its legalization of the repaired cells, func
   mode, slow corner for setup and fast for hold; the repair before it had read +0.012 ns.
.. [#signoff] Sign-off's own timing of the routed layout at the slow corner (setup) and the fast corner
   (hold), func mode, with extracted parasitics.
.. [#drt] Violations that detailed routing left after its last iteration (two in route-03, five in
   route-04, eight and two antenna rounds in route-05), not a deck's count.
.. [#flow] The flow's own timing of the final database with extracted parasitics, func mode with scan_en
   free, slow corner (setup) and fast corner (hold); not a sign-off run.
.. [#filled] All standard cells of the final database, decap and filler included.
.. [#final] The final stage's own timing of the routed layout, extracted, func mode, slow corner for setup
   and fast for hold.
.. [#corr] Func mode with the per-layer wire RC measured on route-05's extraction, on route-05's global
   routes after repair. The chain-head crossings from rx0_data give the WNS; the worst register path
   reads -3.336 ns, against -0.529 ns with the old estimate and -2.804 ns routed.
.. [#estimate] Synthesis to detailed placement at 4 threads, with the per-layer wire RC of corr-01 in the
   estimates (flow/setup.tcl changed for the run only).
.. [#eco] The resizer's own figures at the end of setup and hold repair, on extracted parasitics with
   estimates for the changed nets, before they were routed again.
.. [#grt] Propagated clocks and wires estimated from the global routes (0.3 on every layer, 30 congestion
   iterations). After the clock tree stage route-01 read -0.058 ns and route-02 +0.038 ns.
.. [#grtend] The global routing stage's own timing at its end, wires estimated from the global routes,
   after three rounds of repair and the antenna step.
.. [#cts] After the clock tree stage, since global routing stopped before its repair; trial-12 and
   trial-30 with the per-layer wire RC of corr-01, the others with the LEF's.
.. [#grtround] The global routing stage's own timing at the start of its third repair round, wires
   estimated from the global routes with the per-layer wire RC of corr-01 (the round's TNS is the
   resizer's endpoint figure).
.. [#signoffdrc] Sign-off's DRC of the GDS, every rule of the kit's decks with the density deck.
.. [#routed] The repair stage's own timing of the routed database before any repair, extracted by the
   flow, func mode, slow corner for setup and fast for hold; not a sign-off run.
.. [#firstgrt] The global routing stage's own timing of its first global route, before any repair,
   propagated clocks, per-layer wire RC of corr-01, func mode.
.. [#ctsarea] After the clock tree stage, the last saved database.
.. [#ctsstage] The clock tree stage's own timing at its end, propagated clocks and placement estimates
   with the LEF's wire RC, func mode.
.. [#place] Detailed placement, func mode, placement estimates with the per-layer wire RC of corr-01.
.. [#placelef] Detailed placement, func mode, placement estimates with the LEF's wire RC.
.. [#probe] 4 threads, per-layer wire RC of corr-01. The placed database routed globally by a script of
   the run with the global routing stage's layer adjustments and no repair; timing on the global routes'
   parasitics, func mode, ideal clocks. Trial-19b0 is trial-18's flow unchanged, trial-19c the third
   attempt.
.. [#logic] Logic area of the synthesized netlist, without ABC's buffers, ties, pads and SRAMs.
.. [#floorplan] Standard-cell area at the floorplan, scan flip-flops in, since the placed database of this
   run was not kept.
.. [#repair] Detailed placement and repair only, on the scan database of trial-03, at 4 threads.
.. [#repair5] Detailed placement and repair only, on the scan database of trial-05, at 4 threads.
.. [#gain] Detailed placement only, on the scan database of trial-06, at 4 threads, with gain-based
   buffering, which stopped with EST-0104.

.. list-table:: Records
   :header-rows: 1

   * - Run
     - Record
   * - trial-01
     - trial-01: core supply pads joined to the ring
   * - trial-02
     - trial-02: placed timing of the 64-label design
   * - trial-03, trial-03a, trial-03b, trial-04
     - trial-03: repair margin
   * - trial-05, trial-05a
     - trial-05: placed timing of the RTL at a8d5e0b
   * - trial-06, trial-06a
     - trial-06: placed timing of the RTL at 4b6a5be
   * - trial-07
     - trial-07: hold exceptions kept between clocks
   * - synth-02
     - synth-02: size by unit (hierarchical synthesis, not placed)
   * - route-01
     - route-01: global routing overflows west of the row buffers
   * - route-02
     - route-02: west channel, global routing nearly clean, timing lost to long wires
   * - route-03
     - route-03: first routed and sealed chip, far from clean
   * - route-04
     - route-04: bus ports, timing repair on the global routes, five routing iterations
   * - trial-08, trial-09
     - trial-08 and trial-09: bank columns against banks spread over the height
   * - eco-01
     - eco-01: repair on route-04's routed database
   * - trial-10
     - trial-10: the RTL with registered bank boundaries, through detailed placement
   * - route-05
     - route-05: bank columns, output registers at the SRAM pins, rows cut at the macros
   * - route-06
     - route-06: the RTL with registered bank boundaries, with the new clock tree and repair in every mode
   * - spares-01
     - spares-01: spare tie nets split by the wire order of extraction
   * - corr-01
     - corr-01: wire load of the estimates against route-05's extraction
   * - eco-02
     - eco-02: repair on route-05's routed database, with the changed nets routed again
   * - trial-11
     - trial-11: the corrected wire estimates through placement and the clock tree
   * - release-1.0
     - release-1.0: make signoff from a clean checkout of commit 1afcae4
   * - eco-03
     - eco-03: the repair stage on release-1.0's routed database
   * - eco-04
     - eco-04: the repair stage in every mode, with the corrected estimates for the changed nets
   * - keep-01
     - keep-01: the banks' register copies merged by synthesis
   * - route-07
     - route-07: the banks' own register copies, from synthesis to global routing
   * - trial-12
     - trial-12: the corrected wire estimates on the banks' own register copies
   * - trial-13, trial-13a, trial-13b
     - trial-13: logic depth of the lookup's merge and compare stages at the corrected wire estimates (not merged)
   * - trial-14a, trial-14b, trial-14c
     - trial-14: the labeler's logic depth, placed with the corrected wire estimates
   * - trial-15
     - trial-15: wider bank channels and the SRAM input drivers at their pins
   * - route-08
     - route-08: main with the wider channels and the labeler change, routed
   * - trial-16
     - trial-16: BIST compare at the macros, through global routing (not merged)
   * - trial-17
     - trial-17: balanced trees for alike loads and the SPI output register at its clock mux
   * - trial-18
     - trial-18: the corrected wire estimates in every stage, with trial-17's trees (not merged)
   * - trial-19, trial-19b0, trial-19c
     - trial-19: each bank's own logic in front of its pins, three attempts (not merged)
   * - trial-20
     - trial-20: the event counters mapped on their own
   * - trial-21
     - trial-21: the corrected wire estimates with the counters mapped on their own (not merged)
   * - trial-22
     - trial-22: each unit's logic mapped on its own (not merged)
   * - trial-23
     - trial-23: the corrected wire estimates with the cluster table and lookup mapped on their own (not merged)
   * - reset-01a, reset-01b, reset-01c
     - reset-01: the scan mode's removal repair kept off the SPI frame clear
   * - fill-01
     - fill-01: Metal2 coverage beside the process monitor keep-out
   * - trial-24
     - trial-24: the corrected wire estimates on main, and the SRAM diodes' legalization (not merged)
   * - trial-25
     - trial-25: each bank's flip-flops fixed in its channel before global placement (not merged)
   * - trial-26
     - trial-26: the row buffer banks' logic mapped on its own
   * - trial-27
     - trial-27: trial-26 with the SRAM diodes fixed at their pins before global placement (not merged)
   * - trial-28
     - trial-28: main with trial-24's estimates and trial-27's diodes, placement only (not merged)
   * - trial-29
     - trial-29: the receivers' logic mapped on its own (not merged)
   * - trial-30
     - trial-30: main's flow with trial-29's receivers, 4 threads (superseded by route-09)
   * - route-09
     - route-09: main's flow with the corrected estimates in every stage, make signoff
   * - trial-31
     - trial-31: no SRAM diode on a tied SRAM input
   * - route-10
     - route-10: route-09's global routes, with the SRAM diodes given back, through detailed routing, repair and sign-off
   * - trial-32
     - trial-32 and trial-33: the repair stage timed as sign-off times, clock tree fixes and clock delays
   * - trial-33
     - trial-32 and trial-33: the repair stage timed as sign-off times, clock tree fixes and clock delays
   * - route-11
     - route-11: trial-31's global routes through main's routing stages, 8 threads
   * - route-12
     - route-12: the mended admission, reset crossings and SPI constraints through the flow
   * - route-13, trial-34
     - route-13: synthesis with each unit's registers kept apart, and a placement with room beside each cell
   * - eco-05
     - eco-05: the test_mode pad's core pin buffered in the repair stage
   * - route-14
     - route-14: main's synthesis with each unit's registers kept apart, through global routing
   * - route-15
     - route-15: the RTL of 551e9c0 through the flow and the sizing stage to a whole sign-off
   * - trial-35, route-16
     - route-16: the timebase of 9ae0cc8 through the flow to a whole sign-off
   * - trial-36
     - trial-36: the RTL of a22f3b8 through the flow, stopped in global routing
   * - route-17
     - route-17: the RTL of a22f3b8 through global routing, with new layer adjustments
   * - route-18
     - route-18: the RTL of b81f9b0 through the clock tree, stopped in global routing

The synthesis of synth-01 is the one that trial-01 placed, and ``synth-01/cells_live_labels_128.txt``
holds its cell counts.
