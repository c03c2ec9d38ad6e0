`timescale 1ns/1ps

module bist_gate_tb;

  localparam logic [14:0] REG_BIST      = 15'h0006;
  localparam logic [14:0] REG_STATUS    = 15'h0008;
  localparam logic [14:0] REG_BIST_FAIL = 15'h0009;
  localparam real SCLK_HALF_NS = 50.0;
  localparam int  LIMIT_CYCLES = 40000;
  localparam int  WAIT_CYCLES = 60000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         bist_done;
  wire         bist_fail;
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .adc_a_clk   (1'b0),
    .adc_a_frame (1'b0),
    .adc_a_data  (10'h000),
    .adc_b_clk   (1'b0),
    .adc_b_frame (1'b0),
    .adc_b_data  (10'h000),
    .adc_c_clk   (1'b0),
    .adc_c_frame (1'b0),
    .adc_c_data  (10'h000),
    .adc_d_clk   (1'b0),
    .adc_d_frame (1'b0),
    .adc_d_data  (10'h000),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  real    period_ns = 7.407;
  longint cycle = 0;
  int     errors = 0;

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  task automatic fail(string text);
    errors++;
    $display("ERROR %s", text);
  endtask

  // spi master, mode 0
  task automatic spi_frame(input int bits, input logic [39:0] data, output logic [15:0] read);
    read = 16'h0000;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = data[bits - 1 - i];
      #(SCLK_HALF_NS);
      spi_sclk = 1'b1;
      if (i >= bits - 16)
        read = {read[14:0], spi_miso};
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SCLK_HALF_NS);
    spi_cs_n = 1'b1;
    #(4.0 * SCLK_HALF_NS);
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [15:0] data);
    spi_frame(40, {1'b0, address, 8'h00, 16'h0000}, data);
  endtask

  // A stuck data bit at one macro, to show that its fault reaches the flags. The macros are
  // numbered as the bits of BIST_FAIL.
  int stuck = -1;

  initial begin
    if ($value$plusargs("stuck=%d", stuck))
      case (stuck)
        0: force dut.\u_core.u_lane_a.u_tmpl.g_macro.u_mem .A_DOUT[5] = 1'b0;
        1: force dut.\u_core.u_lane_b.u_tmpl.g_macro.u_mem .A_DOUT[5] = 1'b0;
        2: force dut.\u_core.u_lane_c.u_tmpl.g_macro.u_mem .A_DOUT[5] = 1'b0;
        3: force dut.\u_core.u_lane_d.u_tmpl.g_macro.u_mem .A_DOUT[5] = 1'b0;
        4: force dut.\u_core.u_lane_a.u_hitbuf.g_macro.u_mem .A_DOUT[40] = 1'b0;
        5: force dut.\u_core.u_lane_b.u_hitbuf.g_macro.u_mem .A_DOUT[40] = 1'b0;
        6: force dut.\u_core.u_lane_c.u_hitbuf.g_macro.u_mem .A_DOUT[40] = 1'b0;
        7: force dut.\u_core.u_lane_d.u_hitbuf.g_macro.u_mem .A_DOUT[40] = 1'b0;
        8: force dut.\u_core.u_frame.u_ring_0.g_macro.u_mem .A_DOUT[60] = 1'b0;
        9: force dut.\u_core.u_frame.u_ring_1.g_macro.u_mem .A_DOUT[60] = 1'b0;
        default: fail($sformatf("no macro %0d", stuck));
      endcase
  end

  initial begin
    logic [15:0] unused;
    logic [15:0] status;
    logic [15:0] fail_bits;
    longint start_cycle;
    longint done_cycle;

    void'($value$plusargs("period_ns=%f", period_ns));

    #(200.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b in reset", bist_done, bist_fail));
    rst_n = 1'b1;
    repeat (30) @(posedge clk);

    // the write takes effect a few cycles after the last rising SCLK edge
    fork
      spi_frame(32, {8'h00, 1'b1, REG_BIST, 16'h0001}, unused);
      begin
        repeat (32) @(posedge spi_sclk);
        start_cycle = cycle;
      end
    join

    done_cycle = -1;
    while (cycle - start_cycle < WAIT_CYCLES && done_cycle < 0) begin
      @(posedge clk);
      if (bist_done === 1'b1)
        done_cycle = cycle;
      else if (bist_done !== 1'b0)
        fail($sformatf("bist_done is %b in cycle %0d", bist_done, cycle - start_cycle));
    end

    if (done_cycle < 0) begin
      fail($sformatf("bist_done did not rise within %0d cycles", WAIT_CYCLES));
    end else begin
      $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
      if (done_cycle - start_cycle > LIMIT_CYCLES)
        fail($sformatf("BIST took %0d cycles, more than %0d", done_cycle - start_cycle, LIMIT_CYCLES));
      repeat (4) @(posedge clk);
      $display("FIGURE bist_fail %b", bist_fail);
      if (bist_fail !== 1'b0)
        fail($sformatf("bist_fail is %b", bist_fail));
      reg_read(REG_STATUS, status);
      reg_read(REG_BIST_FAIL, fail_bits);
      $display("FIGURE status 0x%04h", status);
      $display("FIGURE bist_fail_bits 0x%03h", fail_bits[9:0]);
      if (status[4:2] !== 3'b010)
        fail($sformatf("STATUS reads 0x%04h, BIST done without fault expected", status));
      if (fail_bits !== 16'h0000)
        fail($sformatf("BIST_FAIL reads 0x%04h", fail_bits));
    end

    $display("BIST %s %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule

// BIST accesses seen at the pins of each macro model
module bist_macro_monitor (
  input wire       A_BIST_CLK,
  input wire       A_BIST_EN,
  input wire       A_BIST_MEN,
  input wire       A_BIST_WEN,
  input wire       A_BIST_REN,
  input wire [7:0] A_BIST_ADDR
);

  int           writes = 0;
  int           reads = 0;
  logic [255:0] written = '0;
  logic [255:0] read_back = '0;

  // Accesses are counted only after the reset, because the first clock edge samples the collar's
  // random start state before its reset has taken effect.
  always @(posedge A_BIST_CLK)
    if (bist_gate_tb.rst_n === 1'b1 && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
      if (A_BIST_WEN === 1'b1) begin
        writes++;
        written[A_BIST_ADDR] = 1'b1;
      end
      if (A_BIST_REN === 1'b1) begin
        reads++;
        read_back[A_BIST_ADDR] = 1'b1;
      end
    end

  final
    $display("MACRO writes %0d reads %0d addresses written %0d read %0d of %0d at %m",
             writes, reads, $countones(written), $countones(read_back), 1 << $bits(A_BIST_ADDR));

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist bist_macro_monitor u_bist_monitor (.*);
bind RM_IHPSG13_1P_256x48_c2_bm_bist bist_macro_monitor u_bist_monitor (.*);
bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_macro_monitor u_bist_monitor (.*);

// a macro model planted in place of the kit's, named by make
`ifdef STUCK_MODEL
bind `STUCK_MODEL bist_macro_monitor u_bist_monitor (.*);
`endif
