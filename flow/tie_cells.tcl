# Tie cells shared by nearby loads
#
# repair_tie_fanout gives every load a tie cell of its own: 993 tie-high cells after placement, almost all
# on the reset pins of flip-flops that have no reset, 8,281 um² with the tie-low cells. The main flow's
# placed utilization lay at 0.697 to 0.700 on the same netlist (global placement is not repeatable here),
# against the floorplan check's 0.70. The loads of a master's tie cells within one square of side um share
# the first one's cell, at most max_loads on one cell; the others are removed with their nets. Returns the
# number of cells removed.
proc share_tie_cells {master_name side max_loads} {
  set block [ord::get_db_block]
  set side [expr {round($side * [$block getDbUnitsPerMicron])}]
  set squares [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend squares "[expr {$x / $side}] [expr {$y / $side}]" $inst
  }
  set removed 0
  dict for {square ties} $squares {
    set keeper ""
    set loads 0
    foreach tie $ties {
      set output ""
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} {
        error "tie cell [$tie getName] has no output net"
      }
      set sinks [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
      if {$keeper eq "" || $loads + [llength $sinks] > $max_loads} {
        set keeper $output
        set loads [llength $sinks]
        continue
      }
      set net [$output getNet]
      foreach sink $sinks {
        $sink disconnect
        $sink connect [$keeper getNet]
      }
      incr loads [llength $sinks]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}
