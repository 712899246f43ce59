name,figure,value
fcls_chip,bench_cycles_per_hit_x100,296
fcls_chip,bench_lost_hits,0
fcls_chip,cell_area_um2,1.52662e+06
fcls_chip,core_area_um2,2.54116e+06
fcls_chip,die_area_um2,6.02e+06
fcls_chip,excepted_endpoints,1552
fcls_chip,exceptions,21
fcls_chip,hold_slack_ns,0.048767
fcls_chip,max_delays_ns,7.5
fcls_chip,multicycles,3
fcls_chip,period_ns,7.5
fcls_chip,power_mw,139.666
fcls_chip,setup_slack_ns,-0.147465
fcls_chip,synth_cells,135687
fcls_chip,timed_endpoints,108431
fcls_chip,wire_length_um,5.24115e+06
