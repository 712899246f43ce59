name,figure,value
fcls_chip,bench_cycles_per_hit_x100,297
fcls_chip,bench_lost_hits,0
fcls_chip,cell_area_um2,1.24363e+06
fcls_chip,core_area_um2,2.54116e+06
fcls_chip,die_area_um2,6.02e+06
fcls_chip,excepted_endpoints,1160
fcls_chip,exceptions,20
fcls_chip,hold_slack_ns,-4.79952
fcls_chip,max_delays_ns,7.5
fcls_chip,period_ns,7.5
fcls_chip,power_mw,124.336
fcls_chip,setup_slack_ns,-16.4955
fcls_chip,synth_cells,130397
fcls_chip,timed_endpoints,87942
fcls_chip,wire_length_um,6.36733e+06
