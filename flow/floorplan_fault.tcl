# Bad input for the floorplan check: a copy of the chip with one row buffer turned R180, the receivers
# of the south ports moved to the west edge, a signal wire on TopMetal1, and the first two north pads
# swapped
source flow/setup.tcl
load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "[$inst getName] turned R180"
    break
  }
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.g_rx\\?\[[23]\\?\]\.u_rx\.data_in} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [$core xMin] [[$inst getBBox] yMin]
  }
}
puts "south receivers' input registers moved to the core's west edge"

set net [odb::dbNet_create $block fault_upper_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [expr {[$core xMin] + 100000}] [expr {[$core yMin] + 100000}]
$encoder addPoint [expr {[$core xMin] + 200000}] [expr {[$core yMin] + 100000}]
$encoder end
puts "net fault_upper_wire routed on TopMetal1"

set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [regexp {^u_pad_n_(\d+)_} [$inst getName] -> index]} {
    lappend north [list [scan $index %d] $inst]
  }
}
lassign [lsort -index 0 -integer $north] first second
set first [lindex $first 1]
set second [lindex $second 1]
set first_x [[$first getBBox] xMin]
set second_x [[$second getBBox] xMin]
foreach {inst x} [list $first $second_x $second $first_x] {
  $inst setPlacementStatus PLACED
  $inst setLocation $x [[$inst getBBox] yMin]
  $inst setPlacementStatus FIRM
}
puts "pads [$first getName] and [$second getName] swapped"

write_db $out/fault_floorplan.odb
