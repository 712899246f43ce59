# Final database, netlist and layout views, and the routed timing from extracted parasitics
source flow/setup.tcl
load_stage 5_3_route
set ::clock_tree_built 1
read_constraints
global_connect

save_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_power.v

# parasitics by corner, for the hand-off and the timing below
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef

set report [report_file 6_final_timing.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_worst_paths [report_file 6_final_paths.txt] 10 300
report_summary [report_file 6_final_summary.txt]
