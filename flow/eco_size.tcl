# Sizing in place on the repaired, routed database: cells on paths that miss setup, and drivers of pins
# over their slew or capacitance limit, take a stronger cell of the same function only where it fits in
# the free sites beside them, so that no other cell moves. Their nets are then routed again, antennas
# repaired, and the result extracted and timed as sign-off times it.
# The repair stage legalizes the cells that it changes in rows that routing has filled, and moves some far
# (route-15: 190.3 um at most); on route-15 its own estimates read +0.048 ns before that legalization and
# the extraction after routing -1.048 ns, on the labeler's release path through buffers that drive loads
# up to 730 um apart.
source flow/setup.tcl
source flow/antenna.tcl
source flow/antenna_rounds.tcl
source flow/corner_spef.tcl
load_stage 5_4_eco
set ::clock_tree_built 1
set_dont_use $synth_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set stage_start [clock seconds]

proc step_time {name start} {
  puts "sizing step $name: [expr {[clock seconds] - $start}] s"
}

# Filler and decap leave first, so that their sites are free; they come back before routing.
remove_fillers

# the repair stage's own extraction of this database, scaled by corner as sign-off reads it
set_timing_mode func [list read_corner_spefs [report_file 5_4_eco_after.spef]]

# Stronger cells of the same function: the masters that differ from a cell's only in the drive number
# at the end of the name, with more drive, weakest first, none of them excluded from synthesis.
set drives [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![$master isCore] || ![regexp {^(sg13g2_.+)_(\d+)$} $name -> base drive]} {
      continue
    }
    set excluded 0
    foreach pattern $synth_dont_use {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      dict lappend drives $base [list $drive $master]
    }
  }
}
proc stronger_masters {inst} {
  global drives
  set name [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_.+)_(\d+)$} $name -> base drive] || ![dict exists $drives $base]} {
    return {}
  }
  set result {}
  foreach pair [lsort -integer -index 0 [dict get $drives $base]] {
    if {[lindex $pair 0] > $drive} {
      lappend result [lindex $pair 1]
    }
  }
  return $result
}

# Occupied spans of each row: every placed standard cell's x extent by the y of its row (the kit's cells
# are one row high), the macros', pads' and placement blockages' boxes; a cell may take only free sites of its own row.
proc row_of {inst} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set loc [$inst getLocation]
    if {[lindex $loc 1] == [$box yMin] && [lindex $loc 0] >= [$box xMin] && [lindex $loc 0] < [$box xMax]} {
      return $row
    }
  }
  return NULL
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc span_free {inst x0 x1 y0 y1} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  global occupied
  foreach span [dict get $occupied $y0] {
    lassign $span sx0 sx1 name
    if {$x0 < $sx1 && $x1 > $sx0 && $name ne [$inst getName]} {
      return 0
    }
  }
  return 1
}
set occupied [dict create]
foreach row [$block getRows] {
  dict set occupied [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $occupied [$box yMin]]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
proc occupy {inst} {
  global occupied
  set box [$inst getBBox]
  set y [$box yMin]
  set spans [lsearch -all -inline -not -index 2 -exact [dict get $occupied $y] [$inst getName]]
  lappend spans [list [$box xMin] [$box xMax] [$inst getName]]
  dict set occupied $y $spans
}

# A place for inst as master in its own row, keeping one of its edges or sliding over free sites to the
# left, with no overlap; returns {x y} or an empty list.
proc fit_in_place {inst master} {
  set row [row_of $inst]
  if {$row eq "NULL"} {
    return {}
  }
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  lassign [$inst getLocation] x y
  set old [[$inst getMaster] getWidth]
  set new [$master getWidth]
  set height [$master getHeight]
  set grow [expr {$new - $old}]
  for {set shift 0} {$shift <= $grow} {incr shift $site} {
    set x0 [expr {$x - $shift}]
    set x1 [expr {$x0 + $new}]
    if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} {
      continue
    }
    if {[span_free $inst $x0 $x1 $y [expr {$y + $height}]]} {
      return [list $x0 $y]
    }
  }
  return {}
}

proc figures {} {
  return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc timing_figures {} {
  return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min]]
}
# no loss of setup or hold slack
proc timing_kept {after before} {
  lassign $before wns tns hold
  lassign $after wns2 tns2 hold2
  set epsilon 1e-12
  return [expr {$wns2 >= $wns - $epsilon && $tns2 >= $tns - $epsilon && ($hold2 >= 0 || $hold2 >= $hold - $epsilon)}]
}
proc format_figures {figures} {
  lassign $figures wns tns hold slews caps
  return [format "setup %.3f ns, TNS %.3f ns, hold %.3f ns, slew pins %d, capacitance pins %d" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] $slews $caps]
}
# a change is kept if it gains total negative slack or an electrical pin, and loses nothing else
proc better {after before} {
  lassign $before wns tns hold slews caps
  lassign $after wns2 tns2 hold2 slews2 caps2
  set epsilon 1e-12
  if {$wns2 < $wns - $epsilon || $tns2 < $tns - $epsilon || $slews2 > $slews || $caps2 > $caps} {
    return 0
  }
  if {$hold2 < 0 && $hold2 < $hold - $epsilon} {
    return 0
  }
  return [expr {$tns2 > $tns + $epsilon || $slews2 < $slews || $caps2 < $caps || $wns2 > $wns + $epsilon}]
}

set sized {}
# Try each stronger master of inst that fits, keep the best that is better than now, else restore.
proc try_sizes {inst {electrical 0}} {
  global sized current_figures
  if {[$inst getPlacementStatus] ni {PLACED FIRM} || [$inst isDoNotTouch]} {
    return 0
  }
  set current $current_figures
  set timing [lrange $current 0 2]
  set old_master [$inst getMaster]
  set old_loc [$inst getLocation]
  set status [$inst getPlacementStatus]
  # each stronger master is timed alone (the electrical counts cost a pass over every pin), and the
  # best is kept only if the counts then do not grow, unless it exists for a pin over a limit
  set best {}
  set best_timing $timing
  foreach master [stronger_masters $inst] {
    set place [fit_in_place $inst $master]
    if {![llength $place]} {
      continue
    }
    if {[catch {replace_cell [get_cells [$inst getName]] [$master getName]}]} {
      continue
    }
    set now [concat [timing_figures] [lrange $current 3 4]]
    if {[better $now [concat $best_timing [lrange $current 3 4]]] || ($electrical && [timing_kept $now $current])} {
      if {![llength $best] || [better $now [concat $best_timing [lrange $current 3 4]]]} {
        set best [list $master $place]
        set best_timing [lrange $now 0 2]
      }
    }
    replace_cell [get_cells [$inst getName]] [$old_master getName]
  }
  if {![llength $best]} {
    return 0
  }
  lassign $best master place
  replace_cell [get_cells [$inst getName]] [$master getName]
  set best_figures [figures]
  if {![better $best_figures $current]} {
    replace_cell [get_cells [$inst getName]] [$old_master getName]
    return 0
  }
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$place
  $inst setPlacementStatus $status
  occupy $inst
  set current_figures $best_figures
  lappend sized [list [$inst getName] [$old_master getName] [$master getName] \
    [expr {([lindex $place 0] - [lindex $old_loc 0]) / 1000.0}]]
  puts "sized [$inst getName]: [$old_master getName] to [$master getName], [format_figures $best_figures]"
  return 1
}

# cells that drive a pin of a path, from its start to its end
# (the path's pins run from its end back through the clock tree; the launching register's clock pin ends
# the data path)
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK GATE}} {
      break
    }
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isCore] && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

set start [clock seconds]
global_route -start_incremental
set initial [figures]
set current_figures $initial
puts "before sizing: [format_figures $initial]"

# setup: the cells of each failing endpoint's worst path, worst endpoint first, in rounds until a round
# sizes nothing
for {set round 1} {$round <= 4 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set count 0
  # the paths are read before any change, since a change leaves the timer's paths stale
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack]
  set cells {}
  foreach path_end $ends {
    foreach inst [path_cells $path_end] {
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  set failing [llength $ends]
  foreach inst $cells {
    incr count [try_sizes $inst]
  }
  puts "setup round $round: $failing failing endpoints, [llength $cells] cells tried, $count sized,\
    [format_figures [figures]]"
  if {!$count} {
    break
  }
}

# electrical: the driver of each pin over its slew or capacitance limit, as the timer lists them
proc electrical_pins {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[lindex $line end] eq "(VIOLATED)" && [llength [get_pins -quiet [lindex $line 0]]]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}
set electrical 0
set pins [electrical_pins]
puts "electrical: [llength $pins] pins over a limit"
foreach name $pins {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {![llength $net]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lassign [sta::sta_to_db_pin $driver] iterm bterm
    if {$iterm ne "NULL"} {
      incr electrical [try_sizes [$iterm getInst] 1]
    }
  }
}
puts "electrical: $electrical drivers sized, [format_figures [figures]]"
step_time sizing $start

set report [open [report_file 5_5_size_cells.txt] w]
puts $report "cell from to shift_um"
foreach entry $sized {
  puts $report [join $entry " "]
}
close $report
puts "sizing: [llength $sized] cells, [format_figures $initial] before, [format_figures [figures]] after"
check_placement -verbose

# the nets of every sized cell are routed again
set changed {}
foreach entry $sized {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $changed} {
      lappend changed $net
    }
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets to route again: [llength $changed]"
set start [clock seconds]
global_route -end_incremental
step_time "global_route -end_incremental" $start
place_finish_cells
unroute_misread_nets

set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
route_clean [report_file 5_5_size_drc.rpt] 2
step_time "detailed routing" $start
set start [clock seconds]
repair_antennas_in_rounds [report_file 5_5_size_antenna.rpt] [report_file 5_5_size_drc.rpt] 3 2 2
step_time "antenna repair" $start
set_thread_count $::env(THREADS)

# after, extracted in a session of its own on a copy, timed in every mode as sign-off reads it
set start [clock seconds]
set copy [report_file 5_5_size_after.odb]
set spef [report_file 5_5_size_after.spef]
set script [report_file 5_5_size_after_extract.tcl]
write_db $copy
set channel [open $script w]
puts $channel "source flow/setup.tcl"
puts $channel "read_db $copy"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file \$rcx_rules"
puts $channel "write_spef $spef"
close $channel
exec openroad -no_init -exit $script >& [report_file 5_5_size_after_extract.log]
file delete $copy
scale_corner_spefs $spef
set parasitics [list read_corner_spefs $spef]
step_time extraction $start
set_timing_mode func $parasitics
puts "after sizing, routed and extracted: [format_figures [figures]]"
report_summary [report_file 5_5_size_after.txt]
set mode_report [report_file 5_5_size_modes.txt]
file delete $mode_report
report_modes "after sizing" $mode_report $parasitics
step_time stage $stage_start

save_stage 5_5_size
