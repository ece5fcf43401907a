// ============================================================================
// rfbe_chip.sv : chip top with pad ring
// ============================================================================

module rfbe_chip (
  input  logic clk,
  input  logic rst_n,
  input  logic vi_clk,
  input  logic [15:0] vi_data,
  input  logic vi_valid,
  input  logic vi_first,
  input  logic so_clk,
  input  logic so_ready,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  input  logic test_mode,
  input  logic scan_en,
  output logic vi_ready,
  output logic so_clk_out,
  output logic [7:0] so_data,
  output logic so_valid,
  output logic spi_miso,
  output logic irq
);

  // core side of the pads
  logic p2c_clk;
  logic p2c_rst_n;
  logic p2c_vi_clk;
  logic [15:0] p2c_vi_data;
  logic p2c_vi_valid;
  logic p2c_vi_first;
  logic p2c_so_clk;
  logic p2c_so_ready;
  logic p2c_spi_sclk;
  logic p2c_spi_cs_n;
  logic p2c_spi_mosi;
  logic p2c_test_mode;
  logic p2c_scan_en;
  logic c2p_vi_ready;
  logic c2p_so_clk_out;
  logic [7:0] c2p_so_data;
  logic c2p_so_valid;
  logic c2p_spi_miso;
  logic c2p_irq;

  // input pads
  sg13g2_IOPadIn pad_clk (.pad(clk), .p2c(p2c_clk));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(p2c_rst_n));
  sg13g2_IOPadIn pad_vi_clk (.pad(vi_clk), .p2c(p2c_vi_clk));
  sg13g2_IOPadIn pad_vi_data0 (.pad(vi_data[0]), .p2c(p2c_vi_data[0]));
  sg13g2_IOPadIn pad_vi_data1 (.pad(vi_data[1]), .p2c(p2c_vi_data[1]));
  sg13g2_IOPadIn pad_vi_data2 (.pad(vi_data[2]), .p2c(p2c_vi_data[2]));
  sg13g2_IOPadIn pad_vi_data3 (.pad(vi_data[3]), .p2c(p2c_vi_data[3]));
  sg13g2_IOPadIn pad_vi_data4 (.pad(vi_data[4]), .p2c(p2c_vi_data[4]));
  sg13g2_IOPadIn pad_vi_data5 (.pad(vi_data[5]), .p2c(p2c_vi_data[5]));
  sg13g2_IOPadIn pad_vi_data6 (.pad(vi_data[6]), .p2c(p2c_vi_data[6]));
  sg13g2_IOPadIn pad_vi_data7 (.pad(vi_data[7]), .p2c(p2c_vi_data[7]));
  sg13g2_IOPadIn pad_vi_data8 (.pad(vi_data[8]), .p2c(p2c_vi_data[8]));
  sg13g2_IOPadIn pad_vi_data9 (.pad(vi_data[9]), .p2c(p2c_vi_data[9]));
  sg13g2_IOPadIn pad_vi_data10 (.pad(vi_data[10]), .p2c(p2c_vi_data[10]));
  sg13g2_IOPadIn pad_vi_data11 (.pad(vi_data[11]), .p2c(p2c_vi_data[11]));
  sg13g2_IOPadIn pad_vi_data12 (.pad(vi_data[12]), .p2c(p2c_vi_data[12]));
  sg13g2_IOPadIn pad_vi_data13 (.pad(vi_data[13]), .p2c(p2c_vi_data[13]));
  sg13g2_IOPadIn pad_vi_data14 (.pad(vi_data[14]), .p2c(p2c_vi_data[14]));
  sg13g2_IOPadIn pad_vi_data15 (.pad(vi_data[15]), .p2c(p2c_vi_data[15]));
  sg13g2_IOPadIn pad_vi_valid (.pad(vi_valid), .p2c(p2c_vi_valid));
  sg13g2_IOPadIn pad_vi_first (.pad(vi_first), .p2c(p2c_vi_first));
  sg13g2_IOPadIn pad_so_clk (.pad(so_clk), .p2c(p2c_so_clk));
  sg13g2_IOPadIn pad_so_ready (.pad(so_ready), .p2c(p2c_so_ready));
  sg13g2_IOPadIn pad_spi_sclk (.pad(spi_sclk), .p2c(p2c_spi_sclk));
  sg13g2_IOPadIn pad_spi_cs_n (.pad(spi_cs_n), .p2c(p2c_spi_cs_n));
  sg13g2_IOPadIn pad_spi_mosi (.pad(spi_mosi), .p2c(p2c_spi_mosi));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(p2c_test_mode));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(p2c_scan_en));

  // output pads, 16 mA into the board's 10 pF
  sg13g2_IOPadOut16mA pad_vi_ready (.pad(vi_ready), .c2p(c2p_vi_ready));
  sg13g2_IOPadOut16mA pad_so_clk_out (.pad(so_clk_out), .c2p(c2p_so_clk_out));
  sg13g2_IOPadOut16mA pad_so_data0 (.pad(so_data[0]), .c2p(c2p_so_data[0]));
  sg13g2_IOPadOut16mA pad_so_data1 (.pad(so_data[1]), .c2p(c2p_so_data[1]));
  sg13g2_IOPadOut16mA pad_so_data2 (.pad(so_data[2]), .c2p(c2p_so_data[2]));
  sg13g2_IOPadOut16mA pad_so_data3 (.pad(so_data[3]), .c2p(c2p_so_data[3]));
  sg13g2_IOPadOut16mA pad_so_data4 (.pad(so_data[4]), .c2p(c2p_so_data[4]));
  sg13g2_IOPadOut16mA pad_so_data5 (.pad(so_data[5]), .c2p(c2p_so_data[5]));
  sg13g2_IOPadOut16mA pad_so_data6 (.pad(so_data[6]), .c2p(c2p_so_data[6]));
  sg13g2_IOPadOut16mA pad_so_data7 (.pad(so_data[7]), .c2p(c2p_so_data[7]));
  sg13g2_IOPadOut16mA pad_so_valid (.pad(so_valid), .c2p(c2p_so_valid));
  sg13g2_IOPadOut16mA pad_spi_miso (.pad(spi_miso), .c2p(c2p_spi_miso));
  sg13g2_IOPadOut16mA pad_irq (.pad(irq), .c2p(c2p_irq));

  // core supply pads, north
  (* keep *) sg13g2_IOPadVdd pad_vdd0 ();
  (* keep *) sg13g2_IOPadVss pad_vss0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd1 ();
  (* keep *) sg13g2_IOPadVss pad_vss1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd2 ();
  (* keep *) sg13g2_IOPadVss pad_vss2 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd3 ();
  (* keep *) sg13g2_IOPadVss pad_vss3 ();

  // pad supply pads: two pairs south, one east, one west
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd3 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss3 ();

  rfbe_core u_core (
    .clk        (p2c_clk),
    .rst_n      (p2c_rst_n),
    .vi_clk     (p2c_vi_clk),
    .vi_data    (p2c_vi_data),
    .vi_valid   (p2c_vi_valid),
    .vi_first   (p2c_vi_first),
    .so_clk     (p2c_so_clk),
    .so_ready   (p2c_so_ready),
    .spi_sclk   (p2c_spi_sclk),
    .spi_cs_n   (p2c_spi_cs_n),
    .spi_mosi   (p2c_spi_mosi),
    .test_mode  (p2c_test_mode),
    .scan_en    (p2c_scan_en),
    .vi_ready   (c2p_vi_ready),
    .so_clk_out (c2p_so_clk_out),
    .so_data    (c2p_so_data),
    .so_valid   (c2p_so_valid),
    .spi_miso   (c2p_spi_miso),
    .irq        (c2p_irq)
  );

endmodule
