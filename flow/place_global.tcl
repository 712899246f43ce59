# Global placement, timing driven, with the functional constraints
source flow/setup.tcl
load_stage 2_4_grid
read_constraints
check_macros
check_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# reports at the slow corner, to judge a change before detailed placement
report_worst_paths [report_file 3_1_place_global_paths.txt] 10 300
report_summary [report_file 3_1_place_global_summary.txt]

save_stage 3_1_place_global
