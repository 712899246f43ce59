# Flow settings of fcls_chip, by stage

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $kit/sg13g2_sram/lef/$master.lef
}

# Liberty by corner: standard cells, SRAMs (whose fast view is at -55 C) and pads
set corner_libs(slow) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_libs(fast) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend corner_libs(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend corner_libs(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# synthesis
set top fcls_chip
set synth_clock_ps 7500
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# clock gates stay as the RTL instantiates them, and pads are never logic
set synth_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# floorplan
set site CoreSite
# The outline that 53% utilization gave at RTL freeze is fixed: die, and core with its origin, in um.
set core_utilization 0.53
set die_outline {2150.0 2800.0}
set core_outline {424.80 423.36 1725.12 2377.62}
set keepout_size 300.0
set pad_depth 180.0
set pad_width 80.0
set pad_offset 140.0
set pad_to_core 100.0
# an I/O filler on both sides of every supply pad, since some supply pads break the rules where they abut
set supply_pad_gap 10.0
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# tracks on the cell grid (0.48 um in x, 0.42 um in y) up to Metal5
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5

# macros
set macro_channel 80.0
set macro_halo 10.0

# power grid
set grid_layers {Metal5 TopMetal1 TopMetal2}

# placement
set place_density 0.62
# Repair works on every path within 0.15 ns of the limit. With no margin it stopped on the worst
# endpoint and left weak buffers on the paths just above it, which the clock tree and wiring will cost.
set setup_margin 0.15
set hold_margin 0.05
set wns_target -0.375

# spare cells: a group at every point of a square grid over the core, so that no cell is farther than
# 150 um from one, with its inputs on a tie-low cell of its own
set spare_pitch 140.0
set spare_group {sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_dfrbp_1}

# clock tree: the Liberty fanout limit of 8 binds the leaves, and the root is buffered every 100 um
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
# a leaf's loads span at most this, in um, or the leaf is split
set cts_leaf_span 120.0
# SRAM clock pins, which get a leaf buffer of their own after the tree
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_clock_buffer sg13g2_buf_8
# test clock muxes, whose test input hangs on the clk_core tree where its branch meets clk_core's registers
set test_clock_muxes {u_core.u_port_clock_mux.u_mux u_core.u_spi_clock_mux.u_mux}

# routing (the global-routing adjustments are set in the global routing stage, which alone reads them)
# global-routing cells are 7.2 um squares from the die's origin (route-02's congestion report): the
# east edge of the row buffer rows lies on one of their boundaries
set route_gcell 7.2
set diode_cell sg13g2_antennanp
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
