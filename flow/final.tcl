# Final database, netlist and layout views, and the routed timing from extracted parasitics
source flow/setup.tcl
source flow/corner_spef.tcl
load_stage 5_5_size
set ::clock_tree_built 1
read_constraints
global_connect

# The rows stop a halo short of the SRAMs, so no follow-pin may reach one: one that did would short the
# macro's own Metal1 (route-03 and route-04, whose rows ran the core's full width).
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $metal1} {
        continue
      }
      foreach sram $srams {
        if {[$sram xMin] < [$sbox xMax] && [$sram xMax] > [$sbox xMin] && [$sram yMin] < [$sbox yMax] \
          && [$sram yMax] > [$sbox yMin]} {
          error "a Metal1 rail of $net_name at y [ord::dbu_to_microns [$sbox yMin]] um reaches an SRAM"
        }
      }
    }
  }
}

# The pad ring's supplies are fed where their bond pads join their own pads: each IOVDD and IOVSS pad gets
# a block pin of its net on the TopMetal2 part of the pad's supply pin at that edge, as the core supplies
# have theirs on their pads.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach {master_name pin_name net_name sig_type} {sg13g2_IOPadIOVdd iovdd IOVDD POWER sg13g2_IOPadIOVss iovss IOVSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $sig_type
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne $net} {
      error "[$inst getName]/$pin_name is not on $net_name"
    }
    # the smallest TopMetal2 shape of the pin is the one at the bond pad's edge
    set best ""
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $top_layer} {
        continue
      }
      set area [expr {double([$rect dx]) * [$rect dy]}]
      if {$best eq "" || $area < [lindex $best 0]} {
        set best [list $area [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    if {$best eq ""} {
      error "[$inst getName]/$pin_name has no TopMetal2 shape"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer {*}[lrange $best 1 4]
    $bpin setPlacementStatus FIRM
    incr pins
  }
  if {$pins == 0} {
    error "no $master_name pad for $net_name"
  }
  puts "$net_name: block pins on $pins pads"
}

# Extraction orders each net's wire into one tree from its driver, drops the router's patches on the
# way, and keeps that order in the database. Where four wire ends meet over a pin's via, the ordering
# can drop that joint and leave the net in two trees, read as an open (route-05: four spare tie nets,
# whose wiring has no gap). The router's wires are kept aside, and each net is given them back
# after extraction. A net that split gets its paths in reverse order, then also turned by half, until
# the ordering takes it in one tree, and the stage stops if one stays split. Sign-off's extraction
# orders the saved wires the same way.
proc split_nets {} {
  set decoder [odb::dbWireDecoder]
  set split {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $decoder begin $wire
    set trees 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH} {
        incr trees
      }
    }
    if {$trees > 1} {
      lappend split $net
    }
  }
  return $split
}

# the router's wire of a net from the copy kept aside, its paths in the order of the turn
proc restore_wire {net turn} {
  set kept [$net getGlobalWire]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  $net setWireOrdered 0
  if {$turn == 0} {
    $wire append $kept
    return
  }

  # Router wires hold plain paths: points, vias and patches. A patch's offsets are read from the
  # wire's data, since the decoder gives them to C++ alone.
  set decoder [odb::dbWireDecoder]
  $decoder begin $kept
  set paths {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      lappend paths [list [list path [$decoder getLayer] [$decoder getWireType]]]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set item [list point {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set item [list point {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set item [list tech_via [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set item [list via [$decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      set item [list rect]
      for {set offset 0} {$offset < 4} {incr offset} {
        lappend item [$kept getData [expr {$index + $offset}]]
      }
    } else {
      error "net [$net getName]: opcode $opcode in a router wire"
    }
    lset paths end [concat [lindex $paths end] [list $item]]
  }
  set paths [lreverse $paths]
  if {$turn > 1} {
    set half [expr {[llength $paths] / 2}]
    set paths [concat [lrange $paths $half end] [lrange $paths 0 [expr {$half - 1}]]]
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    foreach item $path {
      set values [lassign $item kind]
      switch $kind {
        path {$encoder newPath {*}$values}
        point {$encoder addPoint {*}$values}
        tech_via {$encoder addTechVia {*}$values}
        via {$encoder addVia {*}$values}
        rect {$encoder addRect {*}$values}
      }
    }
  }
  $encoder end
}

set routed {}
set turns [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    [odb::dbWire_create $net 1] append [$net getWire]
    lappend routed $net
    dict set turns [$net getName] 0
  }
}

# parasitics by corner, for the hand-off and the timing below
define_process_corner -ext_model_index 0 X
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $rcx_rules
  set split [split_nets]
  puts "wire order $round: [llength $split] nets in more than one tree [lmap net $split {$net getName}]"
  if {[llength $split] == 0} {
    break
  }
  if {$round == 3} {
    error "[llength $split] nets stay in more than one tree after two turns of their paths"
  }
  foreach net $split {
    dict incr turns [$net getName]
  }
  foreach net $routed {
    restore_wire $net [dict get $turns [$net getName]]
  }
}
write_spef $out/6_final.spef

# the database keeps the router's wires, not the ordered ones or their extracted values
foreach net $routed {
  restore_wire $net [dict get $turns [$net getName]]
  odb::dbWire_destroy [$net getGlobalWire]
  $net destroyParasitics
}
save_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_power.v

# timed at each corner as sign-off reads the extraction (flow/corner_spef.tcl)
scale_corner_spefs $out/6_final.spef
read_corner_spefs $out/6_final.spef

set report [report_file 6_final_timing.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_worst_paths [report_file 6_final_paths.txt] 10 300
report_summary [report_file 6_final_summary.txt]
