module roc_chip (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       scan_en,
  input  wire       test_mode,
  output wire       bist_done,
  output wire       bist_fail,

  input  wire       adc_a_clk,
  input  wire       adc_a_frame,
  input  wire [9:0] adc_a_data,
  input  wire       adc_b_clk,
  input  wire       adc_b_frame,
  input  wire [9:0] adc_b_data,
  input  wire       adc_c_clk,
  input  wire       adc_c_frame,
  input  wire [9:0] adc_c_data,
  input  wire       adc_d_clk,
  input  wire       adc_d_frame,
  input  wire [9:0] adc_d_data,

  output wire        out_clk,
  output wire        out_valid,
  output wire [11:0] out_data
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_scan_en;
  logic        core_test_mode;
  logic        core_bist_done;
  logic        core_bist_fail;
  logic [3:0]  core_adc_clk;
  logic [3:0]  core_adc_frame;
  logic [39:0] core_adc_data;
  logic        core_out_clk;
  logic        core_out_valid;
  logic [11:0] core_out_data;

  // south edge, ports a and b
  roc_pad_in u_pad_adc_a_clk     (.pad(adc_a_clk),     .core(core_adc_clk[0]));
  roc_pad_in u_pad_adc_a_frame   (.pad(adc_a_frame),   .core(core_adc_frame[0]));
  roc_pad_in u_pad_adc_a_data_0  (.pad(adc_a_data[0]), .core(core_adc_data[0]));
  roc_pad_in u_pad_adc_a_data_1  (.pad(adc_a_data[1]), .core(core_adc_data[1]));
  roc_pad_in u_pad_adc_a_data_2  (.pad(adc_a_data[2]), .core(core_adc_data[2]));
  roc_pad_in u_pad_adc_a_data_3  (.pad(adc_a_data[3]), .core(core_adc_data[3]));
  roc_pad_in u_pad_adc_a_data_4  (.pad(adc_a_data[4]), .core(core_adc_data[4]));
  roc_pad_in u_pad_adc_a_data_5  (.pad(adc_a_data[5]), .core(core_adc_data[5]));
  roc_pad_in u_pad_adc_a_data_6  (.pad(adc_a_data[6]), .core(core_adc_data[6]));
  roc_pad_in u_pad_adc_a_data_7  (.pad(adc_a_data[7]), .core(core_adc_data[7]));
  roc_pad_in u_pad_adc_a_data_8  (.pad(adc_a_data[8]), .core(core_adc_data[8]));
  roc_pad_in u_pad_adc_a_data_9  (.pad(adc_a_data[9]), .core(core_adc_data[9]));

  roc_pad_in u_pad_adc_b_clk     (.pad(adc_b_clk),     .core(core_adc_clk[1]));
  roc_pad_in u_pad_adc_b_frame   (.pad(adc_b_frame),   .core(core_adc_frame[1]));
  roc_pad_in u_pad_adc_b_data_0  (.pad(adc_b_data[0]), .core(core_adc_data[10]));
  roc_pad_in u_pad_adc_b_data_1  (.pad(adc_b_data[1]), .core(core_adc_data[11]));
  roc_pad_in u_pad_adc_b_data_2  (.pad(adc_b_data[2]), .core(core_adc_data[12]));
  roc_pad_in u_pad_adc_b_data_3  (.pad(adc_b_data[3]), .core(core_adc_data[13]));
  roc_pad_in u_pad_adc_b_data_4  (.pad(adc_b_data[4]), .core(core_adc_data[14]));
  roc_pad_in u_pad_adc_b_data_5  (.pad(adc_b_data[5]), .core(core_adc_data[15]));
  roc_pad_in u_pad_adc_b_data_6  (.pad(adc_b_data[6]), .core(core_adc_data[16]));
  roc_pad_in u_pad_adc_b_data_7  (.pad(adc_b_data[7]), .core(core_adc_data[17]));
  roc_pad_in u_pad_adc_b_data_8  (.pad(adc_b_data[8]), .core(core_adc_data[18]));
  roc_pad_in u_pad_adc_b_data_9  (.pad(adc_b_data[9]), .core(core_adc_data[19]));

  roc_pad_supply #(.KIND("vdd"))   u_pad_vdd_s0 ();
  roc_pad_supply #(.KIND("vdd"))   u_pad_vdd_s1 ();
  roc_pad_supply #(.KIND("vss"))   u_pad_vss_s0 ();
  roc_pad_supply #(.KIND("vss"))   u_pad_vss_s1 ();
  roc_pad_supply #(.KIND("iovdd")) u_pad_iovdd_s0 ();
  roc_pad_supply #(.KIND("iovss")) u_pad_iovss_s0 ();

  // north edge, ports c and d
  roc_pad_in u_pad_adc_c_clk     (.pad(adc_c_clk),     .core(core_adc_clk[2]));
  roc_pad_in u_pad_adc_c_frame   (.pad(adc_c_frame),   .core(core_adc_frame[2]));
  roc_pad_in u_pad_adc_c_data_0  (.pad(adc_c_data[0]), .core(core_adc_data[20]));
  roc_pad_in u_pad_adc_c_data_1  (.pad(adc_c_data[1]), .core(core_adc_data[21]));
  roc_pad_in u_pad_adc_c_data_2  (.pad(adc_c_data[2]), .core(core_adc_data[22]));
  roc_pad_in u_pad_adc_c_data_3  (.pad(adc_c_data[3]), .core(core_adc_data[23]));
  roc_pad_in u_pad_adc_c_data_4  (.pad(adc_c_data[4]), .core(core_adc_data[24]));
  roc_pad_in u_pad_adc_c_data_5  (.pad(adc_c_data[5]), .core(core_adc_data[25]));
  roc_pad_in u_pad_adc_c_data_6  (.pad(adc_c_data[6]), .core(core_adc_data[26]));
  roc_pad_in u_pad_adc_c_data_7  (.pad(adc_c_data[7]), .core(core_adc_data[27]));
  roc_pad_in u_pad_adc_c_data_8  (.pad(adc_c_data[8]), .core(core_adc_data[28]));
  roc_pad_in u_pad_adc_c_data_9  (.pad(adc_c_data[9]), .core(core_adc_data[29]));

  roc_pad_in u_pad_adc_d_clk     (.pad(adc_d_clk),     .core(core_adc_clk[3]));
  roc_pad_in u_pad_adc_d_frame   (.pad(adc_d_frame),   .core(core_adc_frame[3]));
  roc_pad_in u_pad_adc_d_data_0  (.pad(adc_d_data[0]), .core(core_adc_data[30]));
  roc_pad_in u_pad_adc_d_data_1  (.pad(adc_d_data[1]), .core(core_adc_data[31]));
  roc_pad_in u_pad_adc_d_data_2  (.pad(adc_d_data[2]), .core(core_adc_data[32]));
  roc_pad_in u_pad_adc_d_data_3  (.pad(adc_d_data[3]), .core(core_adc_data[33]));
  roc_pad_in u_pad_adc_d_data_4  (.pad(adc_d_data[4]), .core(core_adc_data[34]));
  roc_pad_in u_pad_adc_d_data_5  (.pad(adc_d_data[5]), .core(core_adc_data[35]));
  roc_pad_in u_pad_adc_d_data_6  (.pad(adc_d_data[6]), .core(core_adc_data[36]));
  roc_pad_in u_pad_adc_d_data_7  (.pad(adc_d_data[7]), .core(core_adc_data[37]));
  roc_pad_in u_pad_adc_d_data_8  (.pad(adc_d_data[8]), .core(core_adc_data[38]));
  roc_pad_in u_pad_adc_d_data_9  (.pad(adc_d_data[9]), .core(core_adc_data[39]));

  roc_pad_supply #(.KIND("vdd"))   u_pad_vdd_n0 ();
  roc_pad_supply #(.KIND("vdd"))   u_pad_vdd_n1 ();
  roc_pad_supply #(.KIND("vss"))   u_pad_vss_n0 ();
  roc_pad_supply #(.KIND("vss"))   u_pad_vss_n1 ();
  roc_pad_supply #(.KIND("iovdd")) u_pad_iovdd_n0 ();
  roc_pad_supply #(.KIND("iovss")) u_pad_iovss_n0 ();

  // east edge, output port
  roc_pad_out u_pad_out_clk      (.pad(out_clk),      .core(core_out_clk));
  roc_pad_out u_pad_out_valid    (.pad(out_valid),    .core(core_out_valid));
  roc_pad_out u_pad_out_data_0   (.pad(out_data[0]),  .core(core_out_data[0]));
  roc_pad_out u_pad_out_data_1   (.pad(out_data[1]),  .core(core_out_data[1]));
  roc_pad_out u_pad_out_data_2   (.pad(out_data[2]),  .core(core_out_data[2]));
  roc_pad_out u_pad_out_data_3   (.pad(out_data[3]),  .core(core_out_data[3]));
  roc_pad_out u_pad_out_data_4   (.pad(out_data[4]),  .core(core_out_data[4]));
  roc_pad_out u_pad_out_data_5   (.pad(out_data[5]),  .core(core_out_data[5]));
  roc_pad_out u_pad_out_data_6   (.pad(out_data[6]),  .core(core_out_data[6]));
  roc_pad_out u_pad_out_data_7   (.pad(out_data[7]),  .core(core_out_data[7]));
  roc_pad_out u_pad_out_data_8   (.pad(out_data[8]),  .core(core_out_data[8]));
  roc_pad_out u_pad_out_data_9   (.pad(out_data[9]),  .core(core_out_data[9]));
  roc_pad_out u_pad_out_data_10  (.pad(out_data[10]), .core(core_out_data[10]));
  roc_pad_out u_pad_out_data_11  (.pad(out_data[11]), .core(core_out_data[11]));

  roc_pad_supply #(.KIND("iovdd")) u_pad_iovdd_e0 ();
  roc_pad_supply #(.KIND("iovdd")) u_pad_iovdd_e1 ();
  roc_pad_supply #(.KIND("iovss")) u_pad_iovss_e0 ();
  roc_pad_supply #(.KIND("iovss")) u_pad_iovss_e1 ();

  // west edge, clock, reset, spi and test
  roc_pad_in  u_pad_clk          (.pad(clk),          .core(core_clk));
  roc_pad_in  u_pad_rst_n        (.pad(rst_n),        .core(core_rst_n));
  roc_pad_in  u_pad_spi_sclk     (.pad(spi_sclk),     .core(core_spi_sclk));
  roc_pad_in  u_pad_spi_cs_n     (.pad(spi_cs_n),     .core(core_spi_cs_n));
  roc_pad_in  u_pad_spi_mosi     (.pad(spi_mosi),     .core(core_spi_mosi));
  roc_pad_out u_pad_spi_miso     (.pad(spi_miso),     .core(core_spi_miso));
  roc_pad_in  u_pad_scan_en      (.pad(scan_en),      .core(core_scan_en));
  roc_pad_in  u_pad_test_mode    (.pad(test_mode),    .core(core_test_mode));
  roc_pad_out u_pad_bist_done    (.pad(bist_done),    .core(core_bist_done));
  roc_pad_out u_pad_bist_fail    (.pad(bist_fail),    .core(core_bist_fail));

  roc_pad_supply #(.KIND("vdd"))   u_pad_vdd_w0 ();
  roc_pad_supply #(.KIND("vdd"))   u_pad_vdd_w1 ();
  roc_pad_supply #(.KIND("vss"))   u_pad_vss_w0 ();
  roc_pad_supply #(.KIND("vss"))   u_pad_vss_w1 ();
  roc_pad_supply #(.KIND("iovdd")) u_pad_iovdd_w0 ();
  roc_pad_supply #(.KIND("iovdd")) u_pad_iovdd_w1 ();
  roc_pad_supply #(.KIND("iovss")) u_pad_iovss_w0 ();
  roc_pad_supply #(.KIND("iovss")) u_pad_iovss_w1 ();

  // corners
  (* keep *) sg13g2_Corner u_corner_sw ();
  (* keep *) sg13g2_Corner u_corner_se ();
  (* keep *) sg13g2_Corner u_corner_ne ();
  (* keep *) sg13g2_Corner u_corner_nw ();

  roc_core u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .spi_sclk   (core_spi_sclk),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .scan_en    (core_scan_en),
    .test_mode  (core_test_mode),
    .adc_clk    (core_adc_clk),
    .adc_frame  (core_adc_frame),
    .adc_data   (core_adc_data),
    .spi_miso   (core_spi_miso),
    .bist_done  (core_bist_done),
    .bist_fail  (core_bist_fail),
    .out_clk    (core_out_clk),
    .out_valid  (core_out_valid),
    .out_data   (core_out_data),
    .scan_out   ()
  );

endmodule
