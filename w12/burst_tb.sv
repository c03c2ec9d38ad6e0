`timescale 1ns/1ps

module burst_tb;
  import roc_pkg::*;

  localparam real ADC_PERIOD_NS = 12.5;
  localparam real ADC_DATA_DELAY_NS = 2.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam int SHAPE_SAMPLES = 32;
  localparam int THRESHOLD = 40;
  localparam string LANE_NAMES = "ABCD";

  // ADC clock phase and frame lag of each lane, all frame bits within 27 ns
  localparam real ADC_PHASE_NS [4] = '{0.0, 4.1, 9.6, 2.3};
  localparam int  ADC_LAG_WORDS [4] = '{0, 0, 1, 1};

  real period_ns = 7.407;
  logic configured = 1'b0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic [3:0]  adc_clk = '0;
  logic [3:0]  adc_frame = '0;
  logic [39:0] adc_data = '0;
  wire         bist_done;
  wire         bist_fail;
  wire         out_clk;
  wire         out_valid;
  wire  [11:0] out_data;
  wire  [3:0]  scan_out;

  roc_core dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .adc_clk   (adc_clk),
    .adc_frame (adc_frame),
    .adc_data  (adc_data),
    .spi_miso  (spi_miso),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_data  (out_data),
    .scan_out  (scan_out)
  );

  // edges on an absolute grid, so that 6.667 ns does not drift
  initial begin
    longint half;
    wait (configured);
    half = 0;
    forever begin
      half++;
      #(half * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0d ns: %s", longint'($realtime), message);
    errors++;
  endtask

  function automatic logic [9:0] baseline(int lane, int channel);
    return 10'(60 + 7 * channel + 3 * lane);
  endfunction

  // The slow shaper's pulse, order 4 with a time constant of 1.6 samples, sampled
  // 0.75 sample after its start and on. The amplitude differs by channel.
  int shape [8][SHAPE_SAMPLES];

  function automatic real pulse_at(real t);
    real u;
    if (t <= 0.0) begin
      return 0.0;
    end
    u = t / 1.6;
    return (u / 4.0) ** 4 * $exp(4.0 - u);
  endfunction

  // one burst in flight
  logic   burst_on = 1'b0;
  int     burst_lane;
  longint burst_frame;
  longint adc_frames [4] = '{default: 0};

  for (genvar l = 0; l < 4; l++) begin : g_adc
    initial begin
      longint word;
      longint frame;
      int channel;
      logic [9:0] value;

      wait (configured);
      word = -ADC_LAG_WORDS[l];
      #(ADC_PHASE_NS[l]);
      forever begin
        adc_clk[l] = 1'b1;
        #(ADC_DATA_DELAY_NS);

        word++;
        channel = (word >= 0) ? int'(word % 8) : 7;
        frame = (word >= 0) ? word / 8 : -1;
        adc_frames[l] = frame;
        value = baseline(l, channel);
        if (burst_on && burst_lane == l && frame >= burst_frame && frame < burst_frame + SHAPE_SAMPLES) begin
          value = value + 10'(shape[channel][frame - burst_frame]);
        end
        adc_frame[l] = (word >= 0) && (channel == 0);
        adc_data[10*l +: 10] = value;

        #(ADC_PERIOD_NS / 2.0 - ADC_DATA_DELAY_NS);
        adc_clk[l] = 1'b0;
        #(ADC_PERIOD_NS / 2.0);
      end
    end
  end

  // hits at the sorter's output
  int          seen [8];
  int          stray = 0;
  logic [19:0] burst_ts;
  bit          ts_known;

  always @(negedge clk) begin
    if (dut.u_merge.out_valid && dut.u_merge.out_ready) begin
      logic [47:0] hit;
      int channel;
      hit = dut.u_merge.out_hit;
      channel = int'(hit[5:3]);
      if (!burst_on || int'(hit[7:6]) != burst_lane) begin
        fail($sformatf("hit %012h outside the burst of lane %s", hit, LANE_NAMES.substr(burst_lane, burst_lane)));
        stray++;
      end else begin
        seen[channel]++;
        if (!ts_known) begin
          burst_ts = hit[47:28];
          ts_known = 1'b1;
        end else if (hit[47:28] != burst_ts) begin
          fail($sformatf("hit %012h of channel %0d at time %05h, the burst's first at %05h", hit, channel,
                         hit[47:28], burst_ts));
        end
      end
    end
  end

  // spi
  task automatic spi_frame(input int bits, input logic [39:0] data, output logic [15:0] read);
    read = '0;
    spi_cs_n = 1'b0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = data[i];
      #(SCLK_HALF_NS);
      spi_sclk = 1'b1;
      if (i < 16) begin
        read = {read[14:0], spi_miso};
      end
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCLK_HALF_NS);
  endtask

  task automatic reg_write(logic [14:0] address, logic [15:0] data);
    logic [15:0] unused;
    spi_frame(32, {8'h00, 1'b1, address, data}, unused);
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [15:0] data);
    spi_frame(40, {1'b0, address, 8'h00, 16'h0000}, data);
  endtask

  task automatic wait_frames(int count);
    longint target;
    target = adc_frames[0] + count;
    wait (adc_frames[0] >= target);
  endtask

  task automatic start_readout();
    logic [15:0] status;
    reg_write(15'h0001, 16'h0001);
    for (int i = 0; i < 40; i++) begin
      reg_read(15'h0008, status);
      if (status[11:8] == 4'hF) begin
        break;
      end
    end
    if (status[11:8] != 4'hF || status[0] != 1'b1) begin
      fail($sformatf("readout did not start, STATUS %04h", status));
    end
    wait_frames(8);
  endtask

  task automatic stop_readout(int offset);
    logic [15:0] status;
    reg_write(15'h0001, 16'h0000);
    for (int i = 0; i < 200; i++) begin
      reg_read(15'h0008, status);
      if (status[1:0] == 2'b00) begin
        break;
      end
    end
    if (status[1:0] != 2'b00) begin
      fail($sformatf("readout did not stop, STATUS %04h", status));
    end
    reg_read(15'h000B, status);
    if (status != 16'h0000) begin
      fail($sformatf("P %0d: DROPPED reads %0d after the bursts", offset, status));
    end
  endtask

  // All eight channels of one lane cross on the same sample time, so their windows
  // close together and wait for the fit one after the other.
  task automatic burst(int lane, int offset);
    int missing;
    burst_lane = lane;
    for (int c = 0; c < 8; c++) begin
      seen[c] = 0;
    end
    ts_known = 1'b0;
    burst_frame = adc_frames[lane] + 2;
    burst_on = 1'b1;
    wait (adc_frames[lane] >= burst_frame + SHAPE_SAMPLES);
    wait_frames(20);
    burst_on = 1'b0;

    missing = 0;
    for (int c = 0; c < 8; c++) begin
      if (seen[c] != 1) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("burst of lane %s at P %0d gave hits on channels %0d %0d %0d %0d %0d %0d %0d %0d",
                     LANE_NAMES.substr(lane, lane), offset, seen[0], seen[1], seen[2], seen[3], seen[4],
                     seen[5], seen[6], seen[7]));
    end else begin
      $display("burst of lane %s at P %0d: eight hits at time %05h", LANE_NAMES.substr(lane, lane), offset,
               burst_ts);
    end
  endtask

  initial begin
    logic [15:0] value;
    int bursts;

    void'($value$plusargs("period_ns=%f", period_ns));
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < SHAPE_SAMPLES; k++) begin
        shape[c][k] = int'((220.0 + 40.0 * c) * pulse_at(real'(k) + 0.75) + 0.5);
      end
    end
    configured = 1'b1;

    #(300.0);
    rst_n = 1'b1;
    #(40 * period_ns);

    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 8; c++) begin
        reg_write(15'(16'h0108 + 16'h0040 * l + c), 16'(baseline(l, c)));
        reg_write(15'(16'h0110 + 16'h0040 * l + c), 16'(THRESHOLD));
      end
    end

    bursts = 0;
    for (int offset = 0; offset < 3; offset++) begin
      for (int l = 0; l < 4; l++) begin
        reg_write(15'(16'h0100 + 16'h0040 * l), 16'(8 | (2 << 4) | (offset << 6)));
      end
      start_readout();
      for (int l = 0; l < 4; l++) begin
        burst(l, offset);
        bursts++;
      end
      stop_readout(offset);
    end

    reg_read(15'h000A, value);
    if (value != 16'h0000) begin
      fail($sformatf("%0d register writes refused", value));
    end
    $display("%0d bursts of eight windows at %.3f ns", bursts, period_ns);
    if (bursts != 12 || stray != 0 || errors != 0) begin
      $display("TEST FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > 2000000) begin
      $display("ERROR watchdog after %0d cycles", cycle);
      $display("TEST FAIL");
      $fatal(1, "watchdog");
    end
  end

endmodule
