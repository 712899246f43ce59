# Power grid: ring just inside the pads, fed from the core supply pads over the pads' own rails, TopMetal1 and TopMetal2 straps, Metal1 follow-pins,
# and Metal5 stripes across the SRAMs' Metal4 supply pins
source flow/setup.tcl
load_stage 2_3_macros

set block [ord::get_db_block]

# standard cell supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Metal5 runs along the Metal1 rails here, so it would only block their via stacks: the cells
# take TopMetal1 straps, and Metal5 serves the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 4.0 -pad_offsets 6.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 stripes across the Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.6 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on a net, and both core nets whole
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins on no net, first: [lrange $open 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_4_grid
