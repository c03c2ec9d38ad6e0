module roc_rx (
  input  logic        adc_clk,
  input  logic        rst_pad_n,
  input  logic        test_mode,
  input  logic [9:0]  adc_data,
  input  logic        adc_frame,
  input  logic        wr_en,
  input  logic        rx_reset,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [10:0] rd_data
);

  function automatic logic [3:0] to_gray(input logic [3:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // receiver reset holds both sides asynchronously, except in scan
  logic hold_n;

  assign hold_n = ~rx_reset | test_mode;

  // write side reset
  logic wr_src_n;
  logic wr_rst_n;

  assign wr_src_n = rst_pad_n & hold_n;

  roc_reset_sync u_wr_rst_sync (
    .clk       (adc_clk),
    .rst_n     (wr_src_n),
    .test_mode (test_mode),
    .rst_n_out (wr_rst_n)
  );

  // write gate
  logic wr_en_adc;
  logic wr_clk;

  roc_sync u_wr_en_sync (
    .clk   (adc_clk),
    .rst_n (wr_rst_n),
    .d     (wr_en),
    .q     (wr_en_adc)
  );

  roc_clock_gate u_wr_gate (
    .clk     (adc_clk),
    .en      (wr_en_adc),
    .test_en (test_mode),
    .gclk    (wr_clk)
  );

  // input capture on the free adc clock, so that the word written at the
  // first edge after the gate opens is the current sample
  logic [10:0] capture;

  always_ff @(posedge adc_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      capture <= 11'd0;
    end else begin
      capture <= {adc_frame, adc_data};
    end
  end

  // pointers and storage
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_gray_sync;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_gray_sync;
  logic [10:0] mem [8];
  logic        full;

  // write side

  roc_sync #(.WIDTH(4)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (!full) begin
      wr_bin  <= wr_bin + 4'd1;
      wr_gray <= to_gray(wr_bin + 4'd1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        mem[i] <= 11'd0;
      end
    end else if (!full) begin
      mem[wr_bin[2:0]] <= capture;
    end
  end

  // the read side has a synchronizer of its own, so that the receiver reset
  // bit and the core reset cannot meet as a glitch at the pointers' resets
  logic rd_src_n;
  logic rd_rst_n;

  assign rd_src_n = rst_n & hold_n;

  roc_reset_sync u_rd_rst_sync (
    .clk       (clk),
    .rst_n     (rd_src_n),
    .test_mode (test_mode),
    .rst_n_out (rd_rst_n)
  );

  roc_sync #(.WIDTH(4)) u_wr_ptr_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_valid = rd_gray != wr_gray_sync;
  assign rd_data  = mem[rd_bin[2:0]];

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_en && rd_valid) begin
      rd_bin  <= rd_bin + 4'd1;
      rd_gray <= to_gray(rd_bin + 4'd1);
    end
  end

endmodule
