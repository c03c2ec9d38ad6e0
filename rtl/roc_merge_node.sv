module roc_merge_node
  import roc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                a_valid,
  input  logic [HIT_BITS-1:0] a_hit,
  input  logic [TS_BITS-1:0]  a_key,
  input  logic                a_inf,
  output logic                a_ready,

  input  logic                b_valid,
  input  logic [HIT_BITS-1:0] b_hit,
  input  logic [TS_BITS-1:0]  b_key,
  input  logic                b_inf,
  output logic                b_ready,

  output logic                out_valid,
  output logic [HIT_BITS-1:0] out_hit,
  output logic                out_inf,
  input  logic                out_ready
);

  // a key is the timestamp of the hit while one is valid, else the placeholder, and
  // the infinite flag counts only while no hit is valid
  localparam int TS_LSB = HIT_BITS - TS_BITS;

  logic                a_open;
  logic                b_open;
  logic [TS_BITS-1:0]  difference;
  logic                a_first;
  logic                b_first;
  logic                take_a;
  logic                take_b;
  logic [TS_BITS-1:0]  min_key;
  logic                load;

  assign a_open = ~a_valid & a_inf;
  assign b_open = ~b_valid & b_inf;

  // modulo 2^20 compare, a is not later than b when (b - a) mod 2^20 < 2^19
  assign difference = b_key - a_key;
  assign a_first    = ~difference[TS_BITS-1];
  assign b_first    = difference[TS_BITS-1] | (difference == '0);

  assign take_a = a_valid & (b_open | a_first);
  assign take_b = ~take_a & b_valid & (a_open | b_first);

  always_comb begin
    if (a_open) begin
      min_key = b_key;
    end else if (b_open) begin
      min_key = a_key;
    end else if (a_first) begin
      min_key = a_key;
    end else begin
      min_key = b_key;
    end
  end

  // a placeholder in the register is replaced every cycle, a hit only when taken
  assign load    = ~out_valid | out_ready;
  assign a_ready = take_a & load;
  assign b_ready = take_b & load;

  // the timestamp field of the register carries the key
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_inf   <= 1'b1;
      out_hit   <= '0;
    end else if (load) begin
      out_valid <= take_a | take_b;
      out_inf   <= ~take_a & ~take_b & a_open & b_open;
      out_hit   <= {min_key, take_a ? a_hit[TS_LSB-1:0] : b_hit[TS_LSB-1:0]};
    end
  end

endmodule
