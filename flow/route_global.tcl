# Global routing with antenna repair, after diodes at the SRAMs' edges
source flow/setup.tcl
source flow/antenna.tcl
source flow/rebuffer_chains.tcl
load_stage 5_1_cts
set ::clock_tree_built 1
set_timing_mode func {}
set mode_report [report_file 5_2_route_global_modes.txt]
file delete $mode_report
set_dont_use $synth_dont_use
set block [ord::get_db_block]

# SRAM diodes (see flow/antenna.tcl)
puts "SRAM inputs given a diode again: [add_sram_diodes sram_diode_grt missing]"
global_connect
# Legalization searches up to 600 um across and 400 um up and down. With the default window (500 sites,
# 100 rows) route-07 stopped here with DPL-0036: 7 cluster table registers and 3 diodes found no site in
# the rows between the cluster table and bank 0, filled to 80 to 98%; with this window every cell found one.
# Only the diodes move.
set legal_window {600 400}
legalize_only sram_diode_grt $legal_window
check_placement

# Global routing keeps 0.3 of the tracks on Metal2 and Metal3, which carry the cells' pins and most of
# the wire, and 0.2 on Metal4 and Metal5, which carry the least (route-02: 0.65, 0.5 and 0.15 above did not
# remove its overflow at the rows' east edge). With 0.3 on every layer, trial-36's first global route kept
# 41 gcells one track over, most of them on Metal4, in the lookup's channel between the upper bank rows,
# while Metal4 and Metal5 carried 21% and 17% of their tracks over the whole core (runs/trial-36.rst).
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.2 Metal5 0.2}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file [report_file 5_2_route_global_congestion.rpt] \
  -verbose

# the bank nets' lengths against the placer's estimate
source flow/bank_nets.tcl
report_bank_nets [report_file 5_2_route_global_bank_nets.txt]

# Repair on the global routes. Placement saw straight wires across the SRAM rows, which no wire can take
# on Metal1 to Metal5, so nets between bands are longer here than the placer estimated (route-03: WNS
# -0.064 ns after the clock tree, -11.276 ns on the global routes, with weak cells driving wires around
# the rows). Slew, capacitance and fanout are repaired first, between incremental global routes.
estimate_parasitics -global_routing
report_summary [report_file 5_2_route_global_before_repair.txt]
write_db [report_file 5_2_route_global_unrepaired.odb]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement $legal_window
global_route -end_incremental -congestion_report_file [report_file 5_2_route_global_congestion_design.rpt]

# Setup and hold are repaired on the global routes' parasitics, written out and read back, so that the
# nets that the repair leaves alone keep them. The nets that it changes get placement estimates, since
# with global-route estimates every change reroutes its nets at once (route-03: hold repair placed 4
# delay cells in 5 minutes). Placement estimates read such a net short, so each repair starts again from
# the new global routes. On route-03's global routes, one round took WNS from -9.03 ns to -3.92 ns once
# the changed nets were routed again, with weak cells still driving long wires.
# Each round repairs the functional mode and then the scan mode, each on global routes that include the
# other's changes, and reports every mode after each repair.
set repair_spef [report_file 5_2_route_global_repair.spef]
set read_repair_spef {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [report_file 5_2_route_global_repair_$corner.spef]
  }
}
# Legalization after a timing repair moves a cell at most 100 um up or down, less than the height of an
# SRAM (118.78 um), so that no cell lands on the far side of a bank column from its nets. With the stage's
# window of 400 um, route-17's first round in func put 42 cells of bank 6's neighbour test from the
# channel between banks 6 and 7 to the channel below bank 5 or above bank 7, and the wires around the
# column took func setup from -5.262 ns to -12.718 ns. The wide window stays as the fallback for a
# legalization that finds no site in the narrow one.
set repair_window {600 100}
proc legalize_repair {} {
  global repair_window legal_window
  if {[catch {detailed_placement -max_displacement $repair_window} message]} {
    puts "legalization within $repair_window um failed ($message), legalized within $legal_window um"
    detailed_placement -max_displacement $legal_window
  }
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing -spef_file $repair_spef
  set met 1
  dict for {mode worst} [report_modes "round $round, global routes" $mode_report $read_repair_spef] {
    if {$mode in $repair_modes && ([lindex $worst 0] < 0 || [lindex $worst 1] < 0)} {
      set met 0
    }
  }
  if {$met} {
    break
  }
  foreach mode $repair_modes {
    set_timing_mode $mode $read_repair_spef
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    legalize_repair
    global_route -end_incremental -congestion_report_file [report_file 5_2_route_global_congestion_timing.rpt]
    # The rebuffer chains are taken out with no incremental session open, and the chip is then routed
    # again from the start. Taken out in the session that made them, a net that the repair had added
    # inside it could not be merged (trial-18: GRT-0013); taken out in a session of their own, the merge
    # stopped OpenROAD with a segmentation fault in the global router's removeNet (route-17, 102 cells).
    set chained [llength [rebuffer_chain_cells]]
    remove_rebuffer_chains $setup_margin
    if {$chained} {
      legalize_repair
      global_route -congestion_iterations 100 \
        -congestion_report_file [report_file 5_2_route_global_congestion_chains.rpt]
    }
    # A full global route leaves every net on placement estimates, the clock nets too, so the hold repair
    # is given the new routes' parasitics first. On placement estimates, route-17's hold repair ended at
    # +0.050 ns and its round's report read -0.476 ns.
    estimate_parasitics -global_routing -spef_file $repair_spef
    set_timing_mode $mode $read_repair_spef
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    legalize_repair
    global_route -end_incremental -congestion_report_file [report_file 5_2_route_global_congestion_timing.rpt]
    estimate_parasitics -global_routing -spef_file $repair_spef
    report_modes "round $round, repair in $mode" $mode_report $read_repair_spef
  }
}
foreach corner {slow fast} {
  file delete [report_file 5_2_route_global_repair_$corner.spef]
}
set_timing_mode func {}

# Antennas. The repair's last round places its diodes without legalizing them. Legalization never moves
# a FIRM cell, and the SRAM input drivers, the SRAM diodes and the corridor's input registers stand FIRM
# side by side, so one that a repair has resized can overlap a FIRM neighbour for good. Route-15's stage
# stopped at the placement check with one overlap that a legalization after the repair did not move. So
# the repair's cells and the FIRM core cells are legalized here, free to move, and the FIRM ones are
# fixed again after.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_antennas $diode_cell -iterations 5 -ratio_margin 20
set unplaced 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] ne "PLACED"} {
    $inst setPlacementStatus PLACED
    incr unplaced
  }
}
puts "antenna repair: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $unplaced of them not PLACED"
set firm_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
    lappend firm_cells $inst
  }
}
global_route -start_incremental
detailed_placement -max_displacement $legal_window
global_route -end_incremental -congestion_report_file [report_file 5_2_route_global_congestion_antenna.rpt]
foreach inst $firm_cells {
  $inst setPlacementStatus FIRM
}
check_antennas -report_file [report_file 5_2_route_global_antenna.rpt]
global_connect
# a failing check leaves its database for a look at the cells that it names
if {[catch {check_placement -verbose} message]} {
  write_db [report_file 5_2_route_global_failed.odb]
  error "placement check after antenna repair: $message"
}

estimate_parasitics -global_routing
report_modes "global routing stage" $mode_report {estimate_parasitics -global_routing}
set report [report_file 5_2_route_global_timing.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_worst_paths [report_file 5_2_route_global_paths.txt] 10 300
report_summary [report_file 5_2_route_global_summary.txt]

save_stage 5_2_route_global
