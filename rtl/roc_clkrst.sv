module roc_clkrst (
  input  logic       clk_pad,
  input  logic       rst_pad_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] adc_clk_pad,
  input  logic [3:0] lane_clk_en,
  input  logic       back_clk_en,

  output logic       clk,
  output logic [3:0] clk_lane,
  output logic       clk_back,
  output logic [3:0] adc_clk,
  output logic       rst_n,
  output logic       gate_open
);

  assign clk = clk_pad;

  // root gates
  roc_clock_gate u_lane_gate_0 (.clk(clk_pad), .en(lane_clk_en[0]), .test_en(test_mode), .gclk(clk_lane[0]));
  roc_clock_gate u_lane_gate_1 (.clk(clk_pad), .en(lane_clk_en[1]), .test_en(test_mode), .gclk(clk_lane[1]));
  roc_clock_gate u_lane_gate_2 (.clk(clk_pad), .en(lane_clk_en[2]), .test_en(test_mode), .gclk(clk_lane[2]));
  roc_clock_gate u_lane_gate_3 (.clk(clk_pad), .en(lane_clk_en[3]), .test_en(test_mode), .gclk(clk_lane[3]));
  roc_clock_gate u_back_gate   (.clk(clk_pad), .en(back_clk_en),    .test_en(test_mode), .gclk(clk_back));

  // adc clocks, replaced by clk for scan
  roc_clock_mux u_adc_mux_0 (.clk0(adc_clk_pad[0]), .clk1(clk_pad), .sel(test_mode), .clk(adc_clk[0]));
  roc_clock_mux u_adc_mux_1 (.clk0(adc_clk_pad[1]), .clk1(clk_pad), .sel(test_mode), .clk(adc_clk[1]));
  roc_clock_mux u_adc_mux_2 (.clk0(adc_clk_pad[2]), .clk1(clk_pad), .sel(test_mode), .clk(adc_clk[2]));
  roc_clock_mux u_adc_mux_3 (.clk0(adc_clk_pad[3]), .clk1(clk_pad), .sel(test_mode), .clk(adc_clk[3]));

  // core reset
  roc_reset_sync u_rst_sync (
    .clk       (clk_pad),
    .rst_n     (rst_pad_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // The register gates open for scan shift, and also in reset so that each register behind a
  // closed gate still sees clock edges while its reset is low, as a simulator needs when the
  // reset is already low at start-up.
  assign gate_open = (test_mode & scan_en) | ~rst_n;

endmodule
