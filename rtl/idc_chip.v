// Chip top with the 64-pad ring around idc_core and the scan outputs muxed onto mm_data[7:0]
module idc_chip (
  input         clk_core,
  input         clk_pix,
  input         clk_mm,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [11:0] pix_data,
  input         pix_lval,
  input         pix_fval,
  input         spi_cs_n,
  input         spi_sck,
  input         spi_mosi,
  output        spi_miso,
  output        irq,
  output [15:0] mm_data,
  output        mm_valid,
  output        mm_sync,
  input         mm_ready
);

  wire        clk_core_p2c;
  wire        clk_pix_p2c;
  wire        clk_mm_p2c;
  wire        rst_n_p2c;
  wire        test_mode_p2c;
  wire        scan_en_p2c;
  wire [11:0] pix_data_p2c;
  wire        pix_lval_p2c;
  wire        pix_fval_p2c;
  wire        spi_cs_n_p2c;
  wire        spi_sck_p2c;
  wire        spi_mosi_p2c;
  wire        spi_miso_c2p;
  wire        irq_c2p;
  wire [15:0] mm_data_c2p;
  wire        mm_valid_c2p;
  wire        mm_sync_c2p;
  wire        mm_ready_p2c;

  // Supply pads have no signal pins here and are joined to the rings by the layout.
  // west, south to north
  sg13g2_IOPadIn u_pad_pix_data_0 (.pad(pix_data[0]), .p2c(pix_data_p2c[0]));
  sg13g2_IOPadIn u_pad_pix_data_1 (.pad(pix_data[1]), .p2c(pix_data_p2c[1]));
  sg13g2_IOPadIn u_pad_pix_data_2 (.pad(pix_data[2]), .p2c(pix_data_p2c[2]));
  sg13g2_IOPadIn u_pad_pix_data_3 (.pad(pix_data[3]), .p2c(pix_data_p2c[3]));
  sg13g2_IOPadIn u_pad_pix_data_4 (.pad(pix_data[4]), .p2c(pix_data_p2c[4]));
  sg13g2_IOPadIn u_pad_pix_data_5 (.pad(pix_data[5]), .p2c(pix_data_p2c[5]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  sg13g2_IOPadIn u_pad_pix_data_6 (.pad(pix_data[6]), .p2c(pix_data_p2c[6]));
  sg13g2_IOPadIn u_pad_pix_data_7 (.pad(pix_data[7]), .p2c(pix_data_p2c[7]));
  sg13g2_IOPadIn u_pad_pix_data_8 (.pad(pix_data[8]), .p2c(pix_data_p2c[8]));
  sg13g2_IOPadIn u_pad_pix_data_9 (.pad(pix_data[9]), .p2c(pix_data_p2c[9]));
  sg13g2_IOPadIn u_pad_pix_data_10 (.pad(pix_data[10]), .p2c(pix_data_p2c[10]));
  sg13g2_IOPadIn u_pad_pix_data_11 (.pad(pix_data[11]), .p2c(pix_data_p2c[11]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  sg13g2_IOPadIn u_pad_pix_lval (.pad(pix_lval), .p2c(pix_lval_p2c));
  sg13g2_IOPadIn u_pad_pix_fval (.pad(pix_fval), .p2c(pix_fval_p2c));

  // north, west to east
  sg13g2_IOPadIn u_pad_clk_pix (.pad(clk_pix), .p2c(clk_pix_p2c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_p2c));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_p2c));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_p2c));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_c2p));
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_p2c));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_c2p));
  sg13g2_IOPadIn u_pad_clk_mm (.pad(clk_mm), .p2c(clk_mm_p2c));

  // east, south to north
  sg13g2_IOPadOut16mA u_pad_mm_data_9 (.pad(mm_data[9]), .c2p(mm_data_c2p[9]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_10 (.pad(mm_data[10]), .c2p(mm_data_c2p[10]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_11 (.pad(mm_data[11]), .c2p(mm_data_c2p[11]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_12 (.pad(mm_data[12]), .c2p(mm_data_c2p[12]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_13 (.pad(mm_data[13]), .c2p(mm_data_c2p[13]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_14 (.pad(mm_data[14]), .c2p(mm_data_c2p[14]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_15 (.pad(mm_data[15]), .c2p(mm_data_c2p[15]));
  sg13g2_IOPadOut16mA u_pad_mm_sync (.pad(mm_sync), .c2p(mm_sync_c2p));
  sg13g2_IOPadOut16mA u_pad_mm_valid (.pad(mm_valid), .c2p(mm_valid_c2p));
  sg13g2_IOPadIn u_pad_mm_ready (.pad(mm_ready), .p2c(mm_ready_p2c));

  // south, west to east
  sg13g2_IOPadOut16mA u_pad_mm_data_0 (.pad(mm_data[0]), .c2p(mm_data_c2p[0]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_1 (.pad(mm_data[1]), .c2p(mm_data_c2p[1]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_2 (.pad(mm_data[2]), .c2p(mm_data_c2p[2]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_3 (.pad(mm_data[3]), .c2p(mm_data_c2p[3]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_4 (.pad(mm_data[4]), .c2p(mm_data_c2p[4]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_5 (.pad(mm_data[5]), .c2p(mm_data_c2p[5]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_6 (.pad(mm_data[6]), .c2p(mm_data_c2p[6]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();
  sg13g2_IOPadOut16mA u_pad_mm_data_7 (.pad(mm_data[7]), .c2p(mm_data_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_mm_data_8 (.pad(mm_data[8]), .c2p(mm_data_c2p[8]));

  // scan_en reaches the core only with test_mode at 1, so the functional modes read neither pad. The gate is a kit
  // cell so that it stays one cell, the root of the enable's buffer tree.
  wire scan_en_test;

  sg13g2_and2_1 u_scan_en_gate (.A(scan_en_p2c), .B(test_mode_p2c), .X(scan_en_test));

  // core
  wire [15:0] core_mm_data;
  wire [7:0]  scan_out;

  idc_core u_core (
    .clk_core(clk_core_p2c),
    .clk_pix(clk_pix_p2c),
    .clk_mm(clk_mm_p2c),
    .rst_n(rst_n_p2c),
    .test_mode(test_mode_p2c),
    .scan_en(scan_en_test),
    .pix_data(pix_data_p2c),
    .pix_lval(pix_lval_p2c),
    .pix_fval(pix_fval_p2c),
    .spi_cs_n(spi_cs_n_p2c),
    .spi_sck(spi_sck_p2c),
    .spi_mosi(spi_mosi_p2c),
    .spi_miso(spi_miso_c2p),
    .irq(irq_c2p),
    .mm_data(core_mm_data),
    .mm_valid(mm_valid_c2p),
    .mm_sync(mm_sync_c2p),
    .mm_ready(mm_ready_p2c),
    .scan_out(scan_out)
  );

  // Scan outputs share mm_data[7:0]. The muxes are kit cells so they stay single cells placed at their pads.
  sg13g2_mux2_2 u_scan_mux_0 (.A0(core_mm_data[0]), .A1(scan_out[0]), .S(test_mode_p2c), .X(mm_data_c2p[0]));
  sg13g2_mux2_2 u_scan_mux_1 (.A0(core_mm_data[1]), .A1(scan_out[1]), .S(test_mode_p2c), .X(mm_data_c2p[1]));
  sg13g2_mux2_2 u_scan_mux_2 (.A0(core_mm_data[2]), .A1(scan_out[2]), .S(test_mode_p2c), .X(mm_data_c2p[2]));
  sg13g2_mux2_2 u_scan_mux_3 (.A0(core_mm_data[3]), .A1(scan_out[3]), .S(test_mode_p2c), .X(mm_data_c2p[3]));
  sg13g2_mux2_2 u_scan_mux_4 (.A0(core_mm_data[4]), .A1(scan_out[4]), .S(test_mode_p2c), .X(mm_data_c2p[4]));
  sg13g2_mux2_2 u_scan_mux_5 (.A0(core_mm_data[5]), .A1(scan_out[5]), .S(test_mode_p2c), .X(mm_data_c2p[5]));
  sg13g2_mux2_2 u_scan_mux_6 (.A0(core_mm_data[6]), .A1(scan_out[6]), .S(test_mode_p2c), .X(mm_data_c2p[6]));
  sg13g2_mux2_2 u_scan_mux_7 (.A0(core_mm_data[7]), .A1(scan_out[7]), .S(test_mode_p2c), .X(mm_data_c2p[7]));

  assign mm_data_c2p[15:8] = core_mm_data[15:8];

endmodule
