`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 7.407;
  localparam real ADC_PERIOD_NS = 12.5;
  localparam real RESET_NS = 200.0;
  localparam int  SETTLE_CYCLES = 20;
  localparam real WATCH_NS = 5000.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  adc_clk = 4'b0000;
  logic [3:0]  adc_frame = 4'b0000;
  logic [9:0]  adc_data [4];
  wire         spi_miso;
  wire         bist_done;
  wire         bist_fail;
  wire         out_clk;
  wire         out_valid;
  wire  [11:0] out_data;

  roc_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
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

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // ADC clocks at their own phases, pedestal words changing 3 ns after each rising edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_adc
    int word = 0;

    initial begin
      adc_data[lane] = 10'd64;
      #(1.1 * lane);
      forever begin
        #(ADC_PERIOD_NS / 2.0) adc_clk[lane] = 1'b1;
        #(ADC_PERIOD_NS / 2.0) adc_clk[lane] = 1'b0;
      end
    end

    always @(posedge adc_clk[lane]) begin
      #3.0;
      word = (word + 1) % 8;
      adc_frame[lane] = (word == 0);
      adc_data[lane] = 10'd64 + 10'(word % 3);
    end
  end

  wire [17:0] watched = {bist_done, bist_fail, out_valid, out_clk, spi_miso, out_data};
  bit  watching = 1'b0;
  int  samples = 0;
  int  unknown = 0;

  task automatic sample(string when);
    samples++;
    if ($isunknown(watched)) begin
      unknown++;
      if (unknown <= 10)
        $display("ERROR unknown at %0.3f ns (%s): bist_done %b bist_fail %b out_valid %b out_clk %b spi_miso %b out_data %b",
                 $realtime, when, bist_done, bist_fail, out_valid, out_clk, spi_miso, out_data);
    end
  endtask

  always @(posedge clk)
    if (watching)
      sample("clk rise");

  always @(negedge clk)
    if (watching)
      sample("clk fall");

  always @(watched)
    if (watching)
      sample("output change");

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    watching = 1'b1;
    sample("start");
    #(WATCH_NS);
    watching = 1'b0;
    if (unknown == 0)
      $display("XCHECK PASS %0d samples over %0.0f ns", samples, WATCH_NS);
    else
      $display("XCHECK FAIL %0d of %0d samples unknown", unknown, samples);
    $finish;
  end

endmodule
