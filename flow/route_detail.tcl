# Decap and filler in every empty site, then detailed routing
source flow/setup.tcl
load_stage 5_2_route_global
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Decap goes in before routing, where the router sees its Metal1, and plain filler takes what is left.
# Both go in one step, since the step stops on any gap that its cells cannot fill exactly (a decap-only
# pass stopped on the 3-site sliver beside the cluster table in route-03).
set finish_cells [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
filler_placement -prefix FILL_ $finish_cells
global_connect
check_placement

# Metal2 is crowded: route-03's first iteration left 54,372 violations, 34,700 of them on Metal2, in
# 38 minutes at 8 threads, and its second 31,404 in 37 more. Routing runs at 12 threads and stops after
# five iterations, so that the GDS and a whole sign-off run fit in a pass; what is left stays in the
# report. Antenna repair after routing waits for a clean route, and the antenna report stays.
detailed_route -output_drc [report_file 5_3_route_drc.rpt] -droute_end_iter 4 \
  -save_guide_updates -verbose 1
check_antennas -report_file [report_file 5_3_route_antenna.rpt]

save_stage 5_3_route
