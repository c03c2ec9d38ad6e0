`timescale 1ns/1ps

module roc_tb;

  `include "roc_tb_defs.svh"

  // pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire         bist_done;
  wire         bist_fail;
  logic [3:0]  adc_clk = 4'b0;
  logic [3:0]  adc_frame = 4'b0;
  logic [9:0]  adc_data [4];
  wire         out_clk;
  wire         out_valid;
  wire  [11:0] out_data;

  roc_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .adc_a_clk   (adc_clk[0]),
    .adc_a_frame (adc_frame[0]),
    .adc_a_data  (adc_data[0]),
    .adc_b_clk   (adc_clk[1]),
    .adc_b_frame (adc_frame[1]),
    .adc_b_data  (adc_data[1]),
    .adc_c_clk   (adc_clk[2]),
    .adc_c_frame (adc_frame[2]),
    .adc_c_data  (adc_data[2]),
    .adc_d_clk   (adc_clk[3]),
    .adc_d_frame (adc_frame[3]),
    .adc_d_data  (adc_data[3]),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  `include "roc_tb_check.svh"
  `include "roc_tb_drive.svh"
  `include "roc_tb_tests.svh"

  // core clock, edges placed on the exact grid so that the mean period is exact
  real period_ns = 7.407;
  longint cycle_count = 0;

  initial begin
    longint half_periods;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_periods = 0;
    forever begin
      half_periods++;
      #(real'(half_periods) * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle_count++;

  // watchdog, in simulated time
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog after %0d ns in %s", WATCHDOG_NS, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string name;
    errors = 0;
    random_state = 64'h2545_F491_4F6C_DD1D;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    load_cases(name);

    chip_reset(200.0);
    case (name)
      "workload": test_workload();
      "saturate": test_saturate();
      "bist":     test_bist();
      "resets":   test_resets();
      "spi":      test_spi();
      "phases":   test_phases();
      "stopclk":  test_stopclk();
      "wrap":     test_wrap();
      "disable":  test_disable();
      "cfd":      test_cfd();
      "sparse":   test_sparse();
      "testmode": test_testmode();
      default:    fail($sformatf("unknown test %s", name));
    endcase

    if (errors == 0 && runs_checked == 0)
      fail("no readout run was checked");
    $display("%s: %0d errors, %0d hits matched, %0d frames checked, %0d runs, %0d ns",
             name, errors, total_matched, total_frames, runs_checked, longint'($realtime));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
