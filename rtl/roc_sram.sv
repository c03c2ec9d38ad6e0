module roc_sram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_open,

  input  logic             req,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  input  logic             bist_en,
  input  logic             bist_act,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_bg,
  input  logic             bist_val,
  input  logic             bist_clear,
  output logic             fail
);

  // bist bus register
  logic       bist_en_q;
  logic       bist_act_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_bg_q;
  logic       bist_val_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 1'b0;
      bist_act_q  <= 1'b0;
      bist_we_q   <= 1'b0;
      bist_addr_q <= 8'd0;
      bist_bg_q   <= 1'b0;
      bist_val_q  <= 1'b0;
    end else begin
      bist_en_q   <= bist_en;
      bist_act_q  <= bist_act;
      bist_we_q   <= bist_we;
      bist_addr_q <= bist_addr;
      bist_bg_q   <= bist_bg;
      bist_val_q  <= bist_val;
    end
  end

  // march pattern, checkerboard bit i is (i + addr) mod 2
  function automatic logic [WIDTH-1:0] pattern(input logic bg, input logic val, input logic addr_lsb);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++) begin
      word[i] = bg ? ((i[0] ^ addr_lsb) ^ val) : val;
    end
    return word;
  endfunction

  // macro
  logic [WIDTH-1:0] dout;

  localparam logic [WIDTH-1:0] ONES = '1;

  if (WIDTH == 32) begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
      .A_CLK       (clk),
      .A_MEN       (req),
      .A_WEN       (req & we),
      .A_REN       (req & ~we),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (ONES),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (bist_act_q),
      .A_BIST_WEN  (bist_act_q & bist_we_q),
      .A_BIST_REN  (bist_act_q & ~bist_we_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (pattern(bist_bg_q, bist_val_q, bist_addr_q[0])),
      .A_BIST_BM   (ONES)
    );
  end else if (WIDTH == 48) begin : g_macro
    RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
      .A_CLK       (clk),
      .A_MEN       (req),
      .A_WEN       (req & we),
      .A_REN       (req & ~we),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (ONES),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (bist_act_q),
      .A_BIST_WEN  (bist_act_q & bist_we_q),
      .A_BIST_REN  (bist_act_q & ~bist_we_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (pattern(bist_bg_q, bist_val_q, bist_addr_q[0])),
      .A_BIST_BM   (ONES)
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
      .A_CLK       (clk),
      .A_MEN       (req),
      .A_WEN       (req & we),
      .A_REN       (req & ~we),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (ONES),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (bist_act_q),
      .A_BIST_WEN  (bist_act_q & bist_we_q),
      .A_BIST_REN  (bist_act_q & ~bist_we_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (pattern(bist_bg_q, bist_val_q, bist_addr_q[0])),
      .A_BIST_BM   (ONES)
    );
  end

  // read register, loaded only in the cycle after a read
  logic read_issued;
  logic read_q;

  assign read_issued = bist_en_q ? (bist_act_q & ~bist_we_q) : (req & ~we);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_issued;
    end
  end

  logic read_clk;

  roc_clock_gate u_read_gate (.clk(clk), .en(read_q), .test_en(gate_open), .gclk(read_clk));

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // expected data follows the read to the read register
  logic [1:0] check_q;
  logic [1:0] bg_q;
  logic [1:0] val_q;
  logic [1:0] lsb_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 2'b00;
      bg_q    <= 2'b00;
      val_q   <= 2'b00;
      lsb_q   <= 2'b00;
    end else begin
      check_q <= {check_q[0], bist_en_q & bist_act_q & ~bist_we_q};
      bg_q    <= {bg_q[0], bist_bg_q};
      val_q   <= {val_q[0], bist_val_q};
      lsb_q   <= {lsb_q[0], bist_addr_q[0]};
    end
  end

  // sticky compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (check_q[1] && rdata != pattern(bg_q[1], val_q[1], lsb_q[1])) begin
      fail <= 1'b1;
    end
  end

endmodule
