name,figure,value
fcls_chip,bench_cycles_per_hit_x100,296
fcls_chip,bench_lost_hits,0
fcls_chip,cell_area_um2,1.54168e+06
fcls_chip,core_area_um2,2.54116e+06
fcls_chip,die_area_um2,6.02e+06
fcls_chip,excepted_endpoints,1520
fcls_chip,exceptions,21
fcls_chip,hold_slack_ns,0.02426
fcls_chip,max_delays_ns,7.5
fcls_chip,multicycles,3
fcls_chip,period_ns,7.5
fcls_chip,power_mw,141.701
fcls_chip,setup_slack_ns,-1.16571
fcls_chip,synth_cells,138084
fcls_chip,timed_endpoints,109255
fcls_chip,wire_length_um,5.81349e+06
