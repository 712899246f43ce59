# Bad input for the floorplan check: a copy of the placed chip with one row buffer turned R180
source flow/setup.tcl
load_stage $::env(CHECK_STAGE)

foreach inst [[ord::get_db_block] getInsts] {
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
write_db $out/fault_rotated.odb
