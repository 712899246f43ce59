# Yosys synthesis of fcls_chip, flat, mapped at the slow corner
yosys -import
source flow/config.tcl

set out $::env(FLOW_OUT)
set rtl_files $::env(RTL_FILES)
set stdcell_lib [lindex $corner_libs(slow) 0]

# kit cells as black boxes: standard cells, pads, SRAMs
foreach lib $corner_libs(slow) {
  read_liberty -lib $lib
}

# design
read_slang --top $top {*}$rtl_files
hierarchy -check -top $top

# every pad and SRAM stays, read or not
setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_*

# A register declared with keep (each bank's copy of the lookup's command and hit) has equal copies
# elsewhere, and opt_merge merges equal cells unless the cell itself carries keep: its flip-flops get it
yosys proc
setattr -set fcls_kept_register 1 w:* a:keep %i %ci1 t:\$*dff* %i %co1 w:* a:keep %i %i
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

# Registers that the RTL keeps apart stay apart, so that the netlist's registers pair one for one with the
# RTL's: opt_merge would join equal chains of different units (the FIFOs' reset synchronizers with the
# receivers' own, the four receivers' samplers of the shared rx_frame), and a merged register drives the
# other units' logic in the netlist from a register of one unit. Each synchronizer's flip-flops and each
# receiver's frame sampler therefore carry keep.
select -set kept_apart {c:$driver$*_sync.first_stage} {c:$driver$*_sync.q} {c:$driver$*_reset.first_stage} \
  {c:$driver$*_reset.q} {c:$driver$*.u_rx.frame_in}
tee -q -o $out/1_synth_kept_apart.txt select -list @kept_apart
set channel [open $out/1_synth_kept_apart.txt]
set kept_apart [llength [lsearch -all -inline -not [split [read $channel] "\n"] {}]]
close $channel
puts "registers kept apart: $kept_apart cells"
if {$kept_apart == 0} {
  error "no synchronizer or frame sampler register found to keep apart"
}
setattr -set keep 1 @kept_apart

# The serializer's beat count keeps the RTL's encoding: recoded as a state machine, it had no partner in
# the rtl check.
setattr -set fsm_encoding {"none"} w:u_core.u_emitter.beats_left

# generic synthesis, flat
synth -top $top -flatten -noabc
opt -purge

# registers are named after their outputs, so that equivalence finds them
yosys rename -wire {t:$*DFF*}

# flip-flops and latches to kit cells
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt -purge

# Each copy of a kept register must still have flip-flops of its own. A merged copy is driven through
# the flip-flops of another, which are named after that one's output, so it has none.
set kept_wires_file $out/1_synth_kept_wires.txt
set kept_flops_file $out/1_synth_kept_flops.txt
tee -q -o $kept_wires_file dump w:* a:fcls_kept_register %i
tee -q -o $kept_flops_file select -list w:* a:fcls_kept_register %i %ci1 t:sg13g2_*df* %i
set channel [open $kept_flops_file]
set kept_flops [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
set kept_wires {}
set merged {}
set channel [open $kept_wires_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*wire\s(.*\s)?\\(\S+)$} $line -> options name]} {
    lappend kept_wires $name
    set prefix "$top/$name"
    set own 0
    foreach flop $kept_flops {
      if {[string first "$prefix\[" $flop] == 0 || [string first "$prefix\$" $flop] == 0} {
        set own 1
        break
      }
    }
    if {!$own} {
      lappend merged $name
    }
  }
}
close $channel
puts "kept registers: [llength $kept_wires], [llength $kept_flops] flip-flops, [llength $merged] without any"
if {[llength $kept_wires] == 0 || [llength $merged]} {
  error "kept registers without flip-flops of their own: [lrange $merged 0 9]"
}

# logic mapping: ABC's area script with buffering and sizing against the core period
set constraints $out/1_synth_abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# The register file's event counters are mapped on their own first. Mapped with the rest of the chip,
# ABC met its delay target on them with a carry chain through all 32 bits, about 38 levels from the
# step's register (7.6 ns unplaced at the slow corner, -0.2 to -2.1 ns after placement in trial-17 to
# trial-19); mapped alone, the same logic takes about 2.2 ns.
set counters {hits_taken busy_cycles lost_hits late_hits records evict_drops label_waits}
set counter_flops [lmap name $counters {string cat c:u_core.u_spi.u_regfile. $name *}]
set counter_select [lindex $counter_flops 0]
foreach pattern [lrange $counter_flops 1 end] {
  lappend counter_select $pattern %u
}
select -set counters {*}$counter_select {%ci*:-[Q,Q_N]}
# every counter's 32 flip-flops, or synthesis stops
select -assert-count [expr {[llength $counters] * 32}] {*}$counter_select t:sg13g2_*df* %i
abc -liberty $stdcell_lib {*}$dont_use_args -constr $constraints -D $synth_clock_ps -script $abc_script @counters
select -clear

# The row buffer banks' neighbour tests, sweeps and clears are mapped on their own too. Mapped with the
# chip, each 14-bit distance and age test became a ripple chain of about 20 gates from the bank's copy of
# the hit or its read capture register to its near flag (trial-24: -2.018 to -3.587 ns on the first
# global routes after the clock tree).
set bank_flops {c:u_core.u_lookup.g_bank*.u_rowbuf.*}
select -set banks {*}$bank_flops {%ci*:-[Q,Q_N]}
# each bank's near flag, or synthesis stops
select -assert-count 8 {*}$bank_flops c:*.near* %i t:sg13g2_*df* %i
abc -liberty $stdcell_lib {*}$dont_use_args -constr $constraints -D $synth_clock_ps -script $abc_script @banks
select -clear

# The receivers' FIFO read sides are mapped on their own too: the remapper's pop decision from the
# crossing count runs through each FIFO's read pointer into its empty flag (trial-27: 36 levels from
# closed[1] to receiver 1's fifo_empty, -2.011 ns at the end of the global routing stage).
set rx_flops {c:u_core.g_rx*.u_rx.*}
select -set receivers {*}$rx_flops {%ci*:-[Q,Q_N]}
# each receiver's FIFO empty flag, or synthesis stops
select -assert-count 4 {*}$rx_flops c:*.rd_none* %i t:sg13g2_*df* %i
abc -liberty $stdcell_lib {*}$dont_use_args -constr $constraints -D $synth_clock_ps -script $abc_script @receivers
select -clear

abc -liberty $stdcell_lib {*}$dont_use_args -constr $constraints -D $synth_clock_ps -script $abc_script
opt_clean -purge

# constants
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
check -assert

# netlist and size
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
tee -q -o $out/1_synth_stat.txt stat -liberty $stdcell_lib

# logic cells and area without ABC's buffers, ties, pads and macros
set counts [dict create logic 0 buffer 0 tie 0 flop 0 pad 0 macro 0]
set logic_area 0.0
set channel [open $out/1_synth_stat.txt]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count area cell]} {
    continue
  }
  switch -glob -- $cell {
    sg13g2_buf_* { set kind buffer }
    sg13g2_tie* { set kind tie }
    sg13g2_IOPad* { set kind pad }
    RM_IHPSG13_* { set kind macro }
    sg13g2_* { set kind logic }
    default { continue }
  }
  dict incr counts $kind $count
  if {$kind eq "logic"} {
    set logic_area [expr {$logic_area + $area}]
    if {[string match sg13g2_*df* $cell]} {
      dict incr counts flop $count
    }
  }
}
close $channel
set channel [open $out/1_synth_cells.txt w]
puts $channel "logic_cells [dict get $counts logic]"
puts $channel "logic_area_um2 [format %.0f $logic_area]"
puts $channel "flip_flops [dict get $counts flop]"
puts $channel "abc_buffers [dict get $counts buffer]"
puts $channel "ties [dict get $counts tie]"
puts $channel "pads [dict get $counts pad]"
puts $channel "macros [dict get $counts macro]"
close $channel
