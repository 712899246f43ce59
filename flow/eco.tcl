# Hold repair on the routed database, with extracted parasitics
source flow/setup.tcl
load_stage 5_3_route
set ::clock_tree_built 1
read_constraints
set_dont_use $synth_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# Routed nets keep their extracted parasitics. The repair's own cells and the nets it changes get
# placement estimates, since estimates from global routes would reroute them at every step.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef [report_file 5_4_eco_before.spef]
read_spef -corner slow [report_file 5_4_eco_before.spef]
read_spef -corner fast [report_file 5_4_eco_before.spef]
report_summary [report_file 5_4_eco_before.txt]

# repair
remove_fillers
foreach inst [$block getInsts] {
  set origin($inst) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement

# Nets of new, moved or resized cells lose their wiring, so that the router takes them again.
set touched {}
foreach inst [$block getInsts] {
  if {[info exists origin($inst)] && $origin($inst) eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file [report_file 5_4_eco_congestion.rpt]

# routing and fill
set finish_cells [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
filler_placement -prefix FILL_ $finish_cells
global_connect
check_placement
detailed_route -output_drc [report_file 5_4_eco_drc.rpt] -verbose 1
for {set round 0} {$round < 2} {incr round} {
  if {[check_antennas -report_file [report_file 5_4_eco_antenna.rpt]] == 0} {
    break
  }
  remove_fillers
  repair_antennas $diode_cell -iterations 5 -ratio_margin 20
  filler_placement -prefix FILL_ $finish_cells
  global_connect
  detailed_route -output_drc [report_file 5_4_eco_drc.rpt] -verbose 1
}
check_antennas -report_file [report_file 5_4_eco_antenna.rpt]

save_stage 5_4_eco
