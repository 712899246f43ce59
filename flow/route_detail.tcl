# Decap and filler in every empty site, then detailed routing with antenna repair
source flow/setup.tcl
load_stage 5_2_route_global
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Decap goes in before routing, where the router sees its Metal1, and plain filler takes what is left.
# Both go in one step, since the step stops on any gap that its cells cannot fill exactly (a decap-only
# pass stopped on the 3-site sliver beside the cluster table in route-03).
set finish_cells [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
filler_placement -prefix FILL_ $finish_cells
global_connect
check_placement

detailed_route -output_drc [report_file 5_3_route_drc.rpt] \
  -save_guide_updates -verbose 1

# Antennas left after routing get diodes and another routing pass, twice at most.
for {set round 0} {$round < 2} {incr round} {
  if {[check_antennas -report_file [report_file 5_3_route_antenna.rpt]] == 0} {
    break
  }
  remove_fillers
  repair_antennas $diode_cell -iterations 5 -ratio_margin 20
  filler_placement -prefix FILL_ $finish_cells
  global_connect
  detailed_route -output_drc [report_file 5_3_route_drc.rpt] -verbose 1
}
check_antennas -report_file [report_file 5_3_route_antenna.rpt]

save_stage 5_3_route
