# fcls_chip, scan mode: shift and capture at 25 MHz on clk_core, which clocks every domain through the
# test clock muxes
source /opt/signoff/sdc.tcl

# clk_core: the only clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Scan test: the port and SPI domains run on clk_core, every reset comes from rst_n directly and the
# soft resets are held off. scan_en stays free, so shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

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

# Tester: every data pin on clk_core with 40% of the period at the pins, scan inputs on rx0_data, scan
# outputs on tx_data[5:0], and rst_n as a clocked input that reaches every reset. Pads are timed at the
# pins, so the budgets count from the clock pin and not from the mean register arrival.
set tester_inputs [get_ports {rx_frame rx0_data* rx1_data* rx2_data* rx3_data* bcr rst_n scan_en spi_cs_n spi_mosi}]
set_input_delay -clock clk_core -max 16.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs
set tester_outputs [get_ports {tx_data* tx_frame spi_miso}]
set_output_delay -clock clk_core -max 16.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs
