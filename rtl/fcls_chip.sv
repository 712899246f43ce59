// Fitzroy-CLS chip: pad ring and core
module fcls_chip (
  input  wire        clk_core,
  input  wire        clk_port,
  input  wire        spi_sclk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        bcr,
  input  wire        rx_frame,
  input  wire [5:0]  rx0_data,
  input  wire [5:0]  rx1_data,
  input  wire [5:0]  rx2_data,
  input  wire [5:0]  rx3_data,
  output wire [15:0] tx_data,
  output wire        tx_frame,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso
);

  wire        clk_core_in;
  wire        clk_port_in;
  wire        spi_sclk_in;
  wire        rst_n_in;
  wire        test_mode_in;
  wire        scan_en_in;
  wire        bcr_in;
  wire        rx_frame_in;
  wire [5:0]  rx0_data_in;
  wire [5:0]  rx1_data_in;
  wire [5:0]  rx2_data_in;
  wire [5:0]  rx3_data_in;
  wire [15:0] tx_data_out;
  wire        tx_frame_out;
  wire        spi_cs_n_in;
  wire        spi_mosi_in;
  wire        spi_miso_out;

  // Instance names give side and position (u_pad_<side>_<index>_<pin>), the index counting along the side
  // in the order the floorplan places the pads. Supply pads take no connections in the netlist.

  // north: clocks, reset and test
  (* keep *) sg13g2_IOPadIn u_pad_n_00_clk_core (.pad(clk_core), .p2c(clk_core_in));
  (* keep *) sg13g2_IOPadVdd u_pad_n_01_vdd ();
  (* keep *) sg13g2_IOPadIn u_pad_n_02_clk_port (.pad(clk_port), .p2c(clk_port_in));
  (* keep *) sg13g2_IOPadVss u_pad_n_03_vss ();
  (* keep *) sg13g2_IOPadIn u_pad_n_04_bcr (.pad(bcr), .p2c(bcr_in));
  (* keep *) sg13g2_IOPadIOVdd u_pad_n_05_iovdd ();
  (* keep *) sg13g2_IOPadIn u_pad_n_06_rst_n (.pad(rst_n), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadIOVss u_pad_n_07_iovss ();
  (* keep *) sg13g2_IOPadIn u_pad_n_08_test_mode (.pad(test_mode), .p2c(test_mode_in));
  (* keep *) sg13g2_IOPadVdd u_pad_n_09_vdd ();
  (* keep *) sg13g2_IOPadIn u_pad_n_10_scan_en (.pad(scan_en), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadVss u_pad_n_11_vss ();

  // west: frame strobe and readout ports 0 and 1
  (* keep *) sg13g2_IOPadVdd u_pad_w_00_vdd ();
  (* keep *) sg13g2_IOPadIn u_pad_w_01_rx_frame (.pad(rx_frame), .p2c(rx_frame_in));
  (* keep *) sg13g2_IOPadIn u_pad_w_02_rx0_data_0 (.pad(rx0_data[0]), .p2c(rx0_data_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_w_03_rx0_data_1 (.pad(rx0_data[1]), .p2c(rx0_data_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_w_04_rx0_data_2 (.pad(rx0_data[2]), .p2c(rx0_data_in[2]));
  (* keep *) sg13g2_IOPadVss u_pad_w_05_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_w_06_iovdd ();
  (* keep *) sg13g2_IOPadIn u_pad_w_07_rx0_data_3 (.pad(rx0_data[3]), .p2c(rx0_data_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_w_08_rx0_data_4 (.pad(rx0_data[4]), .p2c(rx0_data_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_w_09_rx0_data_5 (.pad(rx0_data[5]), .p2c(rx0_data_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_w_10_rx1_data_0 (.pad(rx1_data[0]), .p2c(rx1_data_in[0]));
  (* keep *) sg13g2_IOPadIOVss u_pad_w_11_iovss ();
  (* keep *) sg13g2_IOPadIn u_pad_w_12_rx1_data_1 (.pad(rx1_data[1]), .p2c(rx1_data_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_w_13_rx1_data_2 (.pad(rx1_data[2]), .p2c(rx1_data_in[2]));
  (* keep *) sg13g2_IOPadVdd u_pad_w_14_vdd ();
  (* keep *) sg13g2_IOPadIn u_pad_w_15_rx1_data_3 (.pad(rx1_data[3]), .p2c(rx1_data_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_w_16_rx1_data_4 (.pad(rx1_data[4]), .p2c(rx1_data_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_w_17_rx1_data_5 (.pad(rx1_data[5]), .p2c(rx1_data_in[5]));
  (* keep *) sg13g2_IOPadVss u_pad_w_18_vss ();

  // south: readout ports 2 and 3
  (* keep *) sg13g2_IOPadIn u_pad_s_00_rx2_data_0 (.pad(rx2_data[0]), .p2c(rx2_data_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_s_01_rx2_data_1 (.pad(rx2_data[1]), .p2c(rx2_data_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_s_02_rx2_data_2 (.pad(rx2_data[2]), .p2c(rx2_data_in[2]));
  (* keep *) sg13g2_IOPadVdd u_pad_s_03_vdd ();
  (* keep *) sg13g2_IOPadIn u_pad_s_04_rx2_data_3 (.pad(rx2_data[3]), .p2c(rx2_data_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_s_05_rx2_data_4 (.pad(rx2_data[4]), .p2c(rx2_data_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_s_06_rx2_data_5 (.pad(rx2_data[5]), .p2c(rx2_data_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_s_07_rx3_data_0 (.pad(rx3_data[0]), .p2c(rx3_data_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_s_08_rx3_data_1 (.pad(rx3_data[1]), .p2c(rx3_data_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_s_09_rx3_data_2 (.pad(rx3_data[2]), .p2c(rx3_data_in[2]));
  (* keep *) sg13g2_IOPadVss u_pad_s_10_vss ();
  (* keep *) sg13g2_IOPadIn u_pad_s_11_rx3_data_3 (.pad(rx3_data[3]), .p2c(rx3_data_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_s_12_rx3_data_4 (.pad(rx3_data[4]), .p2c(rx3_data_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_s_13_rx3_data_5 (.pad(rx3_data[5]), .p2c(rx3_data_in[5]));

  // east: output port and SPI
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_00_tx_data_0 (.pad(tx_data[0]), .c2p(tx_data_out[0]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_01_tx_data_1 (.pad(tx_data[1]), .c2p(tx_data_out[1]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_02_tx_data_2 (.pad(tx_data[2]), .c2p(tx_data_out[2]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_03_tx_data_3 (.pad(tx_data[3]), .c2p(tx_data_out[3]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_04_tx_data_4 (.pad(tx_data[4]), .c2p(tx_data_out[4]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_05_tx_data_5 (.pad(tx_data[5]), .c2p(tx_data_out[5]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_06_tx_data_6 (.pad(tx_data[6]), .c2p(tx_data_out[6]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_07_tx_data_7 (.pad(tx_data[7]), .c2p(tx_data_out[7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_e_08_iovdd ();
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_09_tx_data_8 (.pad(tx_data[8]), .c2p(tx_data_out[8]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_10_tx_data_9 (.pad(tx_data[9]), .c2p(tx_data_out[9]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_11_tx_data_10 (.pad(tx_data[10]), .c2p(tx_data_out[10]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_12_tx_data_11 (.pad(tx_data[11]), .c2p(tx_data_out[11]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_13_tx_data_12 (.pad(tx_data[12]), .c2p(tx_data_out[12]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_14_tx_data_13 (.pad(tx_data[13]), .c2p(tx_data_out[13]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_15_tx_data_14 (.pad(tx_data[14]), .c2p(tx_data_out[14]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_16_tx_data_15 (.pad(tx_data[15]), .c2p(tx_data_out[15]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_17_tx_frame (.pad(tx_frame), .c2p(tx_frame_out));
  (* keep *) sg13g2_IOPadIn u_pad_e_18_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_in));
  (* keep *) sg13g2_IOPadIn u_pad_e_19_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_e_20_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  (* keep *) sg13g2_IOPadOut30mA u_pad_e_21_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));
  (* keep *) sg13g2_IOPadIOVss u_pad_e_22_iovss ();

  fcls_core u_core (
    .clk_core(clk_core_in),
    .clk_port(clk_port_in),
    .spi_sclk(spi_sclk_in),
    .rst_n(rst_n_in),
    .test_mode(test_mode_in),
    .scan_en(scan_en_in),
    .bcr(bcr_in),
    .rx_frame(rx_frame_in),
    .rx0_data(rx0_data_in),
    .rx1_data(rx1_data_in),
    .rx2_data(rx2_data_in),
    .rx3_data(rx3_data_in),
    .tx_data(tx_data_out),
    .tx_frame(tx_frame_out),
    .spi_cs_n(spi_cs_n_in),
    .spi_mosi(spi_mosi_in),
    .spi_miso(spi_miso_out)
  );

endmodule
