# Macros: row buffers in four rows of two beside a west channel, cluster table and record queue along the
# south edge, keep-out in the northeast corner
source flow/setup.tcl
load_stage 2_2_pads

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# find the macros by master and hierarchy
set banks {}
set cluster_table ""
set record_queue ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_c2_bm_bist {
      if {![regexp {\\?\[(\d+)\\?\]} $name -> index]} {
        error "row buffer macro $name has no bank index"
      }
      lappend banks [list $index $inst]
    }
    RM_IHPSG13_1P_256x48_c2_bm_bist {
      if {[string match *cluster_table* $name]} {
        set cluster_table $inst
      } elseif {[string match *emitter* $name]} {
        set record_queue $inst
      } else {
        error "256x48 macro $name belongs to neither the cluster table nor the emitter"
      }
    }
  }
}
set banks [lsort -integer -index 0 $banks]
if {[lmap bank $banks {lindex $bank 0}] ne {0 1 2 3 4 5 6 7}} {
  error "row buffer banks found: [lmap bank $banks {lindex $bank 0}]"
}
if {$cluster_table eq "" || $record_queue eq ""} {
  error "cluster table or record queue macro missing"
}

set bank_w [ord::dbu_to_microns [[[lindex $banks 0 1] getMaster] getWidth]]
set macro_h [ord::dbu_to_microns [[[lindex $banks 0 1] getMaster] getHeight]]
set table_w [ord::dbu_to_microns [[$cluster_table getMaster] getWidth]]

# Bands between the macro rows share the height that the five rows leave: band N serves the interfaces of
# RB0 to RB3, the central band the labeler and the remapper, band S the cluster table and the emitter.
set free_h [expr {$core_y1 - $core_y0 - 5 * $macro_h}]
set band_n [expr {0.25 * $free_h}]
set band_c [expr {0.42 * $free_h}]
set band_s [expr {$free_h - $band_n - $band_c}]
foreach band [list $band_n $band_c $band_s] {
  if {$band < $macro_channel} {
    error "a band of [format %.1f $band] um is below the $macro_channel um channel"
  }
}
if {2 * $table_w + $macro_channel > $core_x1 - $core_x0} {
  error "cluster table and record queue do not fit side by side with a channel"
}

# The bands between the row buffer rows reach the rest of the core only at their ends. A channel between
# the rows and the west edge of the core carries the vertical wiring between the bands, which otherwise
# overflowed into the pad ring at global routing. The rows' east edge goes on the next boundary of the
# global-routing cells, since a cell that the edge cuts kept no horizontal capacity for the traffic out of
# the bands' east mouths (37 of route-02's 38 overflows).
set bank_x1 [expr {ceil(($core_x0 + $macro_channel + 2 * $bank_w) / $route_gcell - 1e-6) * $route_gcell}]
set bank_x0 [expr {$bank_x1 - 2 * $bank_w}]

# lower-left corner on the row and track grid: x on the 0.48 um site, y on a row boundary
proc snap_x {x} {
  global track_x_pitch
  return [expr {floor($x / $track_x_pitch + 1e-6) * $track_x_pitch}]
}
proc snap_y {y} {
  global core_y0 row_height
  return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}
if {abs([snap_x $bank_x0] - $bank_x0) > 1e-6} {
  error "row buffer rows at x [format %.3f $bank_x0] um are off the site grid"
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# rows from the north edge: RB0 RB1 pins down, band N, RB2 RB3 pins up, backs abutting RB4 RB5 pins
# down, central band, RB6 RB7 pins up, band S, cluster table and record queue pins up
set row_y(0) [snap_y [expr {$core_y1 - $macro_h}]]
set row_y(1) [snap_y [expr {$row_y(0) - $band_n - $macro_h}]]
set row_y(2) [snap_y [expr {$row_y(1) - $macro_h}]]
set row_y(3) [snap_y [expr {$row_y(2) - $band_c - $macro_h}]]
set row_orient {0 R0 1 MX 2 R0 3 MX}
for {set bank 0} {$bank < 8} {incr bank} {
  set row [expr {$bank / 2}]
  set x [expr {$bank_x0 + ($bank % 2) * $bank_w}]
  put [lindex $banks $bank 1] $x $row_y($row) [dict get $row_orient $row]
}
# The cluster table's east edge cut a global-routing cell 6.08 um deep, which route-03 overflowed (9 of
# its 10 overflows): the edge goes just past a cell boundary (the table's width is off the site grid by
# 0.32 um), leaving a sliver of 1.44 um at the core's west edge for filler.
set table_x0 [expr {ceil(($core_x0 + $table_w) / $route_gcell - 1e-6) * $route_gcell - $table_w}]
set table_x0 [expr {ceil($table_x0 / $track_x_pitch - 1e-6) * $track_x_pitch}]
put $cluster_table $table_x0 $core_y0 MX
put $record_queue [expr {$core_x1 - $table_w}] $core_y0 MX

# the sliver that the row grid leaves between the backs of RB2 RB3 and RB4 RB5 takes no cells
set dbu [$block getDbUnitsPerMicron]
set sliver_y0 [expr {round(($row_y(2) + $macro_h) * $dbu)}]
set sliver_y1 [expr {round($row_y(1) * $dbu)}]
if {$sliver_y1 > $sliver_y0} {
  odb::dbBlockage_create $block [expr {round([snap_x $bank_x0] * $dbu)}] $sliver_y0 \
    [expr {round(([snap_x $bank_x0] + 2 * $bank_w) * $dbu)}] $sliver_y1
}

# keep-out: no cells, wires or grid
set keepout [list [expr {$core_x1 - $keepout_size}] [expr {$core_y1 - $keepout_size}] $core_x1 $core_y1]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $kx0 $ky0 $kx1 $ky1
  }
}

# Soft blockages at both mouths of each band keep the placer from filling the openings that the
# through routing needs, and the west channel takes no cells beside the row buffers.
set bank_edge [expr {[snap_x $bank_x0] + 2 * $bank_w}]
odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($row_y(3) * $dbu)}] \
  [expr {round([snap_x $bank_x0] * $dbu)}] [expr {round(($row_y(0) + $macro_h) * $dbu)}]
set mouth 40.0
set bands [list \
  [list [expr {$row_y(0)}] [expr {$row_y(1) + $macro_h}]] \
  [list [expr {$row_y(2)}] [expr {$row_y(3) + $macro_h}]] \
  [list [expr {$row_y(3)}] [expr {$core_y0 + $macro_h}]]]
foreach band $bands {
  lassign $band top bottom
  foreach x [list [snap_x $bank_x0] [expr {$bank_edge - $mouth}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round(($x + $mouth) * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

# a strip of two rows in front of every pin edge stays free for pin access
foreach inst [concat [lmap bank $banks {lindex $bank 1}] [list $cluster_table $record_queue]] {
  set box [$inst getBBox]
  set strip [expr {round(2 * $row_height * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]
  } else {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]
  }
}

# macro supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect

save_stage 2_3_macros
