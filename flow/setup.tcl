# Common session setup of the OpenROAD stages
source flow/config.tcl

set out $::env(FLOW_OUT)
set_thread_count $::env(THREADS)

proc read_views {} {
  global tech_lef cell_lef pad_lef sram_lefs corner_libs
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $pad_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {name} {
  global out
  read_views
  read_db $out/$name.odb
}

# A name in the constraints that matches nothing is an error here, where OpenSTA only warns.
proc strict_getters {on} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {$on} {
      rename ::sta::$command ::sta::loose_$command
      proc ::sta::$command {args} [string map [list COMMAND $command] {
        set found [::sta::loose_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
          error "COMMAND $args matches nothing"
        }
        return $found
      }]
    } else {
      rename ::sta::$command ""
      rename ::sta::loose_$command ::sta::$command
    }
    namespace eval :: [list namespace import -force ::sta::$command]
  }
}

proc read_sdc_strictly {file} {
  strict_getters 1
  set failed [catch {read_sdc $file} message]
  strict_getters 0
  if {$failed} {
    error "$file: $message"
  }
}

# Constraints of the functional mode, with scan_en left free so that shift paths get hold repair. It is
# clocked by clk_core at the functional period here, which buffers its net well inside the scan period.
proc read_constraints {} {
  read_sdc_strictly $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk_core 0.0 [get_ports scan_en]
  # scan moves the port and SPI domains onto clk_core, so scan_en never meets their functional clocks
  set_false_path -from [get_ports scan_en] -to [get_clocks {clk_port spi_sclk}]

  # Shift paths that change domain through a lockup latch, or start at a scan input pad, are timed in
  # the scan mode alone: here they would read as functional crossings.
  set shift_inputs [get_pins -quiet */SCD]
  if {[llength $shift_inputs]} {
    foreach from [all_clocks] {
      foreach to [all_clocks] {
        if {$from ne $to} {
          set_false_path -from $from -to $to -through $shift_inputs
        }
      }
    }
    set_max_delay 25.0 -from [get_ports rx0_data*] -through $shift_inputs
  }
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb.tmp
  file rename -force $out/$name.odb.tmp $out/$name.odb
}

# report of one stage, in the stage's own file
proc report_file {name} {
  global out
  return $out/$name
}

# Macros must sit inside the core on the site and row grid, in R0 or MX, and overlap nothing.
proc check_macros {} {
  global track_x_pitch
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x_pitch [ord::microns_to_dbu $track_x_pitch]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set errors {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend errors "$name is in [$inst getOrient]"
    }
    if {[$box xMin] % $x_pitch || ([$box yMin] - [$core yMin]) % $row_height || [$box xMin] % $grid} {
      lappend errors "$name is off the grid at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name is outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set b [$other getBBox]
      if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
        lappend errors "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] != 10} {
    lappend errors "[llength $macros] macros instead of ten"
  }
  if {[llength $errors]} {
    error "illegal macros: [join $errors {; }]"
  }
}

# Every endpoint needs a constraint, and every path between two clocks a bound by set_max_delay.
proc check_constraints {} {
  global out
  set report $out/check_setup.txt
  check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    error "check_setup:\n[string range $text 0 2000]"
  }
  set loose {}
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from eq $to} {
        continue
      }
      foreach end [find_timing_paths -from $from -to $to -group_path_count 100 -endpoint_path_count 1] {
        if {![$end is_path_delay]} {
          lappend loose "[get_full_name [$end pin]] ([get_name $from] to [get_name $to])"
        }
      }
    }
  }
  if {[llength $loose]} {
    error "clock crossings without a bound: [join [lrange $loose 0 19] {, }]"
  }
}
