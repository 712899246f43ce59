# Global placement, timing driven, with the functional constraints
source flow/setup.tcl
load_stage 2_4_grid
read_constraints
check_macros
check_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# The south pads reach the core only through the corridor between the cluster table and the record queue,
# which the placer cannot see: it put the input registers of rx2 and rx3 above their pads, up to 1,167 um
# from the corridor once routed around the tables. They are fixed in the corridor's top rows instead.
set block [ord::get_db_block]
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    lappend tables [$inst getBBox]
  }
}
set tables [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tables]
set mouth_y [[lindex $tables 0] yMax]
set inputs [lmap entry [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![regexp {^u_core\.g_rx\\?\[([23])\\?\]\.u_rx\.data_in\\?\[(\d)} [$inst getName] -> port bit]} continue
  list [expr {$port * 8 + $bit}] $inst
}]] {lindex $entry 1}]
if {[llength $inputs] != 12} {
  error "[llength $inputs] input registers of rx2 and rx3 found, 12 expected"
}
set corridor_rows [lsort -integer -decreasing -index 1 [lmap row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [[lindex $tables 0] xMax] || [$box xMax] > [[lindex $tables 1] xMin] || [$box yMax] > $mouth_y} {
    continue
  }
  list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]
}]]
if {![llength $corridor_rows]} {
  error "no rows in the corridor"
}
set row 0
lassign [lindex $corridor_rows $row] x y x1 orient
foreach inst $inputs {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $x1} {
    incr row
    if {$row >= [llength $corridor_rows]} {
      error "the corridor's rows do not hold the input registers of rx2 and rx3"
    }
    lassign [lindex $corridor_rows $row] x y x1 orient
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
}
puts "[llength $inputs] input registers of rx2 and rx3 fixed in [expr {$row + 1}] rows of the corridor"

# Every SRAM output goes straight into a flip-flop at the macro's pins, since the read data leave only
# about 1.1 ns at the slow corner. The placer drew these flip-flops 500 to 1,080 um towards their loads,
# so the flip-flops that take A_DOUT, with any cell between the pin and the flip-flop's input, are fixed
# in the rows in front of the pin edge, each group of cells as near its pin as the rows allow.
proc output_registers {macro} {
  set groups {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set cells {}
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $macro || ![$sink isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend cells $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set next [$output getNet]] eq "NULL"} {
          continue
        }
        foreach load [$next getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
            lappend cells $inst [$load getInst]
          }
        }
      }
    }
    # Each cell is kept once, in the order found. lsort would order the handles, which are memory
    # addresses, and the placement then changed from run to run.
    set unique {}
    foreach inst $cells {
      if {$inst ni $unique} {
        lappend unique $inst
      }
    }
    set box [$iterm getBBox]
    lappend groups [list [expr {([$box xMin] + [$box xMax]) / 2}] $unique]
  }
  return [lsort -integer -index 0 $groups]
}

# The functional inputs of a macro are driven from its own logic (a bank's address mux and command
# registers), which the placer drew into the middle of the core: on release-1.0's database bank 5's
# A_ADDR[7] was driven from (1,208, 701) um for its pin at (1,497, 854) um, the routed wire loaded the
# driver with 241 fF, and the pin slewed 2.36 ns at the slow corner against 0.595 ns. The cell that drives
# such a pin, where it drives nothing else, is fixed in front of the pin like the output registers, and
# the placer pulls its inputs after it.
proc input_drivers {macro} {
  set groups {}
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_(MEN|WEN|REN|ADDR|DIN)} [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set drivers {}
    set others 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } elseif {[$pin getInst] ne $macro} {
        incr others
      }
    }
    if {[llength $drivers] != 1 || $others || [llength [$net getBTerms]]} {
      continue
    }
    set driver [lindex $drivers 0]
    if {[[$driver getMaster] isBlock] || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    lappend groups [list [expr {([$box xMin] + [$box xMax]) / 2}] [list $driver]]
  }
  return $groups
}

set fixed_cells 0
set fixed_drivers 0
set placed {}
set row_cursor {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set facing_up [expr {[$macro getOrient] eq "MX"}]
  # rows in front of the pins, nearest first, each with the next free x
  set front_rows {}
  foreach site_row [$block getRows] {
    set row_box [$site_row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$facing_up && [$row_box yMin] >= [$box yMax]} {
      lappend front_rows [list [expr {[$row_box yMin] - [$box yMax]}] [$row_box yMin] [$site_row getOrient] \
        [$row_box xMin] [$row_box xMax] [[$site_row getSite] getWidth]]
    } elseif {!$facing_up && [$row_box yMax] <= [$box yMin]} {
      lappend front_rows [list [expr {[$box yMin] - [$row_box yMax]}] [$row_box yMin] [$site_row getOrient] \
        [$row_box xMin] [$row_box xMax] [[$site_row getSite] getWidth]]
    }
  }
  set front_rows [lrange [lsort -integer -index 0 $front_rows] 0 15]
  foreach site_row $front_rows {
    lassign $site_row - y - x0
    if {![dict exists $row_cursor $y,$x0]} {
      dict set row_cursor $y,$x0 $x0
    }
  }
  set driver_cells {}
  foreach group [input_drivers $macro] {
    lappend driver_cells {*}[lindex $group 1]
  }
  foreach group [lsort -integer -index 0 [concat [output_registers $macro] [input_drivers $macro]]] {
    lassign $group pin_x cells
    foreach inst $cells {
      if {[$inst getPlacementStatus] eq "FIRM" || [dict exists $placed $inst]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set best ""
      for {set index 0} {$index < [llength $front_rows]} {incr index} {
        lassign [lindex $front_rows $index] distance y orient x0 x1 site
        set cursor [dict get $row_cursor $y,$x0]
        set x [expr {max($cursor, $pin_x - $width / 2)}]
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        if {$x + $width > $x1} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $pin_x) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $x $y $orient]
        }
      }
      if {$best eq ""} {
        error "no room in front of [$macro getName] for [$inst getName]"
      }
      lassign $best - index x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set row_cursor $y,[lindex $front_rows $index 3] [expr {$x + $width}]
      dict set placed $inst 1
      incr fixed_cells
      if {$inst in $driver_cells} {
        incr fixed_drivers
      }
    }
  }
}
puts "SRAM output registers and input drivers: $fixed_cells cells fixed in front of the pins, $fixed_drivers of them drivers"

# SRAM diodes (see flow/antenna.tcl), each fixed in the nearest free site to its pin before global
# placement. Added in the global routing stage and legalized with the placed chip, trial-24's 2,192
# diodes pushed gates of bank 5's neighbour test up to 212 um away, across bank 4 (-3.587 ns on the first
# global routes, +0.137 ns without them); legalized alone they landed up to 300 um from their pins.
source flow/antenna.tcl
set diode_count [add_sram_diodes sram_diode all]
set free_rows {}
foreach site_row [$block getRows] {
  set row_box [$site_row getBBox]
  lappend free_rows [list [$row_box yMin] [$row_box xMin] [$row_box xMax] [$site_row getOrient] \
    [[$site_row getSite] getWidth] [expr {[$row_box yMax] - [$row_box yMin]}]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set diode_distance 0
set diodes_free 0
foreach inst [$block getInsts] {
  if {![string match sram_diode_* [$inst getName]]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] pin_x pin_y
  # a diode beside a gate that is not placed yet is left to the placer
  set core [$block getCoreArea]
  if {$pin_x < [$core xMin] || $pin_y < [$core yMin]} {
    incr diodes_free
    continue
  }
  set best ""
  foreach row $free_rows {
    lassign $row y x0 x1 orient site height
    set dy [expr {abs($y + $height / 2 - $pin_y)}]
    if {$dy > 40000 || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set cursor $x0
    set gaps {}
    foreach interval [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]] {
      lassign $interval a b
      if {$b <= $x0 || $a >= $x1} {
        continue
      }
      if {$a > $cursor} {
        lappend gaps [list $cursor $a]
      }
      set cursor [expr {max($cursor, $b)}]
    }
    lappend gaps [list $cursor $x1]
    foreach gap $gaps {
      lassign $gap a b
      set x [expr {min(max($pin_x - $width / 2, $a), $b - $width)}]
      set x [expr {$x0 + (($x - $x0) / $site) * $site}]
      if {$x < $a} {
        set x [expr {$x + $site}]
      }
      if {$x + $width > $b} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $pin_x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
  }
  if {$best eq ""} {
    error "no free site within 40 um of [$inst getName]'s pin at ([expr {$pin_x / 1000.0}], [expr {$pin_y / 1000.0}]) um on [[[$inst findITerm A] getNet] getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  set diode_distance [expr {max($diode_distance, $cost)}]
}
puts "SRAM diodes: $diode_count, [expr {$diode_count - $diodes_free}] fixed, at most [format %.1f [expr {$diode_distance / 1000.0}]] um from their pins"

global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# reports at the slow corner, to judge a change before detailed placement
report_worst_paths [report_file 3_1_place_global_paths.txt] 10 300
report_summary [report_file 3_1_place_global_summary.txt]

save_stage 3_1_place_global
