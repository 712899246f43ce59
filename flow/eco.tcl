# Timing and electrical repair on the routed database, with extracted parasitics, then routing of the
# changed nets and antenna repair, each to no violation
source flow/setup.tcl
source flow/antenna.tcl
source flow/antenna_rounds.tcl
source flow/sram_diode_pins.tcl
source flow/corner_spef.tcl
source flow/clock_fixes.tcl
load_stage 5_3_route
set ::clock_tree_built 1
set_dont_use $synth_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set stage_start [clock seconds]

proc step_time {name start} {
  puts "ECO step $name: [expr {[clock seconds] - $start}] s"
}

# Filler and decap leave before any parasitics exist. Their removal disconnects their supply pins, which
# the estimator records as changed nets once parasitics have been estimated in the session; the first
# repair then stops with EST-0104 (inconsistent parasitics state). route-04's database did so with the
# removal after estimate_parasitics -placement.
set start [clock seconds]
remove_fillers
step_time remove_fillers $start

# Extracted parasitics, read at each corner as sign-off reads them (flow/corner_spef.tcl). No
# estimate_parasitics: it would replace them.
# Extraction runs in a session of its own on a copy of the database, since it reorders and re-encodes every
# wire of the session that runs it (route-05's database: 3,229,137 wire entries before, 655,995 after), and
# the router, routing on those wires, found 234,149 violations by 30% of its first iteration.
proc read_extracted {name} {
  set start [clock seconds]
  set copy [report_file $name.odb]
  set spef [report_file $name.spef]
  set script [report_file ${name}_extract.tcl]
  write_db $copy
  set channel [open $script w]
  puts $channel "source flow/setup.tcl"
  puts $channel "read_db $copy"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file \$rcx_rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -exit $script >& [report_file ${name}_extract.log]
  file delete $copy
  scale_corner_spefs $spef
  read_corner_spefs $spef
  step_time "extraction $name" $start
}

# nets whose driver has more loads than the Liberty fanout limit
proc fanout_violations {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr count
    }
  }
  return $count
}

# figures for the run record, by corner
proc report_eco_figures {label} {
  set line "$label:"
  foreach corner {slow fast} {
    foreach {delay name} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      set slack none
      if {[llength $paths]} {
        set slack [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
      }
      append line " $name $corner $slack ns,"
    }
  }
  set hold_ends [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]
  append line " TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns,"
  append line " hold endpoints $hold_ends, slew [sta::max_slew_violation_count],"
  append line " capacitance [sta::max_capacitance_violation_count], fanout over 8 [fanout_violations 8]"
  puts $line
}

# Repairs on the constraints as loaded: slew, capacitance and fanout, then setup, then hold. The stage runs
# them once for each mode. Routed nets keep their extracted parasitics throughout.
# Slew and capacitance repair takes placement estimates for the nets that it changes: with the detailed
# routing source it builds its buffer trees from the global routes, which the router's updated guides no
# longer join (route-04: RSZ-0074, a route to 2 of a buffer's 8 pins). repair_timing sets the detailed
# routing source itself on a routed database, and routes the nets that it changes globally.
proc repair_mode {mode} {
  global setup_margin hold_margin
  est::set_parasitics_src placement
  set start [clock seconds]
  repair_design -slew_margin 10 -cap_margin 10
  step_time "repair_design $mode" $start
  set start [clock seconds]
  # Setup repair stops after 30 of its iterations (ECO_SETUP_ITERATIONS, if set, replaces the number),
  # since every net that it changes is routed again. On route-05's database, with 3,928 failing endpoints,
  # 30 took 11 minutes and left 2,313 nets to route again.
  set iterations 30
  if {[info exists ::env(ECO_SETUP_ITERATIONS)]} {
    set iterations $::env(ECO_SETUP_ITERATIONS)
  }
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_iterations $iterations
  step_time "repair_timing -setup $mode" $start
  # Registers still missing setup in the functional mode take a clock delay where the paths that they
  # launch have slack to spare, and setup repair runs again, for two rounds (flow/clock_fixes.tcl). On
  # route-10's routed database setup repair alone stopped at -0.913 ns, with or without its iteration cap;
  # with the delays it reached -0.157 ns (runs/trial-32).
  if {$mode eq "func"} {
    for {set round 1} {$round <= 2 && [sta::worst_slack_cmd max] < 0} {incr round} {
      set start [clock seconds]
      if {![delay_register_clocks 200 0.02]} {
        break
      }
      repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_iterations $iterations
      step_time "clock delays and repair_timing -setup, round $round" $start
    }
  }
  set start [clock seconds]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  step_time "repair_timing -hold $mode" $start
}

# pins of each signal net, with each pin's cell, master, place and orientation
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Nets whose pins changed between two signatures, by connection, cell, place or orientation, lose their
# wiring, so that the router takes them again; returns their number
proc unroute_changed_nets {before after} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# A pad's core pin that drives its loads across the core gets a buffer at the core's edge beside it, once:
# the buffer's output takes every load. Returns 1 if it added the buffer.
proc buffer_pad_input {pad_name pin_name cell_name} {
  set block [ord::get_db_block]
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} {
    error "no pad $pad_name"
  }
  set pin [$pad findITerm $pin_name]
  set net [$pin getNet]
  set master [[ord::get_db] findMaster $cell_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $master} {
    return 0
  }
  set core [$block getCoreArea]
  set box [$pin getBBox]
  set inset [ord::microns_to_dbu 10]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
  # the net's routes end at pins that it no longer has: it is routed again with the new net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set buffer [odb::dbInst_create $block $master ${pad_name}_core_buffer]
  set buffered [odb::dbNet_create $block ${pad_name}_core_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

# Extracted parasitics for a mode switch, over placement estimates for nets that a repair has changed
proc spef_script {name} {
  return [list apply {{spef} {
    set_wire_estimates
    estimate_parasitics -placement
    read_corner_spefs $spef
  }} [report_file $name.spef]]
}

set mode_report [report_file 5_4_eco_modes.txt]
file delete $mode_report

# before, in every mode as sign-off reads it
read_extracted 5_4_eco_before
set_timing_mode func [spef_script 5_4_eco_before]
report_eco_figures "before ECO"
report_summary [report_file 5_4_eco_before.txt]
report_modes "before ECO" $mode_report [spef_script 5_4_eco_before]

# repair, with the global router following each change
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_signatures]
global_route -start_incremental
# Two fixes of the clock tree come first (flow/clock_fixes.tcl): the falling SPI clock's inverter takes
# its size, and register clock pins that the tree left on branch nets go to leaves. The nets that change
# lose their wiring and the database is extracted again without it, so that the repairs take placement
# estimates for those nets and extracted parasitics for the rest.
set repair_spef 5_4_eco_before
set_timing_mode func [spef_script 5_4_eco_before]
set resized [size_spi_fall_inverter]
if {[move_branch_sinks $cts_cluster_size $cts_cluster_diameter] || $resized} {
  puts "clock nets changed: [unroute_changed_nets $before [net_signatures]]"
  read_extracted 5_4_eco_clock_fixes
  set repair_spef 5_4_eco_clock_fixes
}
# The test_mode pad's core pin drives the core through a strong buffer at the core's edge beside the pad.
# Its net is under case analysis in every mode, which the resizer takes as a constant and leaves alone
# (route-12: 2.01 ns at the pad's core pin against the pad's 1.2 ns limit).
if {[buffer_pad_input u_pad_n_08_test_mode p2c sg13g2_buf_16]} {
  puts "test_mode pad's core pin: buffered at the core's edge"
}
# The functional and scan modes as sign-off reads them, one after the other, each on the extraction with
# placement estimates for the nets that a repair before has changed; the BIST mode's paths are a subset of
# the functional mode's. eco-03, which repaired the functional mode with scan_en free and reported that
# alone, left the reset recovery into the BIST controller at -1.328 ns in the functional and BIST modes
# (release-1.0's routed database: +0.694 ns), and its figures did not show it under the setup miss.
foreach mode $repair_modes {
  set_timing_mode $mode [spef_script $repair_spef]
  repair_mode $mode
}
# Each SRAM input first takes back a stranded diode in front of it (flow/sram_diode_pins.tcl); a net with
# none left gets a new one.
reconnect_sram_diodes 65
puts "SRAM inputs given a diode again: [add_sram_diodes sram_diode_eco missing]"
global_connect

# New and resized cells are legalized; every other cell stays where it is. Legalization never moves a FIRM
# cell, so a resized FIRM one (an SRAM input driver) is freed for it and fixed again after, since it could
# overlap its FIRM neighbour for good (route-15's global routing stage).
set start [clock seconds]
set locked {}
set firm_resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unchanged [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
  if {[$inst getPlacementStatus] eq "PLACED" && $unchanged} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isCore] && !$unchanged} {
    $inst setPlacementStatus PLACED
    lappend firm_resized $inst
  }
}
puts "legalization: [llength $firm_resized] resized FIRM cells free to move"
# the window of global routing's legalization (route-07 needed it in rows filled to 98%)
detailed_placement -max_displacement {600 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm_resized {
  $inst setPlacementStatus FIRM
}
# Should the check find a fault, all cells are legalized once more, each free to move within a small
# window (trial-33's first run stopped here with one overlap and one padding fault among 469 cells).
if {[catch {check_placement -verbose} message]} {
  puts "placement check after legalization: $message; every cell legalized again"
  detailed_placement -max_displacement {100 20}
  check_placement -verbose
}
step_time detailed_placement $start

# every net changed by the stage is routed again
set changed [unroute_changed_nets $before [net_signatures]]
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells more, $changed nets to route again"
set start [clock seconds]
global_route -end_incremental -congestion_report_file [report_file 5_4_eco_congestion.rpt]
step_time "global_route -end_incremental" $start
place_finish_cells
unroute_misread_nets
write_db [report_file 5_4_eco_unrouted.odb]

# routing of the changed nets, then antennas, each to no violation
set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
route_clean [report_file 5_4_eco_drc.rpt] 2
step_time "detailed routing" $start
set start [clock seconds]
repair_antennas_in_rounds [report_file 5_4_eco_antenna.rpt] [report_file 5_4_eco_drc.rpt] 3 2 2
step_time "antenna repair" $start
set_thread_count $::env(THREADS)

# after, in every mode
read_extracted 5_4_eco_after
set_timing_mode func [spef_script 5_4_eco_after]
report_eco_figures "after ECO"
report_summary [report_file 5_4_eco_after.txt]
report_modes "after ECO" $mode_report [spef_script 5_4_eco_after]
step_time stage $stage_start

save_stage 5_4_eco
