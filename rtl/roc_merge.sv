module roc_merge
  import roc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            in_valid,
  input  logic [4*HIT_BITS-1:0] in_hit,
  input  logic [4*TS_BITS-1:0]  in_key,
  input  logic [3:0]            in_inf,
  output logic [3:0]            in_ready,

  output logic                  out_valid,
  output logic [HIT_BITS-1:0]   out_hit,
  input  logic                  out_ready,

  output logic                  empty
);

  localparam int TS_LSB = HIT_BITS - TS_BITS;

  // lane keys, the hit timestamp while a hit waits
  logic [TS_BITS-1:0] lane_key [4];

  for (genvar l = 0; l < 4; l++) begin : g_key
    assign lane_key[l] = in_valid[l] ? in_hit[HIT_BITS*l+HIT_BITS-1 -: TS_BITS]
                                     : in_key[TS_BITS*l +: TS_BITS];
  end

  // level 1
  logic                low_valid;
  logic [HIT_BITS-1:0] low_hit;
  logic                low_inf;
  logic                low_ready;
  logic                high_valid;
  logic [HIT_BITS-1:0] high_hit;
  logic                high_inf;
  logic                high_ready;

  roc_merge_node u_node_ab (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_valid   (in_valid[0]),
    .a_hit     (in_hit[0 +: HIT_BITS]),
    .a_key     (lane_key[0]),
    .a_inf     (in_inf[0]),
    .a_ready   (in_ready[0]),
    .b_valid   (in_valid[1]),
    .b_hit     (in_hit[HIT_BITS +: HIT_BITS]),
    .b_key     (lane_key[1]),
    .b_inf     (in_inf[1]),
    .b_ready   (in_ready[1]),
    .out_valid (low_valid),
    .out_hit   (low_hit),
    .out_inf   (low_inf),
    .out_ready (low_ready)
  );

  roc_merge_node u_node_cd (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_valid   (in_valid[2]),
    .a_hit     (in_hit[2*HIT_BITS +: HIT_BITS]),
    .a_key     (lane_key[2]),
    .a_inf     (in_inf[2]),
    .a_ready   (in_ready[2]),
    .b_valid   (in_valid[3]),
    .b_hit     (in_hit[3*HIT_BITS +: HIT_BITS]),
    .b_key     (lane_key[3]),
    .b_inf     (in_inf[3]),
    .b_ready   (in_ready[3]),
    .out_valid (high_valid),
    .out_hit   (high_hit),
    .out_inf   (high_inf),
    .out_ready (high_ready)
  );

  // level 2, its register is the sorter output
  logic top_inf;

  roc_merge_node u_node_top (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_valid   (low_valid),
    .a_hit     (low_hit),
    .a_key     (low_hit[HIT_BITS-1:TS_LSB]),
    .a_inf     (low_inf),
    .a_ready   (low_ready),
    .b_valid   (high_valid),
    .b_hit     (high_hit),
    .b_key     (high_hit[HIT_BITS-1:TS_LSB]),
    .b_inf     (high_inf),
    .b_ready   (high_ready),
    .out_valid (out_valid),
    .out_hit   (out_hit),
    .out_inf   (top_inf),
    .out_ready (out_ready)
  );

  // an infinite placeholder at the top means that every lane had an infinite key, which a
  // lane keeps until the next run, so the sorter is drained and not only between two hits
  assign empty = ~low_valid & ~high_valid & ~out_valid & top_inf;

endmodule
