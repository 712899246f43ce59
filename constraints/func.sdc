# fcls_chip, functional mode: three asynchronous clocks at their own periods
source /opt/signoff/sdc.tcl

# clk_core: core datapath, register file, BIST
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_port: receivers, crossing counter, output serializer
create_clock -name clk_port -period 25.0 [get_ports clk_port]
set_clock_uncertainty -setup 0.75 [get_clocks clk_port]
set_clock_uncertainty -hold 0.05 [get_clocks clk_port]

# spi_sclk: SPI shift logic
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Functional operation: the port and SPI domains run on their own clocks, resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: no scan shift, clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# board drive, load and variation
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The output pads drive the board's 10 pF, above their Liberty limit of 2.6 pF but inside their delay
# tables, so the board load and slew are held to these limits instead.
set_max_capacitance 10.5 [get_ports {tx_data* tx_frame spi_miso}]
set_max_transition 4.0 [get_ports {tx_data* tx_frame spi_miso}]

# readout ports and bcr on clk_port: valid 11 ns after the edge at the pins, held 2 ns
set readout [get_ports {rx_frame rx0_data* rx1_data* rx2_data* rx3_data* bcr}]
set_input_delay -clock clk_port -max 11.0 $readout
set_input_delay -clock clk_port -min 2.0 $readout

# output port on clk_port: 12 ns clock-to-out into 10 pF
set output_port [get_ports {tx_data* tx_frame}]
set_output_delay -clock clk_port -max 13.0 $output_port
set_output_delay -clock clk_port -min 0.0 $output_port

# SPI on spi_sclk: spi_mosi changes after the falling edge within 40% of the period and is sampled on the
# next rising edge, so its budget is 10% of the period.
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_mosi]
# spi_cs_n falls at least half a period before the first rising edge. It clears the shift logic, so its
# release is timed as a recovery check against that edge.
set_input_delay -clock spi_sclk -max 50.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_cs_n]
# The output registers run on the falling edge. In mode 0 spi_sclk is low between frames, so the first
# falling edge of a frame comes half a period after the first rising edge and a whole period after
# spi_cs_n's release, not at the falling edge that the periodic clock puts at the release itself. Their
# recovery check therefore moves to the falling edge one period later, and their removal check stays. The
# chip testbench checks in every frame that the first falling edge comes a period or more after the release.
set spi_fall_clears [get_pins -of_objects [get_cells {u_core.u_spi.shift_out* spi_miso_out*}] -filter "lib_pin_name == RESET_B"]
set_multicycle_path 2 -setup -end -from [get_ports spi_cs_n] -to $spi_fall_clears
set_multicycle_path 1 -hold -end -from [get_ports spi_cs_n] -to $spi_fall_clears
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# lockup latches
# A lockup latch passes a scan chain from one clock domain to the next, and its Q reaches only the next
# flip-flop's SCD, through hold buffers at most. The query keeps the latches whose next flip-flop takes
# another clock.
set lockup_latches {}
set lockup_ends {}
foreach latch [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" scan_lockup_*] {
  set latch_clocks [get_property [get_pins -of_objects $latch -filter "lib_pin_name == GATE_N"] clocks]
  foreach pin [sta::get_fanout -from [get_pins -of_objects $latch -filter "lib_pin_name == Q"] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "SCD"} {
      continue
    }
    set flop_clocks [get_property [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"] clocks]
    if {[lsort [lmap clock $latch_clocks {get_name $clock}]] ne [lsort [lmap clock $flop_clocks {get_name $clock}]]} {
      lappend lockup_latches $latch
      lappend lockup_ends $pin
    }
  }
}
if {[llength $lockup_ends]} {
  # scan_en is held at 0 here, so no SCD is selected and a chain's step from one clock domain to the
  # next never occurs in this mode. The scan mode, where clk_core drives both domains, times it. As a
  # crossing the step keeps a bound of one core period, not a false path, and its hold check stays.
  set_max_delay 7.5 -ignore_clock_latency -from $lockup_latches -to $lockup_ends
}

# rst_n
# rst_n is asynchronous: asserted at any time and released through the reset synchronizers, so its
# release is bounded to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no removal check, for the same reason.
set_false_path -hold -from [get_ports rst_n]

# crossings into synchronizers
set synchronizer_inputs [get_pins {*.first_stage*/D}]
# Every two-flop synchronizer samples a foreign clock in its first stage (FIFO Gray pointers, the
# timebase Gray state, SPI request and receiver drop toggles, and the other domain's reset at each FIFO
# side and drop report), so the delay is bounded to one core period.
set_max_delay 7.5 -ignore_clock_latency -to $synchronizer_inputs
# A synchronizer's first stage may go metastable by design, so it has no hold check.
set_false_path -hold -to $synchronizer_inputs

# reset synchronizers
set reset_clears [get_pins {*_reset_sync.first_stage*/RESET_B *_reset_sync.second_stage*/RESET_B}]
# A reset synchronizer's clear comes from rst_n, asynchronous by design, or from a soft reset register of
# its own clock, so its release time is bounded and a soft reset keeps its removal check.
set_max_delay 7.5 -ignore_clock_latency -to $reset_clears

# FIFO words: the receivers' written on clk_port and read on clk_core, the emitter's the other way
set rx_fifo_words [get_cells {*g_rx*.storage*}]
set emitter_fifo_words [get_cells {*u_emitter*.storage*}]
# A FIFO word is written at least two reader cycles before the reader's synchronized Gray pointer
# shows it, so the path from the storage to the reader has a one core period bound.
set_max_delay 7.5 -ignore_clock_latency -from $rx_fifo_words -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from $emitter_fifo_words -to [get_clocks clk_port]
# The word is stable when the reader takes it, so there is no hold check across the clocks.
set_false_path -hold -from $rx_fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $emitter_fifo_words -to [get_clocks clk_port]

# SPI request words
set spi_requests [get_cells {u_core.u_spi.*write_addr* u_core.u_spi.*write_data* u_core.u_spi.*read_addr*}]
# Address and data of a request are held on spi_sclk until the next request, and the core reads them
# only after the request toggle has passed its synchronizer, so the path has a one core period bound.
set_max_delay 7.5 -ignore_clock_latency -from $spi_requests -to [get_clocks clk_core]
# The words are stable when the core reads them, so there is no hold check across the clocks.
set_false_path -hold -from $spi_requests -to [get_clocks clk_core]

# SPI read word
set spi_read_word [get_cells {u_core.u_spi.*read_data*}]
# The core loads the read word a few core cycles after the command byte, eight SPI periods before the
# falling spi_sclk edge that takes it, so the path has a one core period bound.
set_max_delay 7.5 -ignore_clock_latency -from $spi_read_word -to [get_clocks spi_sclk]
# The word is stable when the SPI side takes it, so there is no hold check across the clocks.
set_false_path -hold -from $spi_read_word -to [get_clocks spi_sclk]
