# Antenna repair on detailed routes, for the routing and ECO stages: rounds of diodes beside the gates of
# each net over the ratio, then rounds of layer jumpers, each followed by routing again to no violation,
# until no net breaks the rule. Fails with what is left, rather than passing it on.
#
# Diodes alone did not converge on SRAM BIST inputs: in route-09's routing stage bank 4's A_BIST_ADDR[0]
# stayed at a cumulative ratio of 218.33 against 200 on Metal3 for three rounds, with three diodes on its
# net, each 21 to 25 um in front of its SRAM pin, none of them joined to the pin's Metal3 piece below
# Metal4 (trial-27's repair stage: bank 6's, 215.59, three rounds). A jumper lifts part of a long piece to
# the layer two above (Metal3 to Metal5), which shortens the piece at the gate.
proc repair_antennas_in_rounds {report drc_report diode_rounds jumper_rounds reruns} {
  global diode_cell
  set rounds [expr {$diode_rounds + $jumper_rounds}]
  for {set round 1} {1} {incr round} {
    set nets [check_antennas -report_file $report]
    puts "antenna check $round: $nets nets over the ratio"
    if {$nets == 0} {
      return
    }
    if {$round > $rounds} {
      error "$nets nets still break the antenna rule after $diode_rounds diode and $jumper_rounds jumper\
        rounds ($report)"
    }
    set start [clock seconds]
    remove_fillers
    # A dont_touch net takes no diode (ODB-0373), and route-12's spare tie net spare_9_2_low broke the
    # rule on Metal4 (207.18 against 200), so the spare gates' tie nets are free during the repair alone.
    set tie_nets [get_nets -quiet spare_*_low]
    if {[llength $tie_nets]} {
      unset_dont_touch $tie_nets
    }
    if {$round <= $diode_rounds} {
      set method diodes
      repair_antennas $diode_cell -ratio_margin 20
    } else {
      set method jumpers
      repair_antennas $diode_cell -ratio_margin 20 -jumper_only
    }
    if {[llength $tie_nets]} {
      set_dont_touch $tie_nets
    }
    place_finish_cells
    puts "antenna repair $round ($method): [expr {[clock seconds] - $start}] s"
    route_clean $drc_report $reruns
  }
}
