`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic [3:0]  scan_in = 4'b0000;
  wire         spi_miso;
  wire         bist_done;
  wire         bist_fail;
  wire         out_clk;
  wire         out_valid;
  wire  [11:0] out_data;

  // In shift the ADC clocks are replaced by clk inside the chip, so their pins stay low. The reset
  // stays released to keep every register at the value that the chain shifts into it.
  roc_chip dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .adc_a_clk   (1'b0),
    .adc_a_frame (1'b0),
    .adc_a_data  ({9'b0, scan_in[0]}),
    .adc_b_clk   (1'b0),
    .adc_b_frame (1'b0),
    .adc_b_data  ({9'b0, scan_in[1]}),
    .adc_c_clk   (1'b0),
    .adc_c_frame (1'b0),
    .adc_c_data  ({9'b0, scan_in[2]}),
    .adc_d_clk   (1'b0),
    .adc_d_frame (1'b0),
    .adc_d_data  ({9'b0, scan_in[3]}),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  real period_ns = 40.0;
  int  length [4];
  int  errors = 0;
  int  checked = 0;

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  // pattern bit n of a chain: flushes of 0011, then a pseudo-random tail
  function automatic bit pattern(int chain, int n, int flush);
    bit [31:0] state;
    if (n < flush)
      return n[1];
    state = 32'h9E37_79B9 ^ (32'(chain) << 24) ^ 32'(n);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  task automatic shift_chain(int chain);
    int total;
    int flush;
    int chain_errors;
    flush = 2 * length[chain];
    total = flush + 2 * length[chain];
    chain_errors = 0;
    for (int n = 0; n < total; n++) begin
      @(negedge clk);
      // the other chains get the complement, so that a crossing between chains shows
      scan_in = {4{~pattern(chain, n, flush)}};
      scan_in[chain] = pattern(chain, n, flush);
      if (n >= length[chain]) begin
        bit expected;
        expected = pattern(chain, n - length[chain], flush);
        checked++;
        if (out_data[chain] !== expected) begin
          chain_errors++;
          if (chain_errors <= 5)
            $display("ERROR chain %0d: bit %0d left as %b, %b expected, %0d ns",
                     chain, n - length[chain], out_data[chain], expected, longint'($realtime));
        end
      end
    end
    errors += chain_errors;
    $display("CHAIN %0d length %0d cycles %0d errors %0d", chain, length[chain], total, chain_errors);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int chain = 0; chain < 4; chain++)
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR no length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end

    for (int chain = 0; chain < 4; chain++)
      shift_chain(chain);

    $display("SCAN %s %0d bits checked, %0d errors", errors == 0 ? "PASS" : "FAIL", checked, errors);
    $finish;
  end

endmodule
