// Pins of fcls_chip and the netlist instance, shared by the gate-level testbenches

logic        clk_core = 1'b0;
logic        clk_port = 1'b0;
logic        spi_sclk = 1'b0;
logic        rst_n;
logic        test_mode = 1'b0;
logic        scan_en = 1'b0;
logic        bcr = 1'b0;
logic        rx_frame = 1'b0;
logic [5:0]  rx0_data = '0;
logic [5:0]  rx1_data = '0;
logic [5:0]  rx2_data = '0;
logic [5:0]  rx3_data = '0;
logic        spi_cs_n = 1'b1;
logic        spi_mosi = 1'b0;
wire  [15:0] tx_data;
wire         tx_frame;
wire         spi_miso;

// the netlist keeps the RTL's bus ports
fcls_chip dut (
  .clk_core(clk_core),
  .clk_port(clk_port),
  .spi_sclk(spi_sclk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .bcr(bcr),
  .rx_frame(rx_frame),
  .rx0_data(rx0_data),
  .rx1_data(rx1_data),
  .rx2_data(rx2_data),
  .rx3_data(rx3_data),
  .tx_data(tx_data),
  .tx_frame(tx_frame),
  .spi_cs_n(spi_cs_n),
  .spi_mosi(spi_mosi),
  .spi_miso(spi_miso)
);
