module roc_lane_store #(
  parameter int DEPTH = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_open,

  input  logic        write,
  input  logic [2:0]  write_channel,
  input  logic [9:0]  write_sample,

  input  logic [2:0]  cfd_channel,
  input  logic [1:0]  cfd_delay,
  output logic [9:0]  cfd_sample,

  input  logic [2:0]  fit_channel,
  input  logic [3:0]  fit_position,
  output logic [9:0]  fit_sample,

  output logic [23:0] counts
);

  // position 0 holds the newest sample of a channel
  logic [9:0] samples [8][DEPTH];

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic shift;
    logic shift_clk;

    assign shift = write && write_channel == 3'(c);

    roc_clock_gate u_gate (.clk(clk), .en(shift), .test_en(gate_open), .gclk(shift_clk));

    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int p = 0; p < DEPTH; p++) begin
          samples[c][p] <= '0;
        end
        counts[3*c +: 3] <= '0;
      end else begin
        samples[c][0] <= write_sample;
        for (int p = 1; p < DEPTH; p++) begin
          samples[c][p] <= samples[c][p-1];
        end
        counts[3*c +: 3] <= counts[3*c +: 3] + 3'd1;
      end
    end
  end

  // delayed sample for the cfd, read before the current word shifts in
  logic [3:0] delay_position;

  assign delay_position = 4'(cfd_delay) - 4'd1;
  assign cfd_sample     = samples[cfd_channel][delay_position];

  always_comb begin
    fit_sample = '0;
    for (int p = 0; p < DEPTH; p++) begin
      if (fit_position == 4'(p)) begin
        fit_sample = samples[fit_channel][p];
      end
    end
  end

endmodule
