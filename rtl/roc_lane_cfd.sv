module roc_lane_cfd
  import roc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_open,

  input  logic [3:0]  fraction,
  input  logic [1:0]  offset,
  input  logic [79:0] cfg_ped,
  input  logic [79:0] cfg_thr,

  input  logic        word_valid,
  input  logic [9:0]  word_sample,
  input  logic [2:0]  word_channel,
  input  logic        word_clear,
  input  logic        word_update,
  input  logic [9:0]  delayed_sample,
  input  logic [23:0] store_counts,

  output logic        request,
  output logic [2:0]  request_channel,
  output logic [5:0]  request_fine,
  output logic        request_pileup,
  output logic [2:0]  request_count,
  output logic [3:0]  lead,

  output logic        busy
);

  localparam int W = WINDOW;

  // pedestal
  logic [9:0]         pedestal;
  logic signed [10:0] x_now;
  logic signed [10:0] x_delayed;

  assign pedestal  = cfg_ped[10*word_channel +: 10];
  assign x_now     = $signed({1'b0, word_sample}) - $signed({1'b0, pedestal});
  assign x_delayed = $signed({1'b0, delayed_sample}) - $signed({1'b0, pedestal});

  logic               s_valid;
  logic [2:0]         s_channel;
  logic               s_clear;
  logic               s_update;
  logic signed [10:0] s_x;
  logic signed [10:0] s_x_delayed;
  logic [9:0]         s_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid     <= 1'b0;
      s_channel   <= '0;
      s_clear     <= 1'b0;
      s_update    <= 1'b0;
      s_x         <= '0;
      s_x_delayed <= '0;
      s_threshold <= '0;
    end else begin
      s_valid     <= word_valid;
      s_channel   <= word_channel;
      s_clear     <= word_clear;
      s_update    <= word_update;
      s_x         <= x_now;
      s_x_delayed <= x_delayed;
      s_threshold <= cfg_thr[10*word_channel +: 10];
    end
  end

  // cfd signal and threshold
  logic signed [15:0] y;
  logic               above;

  assign y     = $signed({1'b0, fraction}) * s_x - (16'(s_x_delayed) <<< 4);
  assign above = $signed({s_x[10], s_x}) > $signed({2'b00, s_threshold});

  // channel state
  logic signed [15:0] y_last [8];
  logic [7:0]         armed;
  logic [7:0]         open;
  logic [7:0]         qualified;
  logic [7:0]         lobe;
  logic [7:0]         pileup;
  logic [2:0]         left [8];
  logic [5:0]         fine [8];

  logic signed [15:0] y_before;
  logic               negative;
  logic               was_negative;
  logic               crossing;
  logic               qualified_now;
  logic               replace;
  logic               pileup_now;
  logic               closing;
  logic               armed_next;

  assign y_before     = y_last[s_channel];
  assign negative     = y[15];
  assign was_negative = y_before[15];
  assign crossing     = s_update & ~was_negative & negative;

  // a candidate opened at n gathers a[m] while its negative lobe lasts
  assign qualified_now = qualified[s_channel] | (open[s_channel] & lobe[s_channel] & negative & above);
  assign replace       = crossing & ~(open[s_channel] & qualified_now);
  assign pileup_now    = crossing & open[s_channel] & qualified_now;
  assign closing       = s_update & open[s_channel] & ~replace & (left[s_channel] == 3'd1);

  always_comb begin
    armed_next = armed[s_channel];
    if (!negative) begin
      armed_next = was_negative ? above : (armed[s_channel] | above);
    end
  end

  // fine time written back by the divider, at least eight reads before the next sample
  logic       fine_done;
  logic [2:0] fine_channel;
  logic [5:0] fine_value;

  roc_lane_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (s_valid & replace),
    .start_channel (s_channel),
    .previous      (y_before[14:0]),
    .current       (y),
    .done          (fine_done),
    .done_channel  (fine_channel),
    .quotient      (fine_value)
  );

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic select;
    logic select_clk;
    logic fine_load;
    logic fine_clk;

    assign select    = s_valid && s_channel == 3'(c);
    assign fine_load = fine_done && fine_channel == 3'(c);

    roc_clock_gate u_gate      (.clk(clk), .en(select),    .test_en(gate_open), .gclk(select_clk));
    roc_clock_gate u_fine_gate (.clk(clk), .en(fine_load), .test_en(gate_open), .gclk(fine_clk));

    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        y_last[c]    <= '0;
        armed[c]     <= 1'b0;
        open[c]      <= 1'b0;
        qualified[c] <= 1'b0;
        lobe[c]      <= 1'b0;
        pileup[c]    <= 1'b0;
        left[c]      <= '0;
      end else begin
        y_last[c] <= y;
        if (s_clear) begin
          armed[c] <= 1'b0;
          open[c]  <= 1'b0;
        end else if (s_update) begin
          armed[c] <= armed_next;
          if (replace) begin
            open[c]      <= 1'b1;
            qualified[c] <= armed[c] | above;
            lobe[c]      <= 1'b1;
            pileup[c]    <= 1'b0;
            left[c]      <= 3'(W - 1) - 3'(offset);
          end else if (closing) begin
            open[c] <= 1'b0;
          end else if (open[c]) begin
            qualified[c] <= qualified_now;
            lobe[c]      <= lobe[c] & negative;
            pileup[c]    <= pileup[c] | pileup_now;
            left[c]      <= left[c] - 3'd1;
          end
        end
      end
    end

    always_ff @(posedge fine_clk or negedge rst_n) begin
      if (!rst_n) begin
        fine[c] <= '0;
      end else begin
        fine[c] <= fine_value;
      end
    end
  end

  // fit request when a qualified candidate reaches its window end
  assign request         = s_valid & closing & qualified_now;
  assign request_channel = s_channel;
  assign request_fine    = fine[s_channel];
  assign request_pileup  = pileup[s_channel] | pileup_now;
  assign request_count   = store_counts[3*s_channel +: 3];

  // Lead of the lane's watermark over complete_ts, the timestamp of a window that closes on
  // the last sample read by all eight channels. A candidate that is open and either
  // qualified or still in its negative lobe can become a hit with timestamp
  // complete_ts + left, and a crossing still to come has a timestamp of at least
  // complete_ts + W - P. While a sample is read channel by channel, the channels already
  // read show a left one lower, which only lowers the lead.
  always_comb begin
    lead = 4'(W) - 4'(offset);
    for (int c = 0; c < 8; c++) begin
      if (open[c] && (qualified[c] || lobe[c]) && 4'(left[c]) < lead) begin
        lead = 4'(left[c]);
      end
    end
  end

  assign busy = s_valid;

endmodule
