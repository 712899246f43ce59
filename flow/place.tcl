# Detailed placement with design and timing repair at the slow corner, hold at the fast one
source flow/setup.tcl
load_stage $::env(PLACE_FROM)
read_constraints
check_constraints
set_dont_use $synth_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# slew, capacitance and fanout, one tie cell per load, then legal rows
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# reports at the slow corner
set report [report_file 4_place_timing.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

# labeler pass: register to register inside the labeler
set labeler [get_pins -quiet {u_core.u_labeler.*/D}]
report_checks -path_delay max -corner slow -to $labeler -group_path_count 3 -digits 3 > [report_file 4_place_labeler.rpt]

# summary for the run record
set wns [sta::worst_slack_cmd max]
set labeler_wns 1e9
foreach end [find_timing_paths -path_delay max -corner slow -to $labeler -group_path_count 1] {
  set labeler_wns [expr {min($labeler_wns, [$end slack])}]
}
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
}
set channel [open [report_file 4_place_summary.txt] w]
puts $channel "wns_slow_ns [format %.3f [sta::time_sta_ui $wns]]"
puts $channel "tns_slow_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $channel "hold_wns_fast_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $channel "labeler_wns_slow_ns [format %.3f [sta::time_sta_ui $labeler_wns]]"
puts $channel "cells $cells"
puts $channel "cell_area_um2 [format %.0f $cell_area]"
close $channel

save_stage 4_place
