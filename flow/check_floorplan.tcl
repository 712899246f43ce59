# The placed chip against the floorplan and scan targets: utilization, keep-out, pad sides and order,
# macro orientation and channels, the south corridor, scan chains, routing layers and the wiring above
# Metal5. Exits 1 on any miss that does not stand in signoff/pending.
source flow/setup.tcl
read_views
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# A miss whose row "floorplan/NAME" stands in signoff/pending is still printed as FAIL but is open, as
# sign-off treats its own pending rows; a row for an item that passes is a miss of its own.
set pending_file [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) : "signoff/pending"}]
set pending [dict create]
set channel [open $pending_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^floorplan/(\S+)\s} $line -> name]} {
    dict set pending $name 0
  }
}
close $channel
proc result {name ok detail} {
  global failures pending
  if {$ok} {
    puts "PASS $name: $detail"
  } elseif {[dict exists $pending $name]} {
    puts "FAIL $name: $detail (open, in signoff/pending)"
    dict set pending $name 1
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Whether a routed wire has a segment, via or patch inside a box: the decoder's points, joined in order
# within each path.
proc wire_enters {wire box} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      return 0
    }
    if {$op == 4 || $op == 5} {
      lassign [$decoder getPoint] x y
      if {$previous eq ""} {
        set segment [list $x $y $x $y]
      } else {
        lassign $previous px py
        set segment [list [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]
      }
      lassign $segment x0 y0 x1 y1
      if {[overlaps [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] $box]} {
        return 1
      }
      set previous [list $x $y]
    } elseif {$op <= 3} {
      # a new path, junction, short or virtual wire starts
      set previous ""
    }
  }
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die [$block getDieArea]
set keepout [expr {round($keepout_size * $dbu)}]
set keepout_box [list [expr {[$core xMax] - $keepout}] [expr {[$core yMax] - $keepout}] [$core xMax] [$core yMax]]

# sort the instances
set macros {}
set pads {}
set corners {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isPad] && [regexp {^u_pad_([nesw])_(\d+)_(.+)$} [$inst getName] -> side index signal]} {
    # a pad cell by its LEF class; a core cell named after its pad (the repair stage's buffer beside the
    # test_mode pad) is a standard cell
    lappend pads [list $side [scan $index %d] $signal $inst]
  } elseif {[$master getName] eq "sg13g2_Corner"} {
    lappend corners $inst
  } elseif {[$master isCore] && ![string match FILL_* [$inst getName]]} {
    # decap and filler from the routing stage are left out: they fill what placement left empty
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}

# utilization: at the floorplan as sized, and after placement and repair
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area - double($keepout) * $keepout}]
set utilization [expr {$cell_area / $free_area}]
# On a database after placement (the final one), the placed utilization is the placement stage's, read from
# that stage's summary (PLACED_SUMMARY): the clock trees, repair, diodes and ECO cells added after it are
# not what the limit below was measured on. This database's own figure is printed beside it.
if {[info exists ::env(PLACED_SUMMARY)] && $::env(PLACED_SUMMARY) ne ""} {
  set placed_area ""
  if {[file exists $::env(PLACED_SUMMARY)]} {
    set channel [open $::env(PLACED_SUMMARY)]
    regexp -line {^cell_area_um2 (\d+)$} [read $channel] -> placed_area
    close $channel
  }
  if {$placed_area eq ""} {
    puts "FAIL utilization_placed: no cell_area_um2 line in the placement summary $::env(PLACED_SUMMARY)"
    exit 1
  }
  set placed_utilization [expr {$placed_area * $dbu * $dbu / $free_area}]
  puts "utilization of [file tail $::env(CHECK_DB)]: [format %.3f $utilization] (placement stage\
    [format %.3f $placed_utilization])"
} else {
  set placed_utilization $utilization
}
set channel [open [file dirname $::env(CHECK_DB)]/2_1_floorplan_size.txt]
set sizes [read $channel]
close $channel
regexp {utilization (\S+)} $sizes -> floorplan_utilization
set outline [lmap value [list [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  format %.2f [ord::dbu_to_microns $value]
}]
set frozen [lmap value [concat $die_outline $core_outline] {format %.2f $value}]
result outline [expr {$outline eq $frozen && [$die xMin] == 0 && [$die yMin] == 0}] \
  "die and core $outline um, frozen at $frozen um; standard cells [format %.3f $floorplan_utilization] of the\
  area left by the macros and the keep-out at the floorplan ($core_utilization at RTL freeze)"
# The limit is the highest placed utilization that a run has routed without violation, rounded up:
# route-14 placed at 0.731 and routed with no violation (trial-27 at 0.721, route-12 at 0.727). 0.70 was
# set before any placement above it had been routed.
result utilization_placed [expr {$placed_utilization <= 0.74}] \
  "[format %.3f $placed_utilization] after placement and repair, at most 0.74"

# keep-out: northeast corner of the core, blocked for cells and every routing layer, and empty
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_box} {
    set blocked 1
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_box} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set unobstructed {}
foreach layer $routing_layers {
  if {$layer ni $obstructed} {
    lappend unobstructed $layer
  }
}
result keepout_blocked [expr {$blocked && ![llength $unobstructed]}] \
  "placement blockage [expr {$blocked ? {present} : {missing}}], layers without obstruction: [expr {[llength $unobstructed] ? $unobstructed : {none}}]"
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout_box]} {
    lappend intruders [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout_box]} {
        lappend intruders "[$net getName] wire"
        break
      }
    }
  }
  # routed wiring, segment by segment, since the wire's bounding box does not reach Tcl
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_enters $wire $keepout_box]} {
    lappend intruders "[$net getName] route"
  }
}
result keepout_empty [expr {![llength $intruders]}] \
  "[llength $intruders] cells or wires in the keep-out [lrange $intruders 0 4]"

# pads: the side of the plan's Pads table, in index order west to east and south to north, 140 um inside
# the die edge
set plan_sides {
  n {clk_core clk_port bcr rst_n test_mode scan_en vdd vdd vss vss iovdd iovss}
  w {rx_frame rx0_data_0 rx0_data_1 rx0_data_2 rx0_data_3 rx0_data_4 rx0_data_5 rx1_data_0 rx1_data_1
     rx1_data_2 rx1_data_3 rx1_data_4 rx1_data_5 vdd vdd vss vss iovdd iovss}
  s {rx2_data_0 rx2_data_1 rx2_data_2 rx2_data_3 rx2_data_4 rx2_data_5 rx3_data_0 rx3_data_1 rx3_data_2
     rx3_data_3 rx3_data_4 rx3_data_5 vdd vss}
  e {tx_data_0 tx_data_1 tx_data_2 tx_data_3 tx_data_4 tx_data_5 tx_data_6 tx_data_7 tx_data_8 tx_data_9
     tx_data_10 tx_data_11 tx_data_12 tx_data_13 tx_data_14 tx_data_15 tx_frame spi_sclk spi_cs_n spi_mosi
     spi_miso iovdd iovss}
}
set offset [expr {round($pad_offset * $dbu)}]
foreach {side expected} $plan_sides {
  set found [lsort -index 1 -integer [lsearch -all -inline -index 0 $pads $side]]
  set signals [lsort [lmap pad $found {lindex $pad 2}]]
  set misses {}
  if {$signals ne [lsort $expected]} {
    lappend misses "signals [join $signals ,]"
  }
  set previous ""
  foreach pad $found {
    lassign $pad - index signal inst
    set box [$inst getBBox]
    switch $side {
      n { set edge_ok [expr {[$die yMax] - [$box yMax] == $offset}]; set along [$box xMin] }
      s { set edge_ok [expr {[$box yMin] - [$die yMin] == $offset}]; set along [$box xMin] }
      w { set edge_ok [expr {[$box xMin] - [$die xMin] == $offset}]; set along [$box yMin] }
      e { set edge_ok [expr {[$die xMax] - [$box xMax] == $offset}]; set along [$box yMin] }
    }
    if {!$edge_ok} {
      lappend misses "[$inst getName] off the side"
    }
    if {$previous ne "" && $along <= $previous} {
      lappend misses "[$inst getName] out of order"
    }
    set previous $along
  }
  result pads_$side [expr {![llength $misses]}] \
    "[llength $found] pads[expr {[llength $misses] ? ": [join [lrange $misses 0 4] {; }]" : ""}]"
}
result pad_corners [expr {[llength $corners] == 4}] "[llength $corners] corner cells"

# macros: R0 or MX only, pins facing at least a channel of logic, backs only against backs
set channel_dbu [expr {round($macro_channel * $dbu)}]
set misses {}
set narrowest 1e9
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    lappend misses "$name in $orient"
    continue
  }
  # the pins lie on the bottom edge of the master, so R0 faces south and MX north
  set facing [expr {$orient eq "R0" ? "south" : "north"}]
  set gap [expr {$facing eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    if {[$b xMin] >= [$box xMax] || [$b xMax] <= [$box xMin]} {
      continue
    }
    if {$facing eq "south" && [$b yMax] <= [$box yMin]} {
      set gap [expr {min($gap, [$box yMin] - [$b yMax])}]
    } elseif {$facing eq "north" && [$b yMin] >= [$box yMax]} {
      set gap [expr {min($gap, [$b yMin] - [$box yMax])}]
    }
  }
  set narrowest [expr {min($narrowest, $gap)}]
  if {$gap < $channel_dbu} {
    lappend misses "$name faces [um $gap] um"
  }
}
result macro_orientation_channels [expr {![llength $misses] && [llength $macros] == 10}] \
  "[llength $macros] macros, narrowest space in front of pins [um $narrowest] um[expr {[llength $misses] ? ": [join $misses {; }]" : ""}]"

# South corridor: the gap that the cluster table and record queue leave on the south edge is the only
# way from the south pads into the core, so it is at least a channel wide, and the input registers of
# the rx2 and rx3 receivers stand at its mouth.
set tables [lsort -integer -index 0 [lmap inst $macros {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
}]]
set mouth_reach [expr {round(150.0 * $dbu)}]
set misses {}
set corridor 0
set farthest 0
if {[llength $tables] != 2} {
  lappend misses "[llength $tables] tables"
} else {
  set gap_x0 [lindex $tables 0 1]
  set gap_x1 [lindex $tables 1 0]
  set mouth_y [expr {max([lindex $tables 0 2], [lindex $tables 1 2])}]
  set corridor [expr {$gap_x1 - $gap_x0}]
  if {$corridor < $channel_dbu} {
    lappend misses "corridor [um $corridor] um"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [list $gap_x0 [$core yMin] $gap_x1 [expr {$mouth_y + $channel_dbu}]]]} {
      lappend misses "[$inst getName] in the corridor"
    }
  }
  set mouth_x [expr {($gap_x0 + $gap_x1) / 2}]
  set inputs 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_core\.g_rx\\?\[[23]\\?\]\.u_rx\.data_in} [$inst getName]]} {
      continue
    }
    incr inputs
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $mouth_x) + abs(([$box yMin] + [$box yMax]) / 2 - $mouth_y)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$inputs != 12} {
    lappend misses "$inputs input registers of rx2 and rx3 found"
  }
  if {$farthest > $mouth_reach} {
    lappend misses "an input register [um $farthest] um from the corridor's mouth"
  }
}
set detail "corridor [um $corridor] um wide, input registers of rx2 and rx3 within [um $farthest] um of its mouth"
result south_corridor [expr {![llength $misses]}] "$detail[expr {[llength $misses] ? ": [join $misses {; }]" : ""}]"

# scan: six chains from rx0_data to the scan output muxes, balanced, none ending on a synchronizer
set scan_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_cells $inst
  }
}
# Repair puts buffers and, on shift paths, hold delay cells between the stages of a chain.
proc repeater {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# the next flip-flop or lockup latch of a chain, through repair buffers
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master])} {
      return $inst
    }
    if {$pin eq "A" && [repeater $master]} {
      set found [next_in_chain [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
# the net that reaches the scan output mux, through repair buffers
proc buffered_end {net} {
  foreach iterm [$net getITerms] {
    if {[string match {*g_scan_out*} [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
      return $net
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [repeater [[$inst getMaster] getName]]} {
      set found [buffered_end [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set self_loops 0
foreach inst $scan_cells {
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    incr self_loops
  }
}
if {$self_loops} {
  result scan_chains 0 "chains not stitched: $self_loops of [llength $scan_cells] scan flip-flops shift from their own output"
} else {
  set lengths {}
  set misses {}
  set reached 0
  for {set chain 0} {$chain < 6} {incr chain} {
    set pad [lsearch -inline -regexp [lmap pad $pads {[lindex $pad 3] getName}] "^u_pad_._\\d+_rx0_data_$chain\$"]
    set net [[[$block findInst $pad] findITerm p2c] getNet]
    set length 0
    set last ""
    set guard 0
    while 1 {
      set next [next_in_chain $net]
      if {$next eq ""} {
        break
      }
      if {[$next findITerm SCD] ne "NULL"} {
        incr length
        set last $next
      }
      set net [[$next findITerm Q] getNet]
      if {[incr guard] > 100000} {
        break
      }
    }
    set net [buffered_end $net]
    if {$net eq ""} {
      lappend misses "chain $chain does not reach its scan output"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      lappend misses "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
    incr reached $length
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    lappend misses "lengths differ by $spread"
  }
  if {$reached != [llength $scan_cells]} {
    lappend misses "[expr {[llength $scan_cells] - $reached}] scan flip-flops on no chain"
  }
  result scan_chains [expr {![llength $misses]}] "lengths $lengths[expr {[llength $misses] ? ": [join $misses {; }]" : ""}]"
}

# routing layers: the flow's signal layers end at Metal5, the grid uses Metal1, Metal5, TopMetal1 and
# TopMetal2
set top_signal [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
set top_name [expr {$top_signal eq "NULL" ? "unset" : [$top_signal getName]}]
result signal_layers [expr {$top_name eq "Metal5" && $max_signal_layer eq "Metal5"}] \
  "top signal layer $top_name in the database, $max_signal_layer in the settings"

# Routed signal and clock wiring above Metal5, segment by segment: it must be none. The ports on the
# bond pads' TopMetal2 pins are not wiring.
set upper_layers {TopMetal1 TopMetal2}
set upper_length 0
set upper_vias 0
set upper_nets {}
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set found 0
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3} {
      set previous ""
    } elseif {$op == 4 || $op == 5} {
      set point [$decoder getPoint]
      if {$previous ne "" && [[$decoder getLayer] getName] in $upper_layers} {
        incr upper_length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        set found 1
      }
      set previous [lrange $point 0 1]
    } elseif {$op == 6 || $op == 7} {
      set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$via ne "NULL" && [[$via getTopLayer] getName] in $upper_layers} {
        incr upper_vias
        set found 1
      }
    }
  }
  if {$found} {
    lappend upper_nets [$net getName]
  }
}
if {$routed_nets == 0} {
  puts "SKIP signal_wiring_above_metal5: the database has no routed signal wires yet"
} else {
  result signal_wiring_above_metal5 [expr {$upper_length == 0 && $upper_vias == 0}] \
    "[um $upper_length] um and $upper_vias vias above Metal5 on $routed_nets routed nets[expr {[llength $upper_nets] ? ", in [lrange $upper_nets 0 4]" : ""}]"
}
set grid_layers_found {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend grid_layers_found [[$shape getTechLayer] getName]
      }
    }
  }
}
set grid_layers_found [lsort -unique $grid_layers_found]
result grid_layers [expr {$grid_layers_found eq [lsort {Metal1 Metal5 TopMetal1 TopMetal2}]}] \
  "supply wires on [join $grid_layers_found {, }]"

# the core grid is fed from the core supply pads: each pad's rail reaches a ring of its net
set shapes [dict create VDD [grid_shapes VDD] VSS [grid_shapes VSS]]
set fed 0
set supply_pads [core_supply_pads]
set loose {}
foreach pad $supply_pads {
  lassign $pad inst net
  if {[pad_joined_to_ring $inst $net [dict get $shapes $net]]} {
    incr fed
  } else {
    lappend loose [$inst getName]
  }
}
result grid_from_pads [expr {[llength $supply_pads] == 10 && $fed == 10}] \
  "$fed of [llength $supply_pads] core supply pads joined to the grid[expr {[llength $loose] ? ", not $loose" : ""}]"

dict for {name failed} $pending {
  result pending_$name $failed "floorplan/$name stands in $pending_file[expr {$failed ? "" : " but passes"}]"
}
puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures misses, [dict size $pending] open in $pending_file"
exit [expr {$failures ? 1 : 0}]
