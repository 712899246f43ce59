# Pad ring: the pads of each side in the order of their instance names, corners and I/O filler
source flow/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $pad_offset

# Each pad is named u_pad_SIDE_INDEX_SIGNAL. Index 0 sits at the west end of the north and south sides
# and at the south end of the west and east sides.
set rows {n IO_NORTH s IO_SOUTH w IO_WEST e IO_EAST}
set row_start [expr {$pad_offset + $pad_depth}]
foreach {side row} $rows {
  set pads {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_pad_${side}_(\\d+)_" [$inst getName] -> index]} {
      lappend pads [list [scan $index %d] $inst]
    }
  }
  set pads [lsort -integer -index 0 $pads]
  set count [llength $pads]
  set indices [lmap pad $pads {lindex $pad 0}]
  set expected {}
  for {set i 0} {$i < $count} {incr i} {
    lappend expected $i
  }
  if {$indices ne $expected} {
    error "pads of side $side are not numbered 0 to [expr {$count - 1}]: $indices"
  }

  # gaps before, between and after the pads: even, with room for a filler beside every supply pad
  set supply {}
  foreach pad $pads {
    lappend supply [expr {[[[lindex $pad 1] getMaster] getType] eq "PAD_POWER"}]
  }
  set extra {}
  for {set gap 0} {$gap <= $count} {incr gap} {
    set before [expr {$gap > 0 && [lindex $supply [expr {$gap - 1}]]}]
    set after [expr {$gap < $count && [lindex $supply $gap]}]
    lappend extra [expr {($before || $after) ? $supply_pad_gap : 0.0}]
  }
  set length [expr {($side in {n s} ? $die_w : $die_h) - 2 * $row_start}]
  set slack [expr {$length - $count * $pad_width - [tcl::mathop::+ {*}$extra]}]
  if {$slack < 0} {
    error "side $side is [expr {-$slack}] um too short for its pads"
  }
  set base [expr {$slack / ($count + 1)}]

  # west to east, or south to north
  set position $row_start
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$position + $base + [lindex $extra $i]}]
    set inst [lindex $pads $i 1]
    place_pad -row $row -location [expr {floor($position)}] [$inst getName]
    set position [expr {$position + $pad_width}]
  }
}

place_corners sg13g2_Corner
foreach {side row} $rows {
  place_io_fill -row $row {*}$pad_fillers
}

# Pad supplies. The rules come before connect_by_abutment, which otherwise puts the ring's rails on nets
# of its own, and global_connect then leaves them there.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
remove_io_rows

# chip ports on the pads' outer pins
place_io_terminals u_pad_*/pad

save_stage 2_2_pads
