// Lazurite-CTC chip with its pad ring

module ctc_chip #(
  parameter int CLUSTERS_PER_CROSSING = 2
) (
  input  logic [5:0]  tdc0_d,
  input  logic        tdc0_frame,
  input  logic [5:0]  tdc1_d,
  input  logic        tdc1_frame,
  input  logic [5:0]  tdc2_d,
  input  logic        tdc2_frame,
  input  logic [5:0]  tdc3_d,
  input  logic        tdc3_frame,
  output wire  [15:0] rec_d,
  output wire         rec_frame,
  input  logic        clk_core,
  input  logic        clk_bunch,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output wire         tdo,
  input  logic        test_mode,
  input  logic        scan_en
);

  logic [5:0]  core_tdc0_d;
  logic        core_tdc0_frame;
  logic [5:0]  core_tdc1_d;
  logic        core_tdc1_frame;
  logic [5:0]  core_tdc2_d;
  logic        core_tdc2_frame;
  logic [5:0]  core_tdc3_d;
  logic        core_tdc3_frame;
  logic [15:0] core_rec_d;
  logic        core_rec_frame;
  logic        core_clk_core;
  logic        core_clk_bunch;
  logic        core_rst_n;
  logic        core_spi_sck;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_tck;
  logic        core_tms;
  logic        core_tdi;
  logic        core_tdo;
  logic        core_tdo_enable;
  logic        core_test_mode;
  logic        core_scan_en;

  // connect the west pads, end A of the strips
  sg13g2_IOPadIn u_pad_tdc0_d_0 (.pad(tdc0_d[0]), .p2c(core_tdc0_d[0]));
  sg13g2_IOPadIn u_pad_tdc0_d_1 (.pad(tdc0_d[1]), .p2c(core_tdc0_d[1]));
  sg13g2_IOPadIn u_pad_tdc0_d_2 (.pad(tdc0_d[2]), .p2c(core_tdc0_d[2]));
  sg13g2_IOPadIn u_pad_tdc0_d_3 (.pad(tdc0_d[3]), .p2c(core_tdc0_d[3]));
  sg13g2_IOPadIn u_pad_tdc0_d_4 (.pad(tdc0_d[4]), .p2c(core_tdc0_d[4]));
  sg13g2_IOPadIn u_pad_tdc0_d_5 (.pad(tdc0_d[5]), .p2c(core_tdc0_d[5]));
  sg13g2_IOPadIn u_pad_tdc0_frame (.pad(tdc0_frame), .p2c(core_tdc0_frame));
  sg13g2_IOPadIn u_pad_tdc1_d_0 (.pad(tdc1_d[0]), .p2c(core_tdc1_d[0]));
  sg13g2_IOPadIn u_pad_tdc1_d_1 (.pad(tdc1_d[1]), .p2c(core_tdc1_d[1]));
  sg13g2_IOPadIn u_pad_tdc1_d_2 (.pad(tdc1_d[2]), .p2c(core_tdc1_d[2]));
  sg13g2_IOPadIn u_pad_tdc1_d_3 (.pad(tdc1_d[3]), .p2c(core_tdc1_d[3]));
  sg13g2_IOPadIn u_pad_tdc1_d_4 (.pad(tdc1_d[4]), .p2c(core_tdc1_d[4]));
  sg13g2_IOPadIn u_pad_tdc1_d_5 (.pad(tdc1_d[5]), .p2c(core_tdc1_d[5]));
  sg13g2_IOPadIn u_pad_tdc1_frame (.pad(tdc1_frame), .p2c(core_tdc1_frame));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  // connect the east pads, end B of the strips
  sg13g2_IOPadIn u_pad_tdc2_d_0 (.pad(tdc2_d[0]), .p2c(core_tdc2_d[0]));
  sg13g2_IOPadIn u_pad_tdc2_d_1 (.pad(tdc2_d[1]), .p2c(core_tdc2_d[1]));
  sg13g2_IOPadIn u_pad_tdc2_d_2 (.pad(tdc2_d[2]), .p2c(core_tdc2_d[2]));
  sg13g2_IOPadIn u_pad_tdc2_d_3 (.pad(tdc2_d[3]), .p2c(core_tdc2_d[3]));
  sg13g2_IOPadIn u_pad_tdc2_d_4 (.pad(tdc2_d[4]), .p2c(core_tdc2_d[4]));
  sg13g2_IOPadIn u_pad_tdc2_d_5 (.pad(tdc2_d[5]), .p2c(core_tdc2_d[5]));
  sg13g2_IOPadIn u_pad_tdc2_frame (.pad(tdc2_frame), .p2c(core_tdc2_frame));
  sg13g2_IOPadIn u_pad_tdc3_d_0 (.pad(tdc3_d[0]), .p2c(core_tdc3_d[0]));
  sg13g2_IOPadIn u_pad_tdc3_d_1 (.pad(tdc3_d[1]), .p2c(core_tdc3_d[1]));
  sg13g2_IOPadIn u_pad_tdc3_d_2 (.pad(tdc3_d[2]), .p2c(core_tdc3_d[2]));
  sg13g2_IOPadIn u_pad_tdc3_d_3 (.pad(tdc3_d[3]), .p2c(core_tdc3_d[3]));
  sg13g2_IOPadIn u_pad_tdc3_d_4 (.pad(tdc3_d[4]), .p2c(core_tdc3_d[4]));
  sg13g2_IOPadIn u_pad_tdc3_d_5 (.pad(tdc3_d[5]), .p2c(core_tdc3_d[5]));
  sg13g2_IOPadIn u_pad_tdc3_frame (.pad(tdc3_frame), .p2c(core_tdc3_frame));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

  // connect the north pads, records
  sg13g2_IOPadOut16mA u_pad_rec_d_0 (.pad(rec_d[0]), .c2p(core_rec_d[0]));
  sg13g2_IOPadOut16mA u_pad_rec_d_1 (.pad(rec_d[1]), .c2p(core_rec_d[1]));
  sg13g2_IOPadOut16mA u_pad_rec_d_2 (.pad(rec_d[2]), .c2p(core_rec_d[2]));
  sg13g2_IOPadOut16mA u_pad_rec_d_3 (.pad(rec_d[3]), .c2p(core_rec_d[3]));
  sg13g2_IOPadOut16mA u_pad_rec_d_4 (.pad(rec_d[4]), .c2p(core_rec_d[4]));
  sg13g2_IOPadOut16mA u_pad_rec_d_5 (.pad(rec_d[5]), .c2p(core_rec_d[5]));
  sg13g2_IOPadOut16mA u_pad_rec_d_6 (.pad(rec_d[6]), .c2p(core_rec_d[6]));
  sg13g2_IOPadOut16mA u_pad_rec_d_7 (.pad(rec_d[7]), .c2p(core_rec_d[7]));
  sg13g2_IOPadOut16mA u_pad_rec_d_8 (.pad(rec_d[8]), .c2p(core_rec_d[8]));
  sg13g2_IOPadOut16mA u_pad_rec_d_9 (.pad(rec_d[9]), .c2p(core_rec_d[9]));
  sg13g2_IOPadOut16mA u_pad_rec_d_10 (.pad(rec_d[10]), .c2p(core_rec_d[10]));
  sg13g2_IOPadOut16mA u_pad_rec_d_11 (.pad(rec_d[11]), .c2p(core_rec_d[11]));
  sg13g2_IOPadOut16mA u_pad_rec_d_12 (.pad(rec_d[12]), .c2p(core_rec_d[12]));
  sg13g2_IOPadOut16mA u_pad_rec_d_13 (.pad(rec_d[13]), .c2p(core_rec_d[13]));
  sg13g2_IOPadOut16mA u_pad_rec_d_14 (.pad(rec_d[14]), .c2p(core_rec_d[14]));
  sg13g2_IOPadOut16mA u_pad_rec_d_15 (.pad(rec_d[15]), .c2p(core_rec_d[15]));
  sg13g2_IOPadOut16mA u_pad_rec_frame (.pad(rec_frame), .c2p(core_rec_frame));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

  // connect the south pads, clocks, reset, SPI, TAP and test
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_clk_bunch (.pad(clk_bunch), .p2c(core_clk_bunch));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(core_spi_sck));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(core_tck));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(core_tms));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(core_tdi));
  sg13g2_IOPadTriOut16mA u_pad_tdo (.pad(tdo), .c2p(core_tdo), .c2p_en(core_tdo_enable));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  // keep the corner cells
  (* keep *) sg13g2_Corner u_corner_ne ();
  (* keep *) sg13g2_Corner u_corner_nw ();
  (* keep *) sg13g2_Corner u_corner_se ();
  (* keep *) sg13g2_Corner u_corner_sw ();


  ctc_core #(
    .CLUSTERS_PER_CROSSING (CLUSTERS_PER_CROSSING)
  ) u_core (
    .clk_core   (core_clk_core),
    .clk_bunch  (core_clk_bunch),
    .rst_n      (core_rst_n),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .tdc0_d     (core_tdc0_d),
    .tdc0_frame (core_tdc0_frame),
    .tdc1_d     (core_tdc1_d),
    .tdc1_frame (core_tdc1_frame),
    .tdc2_d     (core_tdc2_d),
    .tdc2_frame (core_tdc2_frame),
    .tdc3_d     (core_tdc3_d),
    .tdc3_frame (core_tdc3_frame),
    .rec_d      (core_rec_d),
    .rec_frame  (core_rec_frame),
    .spi_sck    (core_spi_sck),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso),
    .tck        (core_tck),
    .tms        (core_tms),
    .tdi        (core_tdi),
    .tdo        (core_tdo),
    .tdo_enable (core_tdo_enable)
  );

endmodule
