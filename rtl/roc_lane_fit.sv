module roc_lane_fit
  import roc_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gate_open,

  input  logic [79:0]         cfg_ped,
  input  logic [TS_BITS-1:0]  sample_time,
  input  logic [TS_BITS-1:0]  complete_ts,
  input  logic [3:0]          lead,

  input  logic                request,
  input  logic [2:0]          request_channel,
  input  logic [5:0]          request_fine,
  input  logic                request_pileup,
  input  logic [TS_BITS-1:0]  request_time,
  input  logic [2:0]          request_count,

  input  logic [23:0]         store_counts,
  output logic [2:0]          store_channel,
  output logic [3:0]          store_position,
  input  logic [9:0]          store_sample,

  output logic                tmpl_req,
  output logic [7:0]          tmpl_addr,
  input  logic [31:0]         tmpl_word,

  output logic                hit_valid,
  output logic [HIT_BITS-1:0] hit_data,

  output logic [TS_BITS-1:0]  watermark,
  output logic                overflow,
  output logic [1:0]          lost,
  output logic                busy
);

  localparam int W = WINDOW;

  // Two requests per channel can wait at W = 4 and 5 (windows two samples apart), one at
  // W >= 6, so the queue never overflows before a window would have left the store.
  localparam int QUEUE_DEPTH = (W >= 6) ? 8 : 16;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  // request queue: channel, fine time, pile-up, stamp, store count
  typedef struct packed {
    logic [2:0] channel;
    logic [5:0] fine;
    logic       pileup;
    logic [7:0] stamp;
    logic [2:0] count;
  } entry_t;

  entry_t                queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_fill;
  logic                  queue_empty;
  logic                  queue_full;
  entry_t                incoming;
  entry_t                source;

  assign queue_empty = queue_fill == '0;
  assign queue_full  = queue_fill == (QUEUE_BITS+1)'(QUEUE_DEPTH);
  assign incoming    = '{request_channel, request_fine, request_pileup, request_time[7:0], request_count};
  assign source      = queue_empty ? incoming : queue[queue_head];

  // fit register
  logic               fit_valid;
  logic [2:0]         fit_channel;
  logic [5:0]         fit_fine;
  logic               fit_pileup;
  logic [TS_BITS-1:0] fit_time;
  logic [2:0]         fit_count;
  logic [2:0]         fit_index;
  logic [2:0]         shifts;
  logic               stale;
  logic               fit_end;
  logic               fit_free;
  logic [2:0]         head_shifts;
  logic               head_stale;
  logic               take_queue;
  logic               take_request;
  logic               push;
  logic               pop;

  assign shifts   = store_counts[3*fit_channel +: 3] - fit_count;
  assign stale    = fit_valid & (fit_index == 3'd0) & shifts[2];
  assign fit_end  = fit_valid & (stale | fit_index == 3'(W - 1));
  assign fit_free = ~fit_valid | fit_end;

  // A window that has left the store while it waits is dropped from the queue head at once,
  // so that it never holds a place that a later window needs.
  assign head_shifts = store_counts[3*queue[queue_head].channel +: 3] - queue[queue_head].count;
  assign head_stale  = ~queue_empty & head_shifts[2];

  assign take_queue   = fit_free & ~queue_empty & ~head_stale;
  assign take_request = fit_free & queue_empty & request;
  assign pop          = take_queue | head_stale;
  assign push         = request & ~take_request & (~queue_full | pop);
  assign overflow     = request & ~take_request & queue_full & ~pop;
  assign lost         = 2'(stale) + 2'(head_stale);

  // a queued stamp holds bits [7:0] of the timestamp, less than 256 below the sample time
  logic [7:0]         stamp_age;
  logic [TS_BITS-1:0] head_time;
  logic [TS_BITS-1:0] source_time;

  assign stamp_age   = sample_time[7:0] - queue[queue_head].stamp;
  assign head_time   = sample_time - TS_BITS'(stamp_age);
  assign source_time = queue_empty ? request_time : head_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + QUEUE_BITS'(1);
      end
      if (pop) begin
        queue_head <= queue_head + QUEUE_BITS'(1);
      end
      if (push && !pop) begin
        queue_fill <= queue_fill + (QUEUE_BITS+1)'(1);
      end else if (pop && !push) begin
        queue_fill <= queue_fill - (QUEUE_BITS+1)'(1);
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;

    roc_clock_gate u_gate (
      .clk     (clk),
      .en      (push && queue_tail == QUEUE_BITS'(i)),
      .test_en (gate_open),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[i] <= '0;
      end else begin
        queue[i] <= incoming;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      fit_index <= '0;
    end else if (fit_free) begin
      fit_valid <= take_queue | take_request;
      fit_index <= '0;
    end else begin
      fit_index <= fit_index + 3'd1;
    end
  end

  logic fit_clk;

  roc_clock_gate u_fit_gate (.clk(clk), .en(take_queue | take_request), .test_en(gate_open), .gclk(fit_clk));

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_channel <= '0;
      fit_fine    <= '0;
      fit_pileup  <= 1'b0;
      fit_time    <= '0;
      fit_count   <= '0;
    end else begin
      fit_channel <= source.channel;
      fit_fine    <= source.fine;
      fit_pileup  <= source.pileup;
      fit_time    <= source_time;
      fit_count   <= source.count;
    end
  end

  // template and sample of window position j
  logic               issue;
  logic [3:0]         position;
  logic [9:0]         fit_pedestal;
  logic signed [10:0] x_read;

  assign issue        = fit_valid & ~stale;
  assign position     = 4'(W - 1) - 4'(fit_index) + 4'(shifts);
  assign fit_pedestal = cfg_ped[10*fit_channel +: 10];
  assign x_read       = $signed({1'b0, store_sample}) - $signed({1'b0, fit_pedestal});

  assign store_channel  = fit_channel;
  assign store_position = position;
  assign tmpl_req       = issue;
  assign tmpl_addr      = {fit_index, fit_fine[5:1]};

  // sample pipeline, two stages to meet the template read data
  logic               p1_valid;
  logic               p1_first;
  logic               p1_last;
  logic               p1_saturated;
  logic signed [10:0] p1_x;
  logic               p2_valid;
  logic               p2_first;
  logic               p2_last;
  logic               p2_saturated;
  logic signed [10:0] p2_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid     <= 1'b0;
      p1_first     <= 1'b0;
      p1_last      <= 1'b0;
      p1_saturated <= 1'b0;
      p1_x         <= '0;
      p2_valid     <= 1'b0;
      p2_first     <= 1'b0;
      p2_last      <= 1'b0;
      p2_saturated <= 1'b0;
      p2_x         <= '0;
    end else begin
      p1_valid     <= issue;
      p1_first     <= fit_index == 3'd0;
      p1_last      <= fit_index == 3'(W - 1);
      p1_saturated <= store_sample == 10'h3FF;
      p1_x         <= x_read;
      p2_valid     <= p1_valid;
      p2_first     <= p1_first;
      p2_last      <= p1_last;
      p2_saturated <= p1_saturated;
      p2_x         <= p1_x;
    end
  end

  // multiply, first stage: the weights split into a signed high and an unsigned low byte
  logic signed [15:0] weight_charge;
  logic signed [15:0] weight_time;

  assign weight_charge = tmpl_word[31:16];
  assign weight_time   = tmpl_word[15:0];

  logic               m_valid;
  logic               m_first;
  logic               m_last;
  logic               m_saturated;
  logic signed [18:0] m_charge_low;
  logic signed [17:0] m_charge_high;
  logic signed [18:0] m_time_low;
  logic signed [17:0] m_time_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid       <= 1'b0;
      m_first       <= 1'b0;
      m_last        <= 1'b0;
      m_saturated   <= 1'b0;
      m_charge_low  <= '0;
      m_charge_high <= '0;
      m_time_low    <= '0;
      m_time_high   <= '0;
    end else begin
      m_valid       <= p2_valid;
      m_first       <= p2_first;
      m_last        <= p2_last;
      m_saturated   <= p2_saturated;
      m_charge_low  <= $signed({1'b0, weight_charge[7:0]}) * p2_x;
      m_charge_high <= $signed(weight_charge[15:8]) * p2_x;
      m_time_low    <= $signed({1'b0, weight_time[7:0]}) * p2_x;
      m_time_high   <= $signed(weight_time[15:8]) * p2_x;
    end
  end

  // multiply, second stage, summed into the accumulators, which run free between fits
  logic signed [29:0] charge_sum;
  logic signed [29:0] time_sum;
  logic               saturated_sum;
  logic               sums_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_sum    <= '0;
      time_sum      <= '0;
      saturated_sum <= 1'b0;
      sums_done     <= 1'b0;
    end else begin
      sums_done     <= m_valid & m_last;
      charge_sum    <= (m_first ? 30'sd0 : charge_sum) + 30'(m_charge_low) + (30'(m_charge_high) <<< 8);
      time_sum      <= (m_first ? 30'sd0 : time_sum) + 30'(m_time_low) + (30'(m_time_high) <<< 8);
      saturated_sum <= (m_first ? 1'b0 : saturated_sum) | m_saturated;
    end
  end

  // request details wait here while the next fit already reads the template
  logic               info_valid;
  logic [2:0]         info_channel;
  logic [5:0]         info_fine;
  logic               info_pileup;
  logic [TS_BITS-1:0] info_time;

  logic info_load;
  logic info_clk;

  assign info_load = issue && fit_index == 3'(W - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
    end else if (info_load) begin
      info_valid <= 1'b1;
    end else if (sums_done) begin
      info_valid <= 1'b0;
    end
  end

  roc_clock_gate u_info_gate (.clk(clk), .en(info_load), .test_en(gate_open), .gclk(info_clk));

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_channel <= '0;
      info_fine    <= '0;
      info_pileup  <= 1'b0;
      info_time    <= '0;
    end else begin
      info_channel <= fit_channel;
      info_fine    <= fit_fine;
      info_pileup  <= fit_pileup;
      info_time    <= fit_time;
    end
  end

  // Time correction divide, radix 4. The first cycle takes |T|, 3Q and the charge from the
  // copies, then three digits follow. The quotient saturates at 64 in place of 255, which
  // gives the same fine time because a correction of 64 or more clamps it to 0 or 63.
  logic               div_valid;
  logic [1:0]         div_phase;
  logic [29:0]        div_remainder;
  logic [5:0]         div_low;
  logic [29:0]        div_divisor;
  logic [31:0]        div_triple;
  logic [3:0]         div_quotient;
  logic               div_overflow;
  logic               div_negative;
  logic               div_positive;
  logic [2:0]         div_channel;
  logic [5:0]         div_fine;
  logic               div_pileup;
  logic               div_saturated;
  logic [13:0]        div_charge;
  logic [TS_BITS-1:0] div_time;

  // prepare
  logic [29:0]        magnitude;
  logic signed [17:0] charge_rounded;
  logic [13:0]        charge_clamped;

  assign magnitude      = div_remainder[29] ? 30'(-$signed(div_remainder)) : div_remainder;
  assign charge_rounded = 18'(($signed(div_divisor) + 30'sd2048) >>> 12);

  always_comb begin
    if (charge_rounded < 0) begin
      charge_clamped = '0;
    end else if (charge_rounded > 18'sd16383) begin
      charge_clamped = 14'd16383;
    end else begin
      charge_clamped = 14'(charge_rounded);
    end
  end

  // digit
  logic [31:0] shifted;
  logic [32:0] minus_one;
  logic [32:0] minus_two;
  logic [32:0] minus_three;
  logic [1:0]  digit;
  logic [29:0] remainder_next;
  logic        overflow_now;

  assign shifted     = {div_remainder, div_low[5:4]};
  assign minus_one   = {1'b0, shifted} - {3'b000, div_divisor};
  assign minus_two   = {1'b0, shifted} - {2'b00, div_divisor, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, div_triple};

  // only the first digit can see a quotient of 64 or more, the remainder stays below Q after it
  assign overflow_now = div_remainder >= div_divisor;

  always_comb begin
    if (!minus_three[32]) begin
      digit          = 2'd3;
      remainder_next = minus_three[29:0];
    end else if (!minus_two[32]) begin
      digit          = 2'd2;
      remainder_next = minus_two[29:0];
    end else if (!minus_one[32]) begin
      digit          = 2'd1;
      remainder_next = minus_one[29:0];
    end else begin
      digit          = 2'd0;
      remainder_next = shifted[29:0];
    end
  end

  logic div_step;
  logic div_prepare;
  logic load_clk;
  logic step_clk;
  logic digit_clk;
  logic prepare_clk;

  assign div_step    = div_valid & ~sums_done;
  assign div_prepare = div_step & (div_phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_valid <= 1'b0;
    end else if (sums_done) begin
      div_valid <= 1'b1;
    end else if (div_valid && div_phase == 2'd3) begin
      div_valid <= 1'b0;
    end
  end

  // request details and divisor, taken when the sums are done
  roc_clock_gate u_load_gate (.clk(clk), .en(sums_done), .test_en(gate_open), .gclk(load_clk));

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_divisor   <= '0;
      div_channel   <= '0;
      div_fine      <= '0;
      div_pileup    <= 1'b0;
      div_saturated <= 1'b0;
      div_time      <= '0;
    end else begin
      div_divisor   <= charge_sum;
      div_channel   <= info_channel;
      div_fine      <= info_fine;
      div_pileup    <= info_pileup;
      div_saturated <= saturated_sum;
      div_time      <= info_time;
    end
  end

  // phase and remainder
  roc_clock_gate u_step_gate (.clk(clk), .en(sums_done | div_valid), .test_en(gate_open), .gclk(step_clk));

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_phase     <= '0;
      div_remainder <= '0;
    end else if (sums_done) begin
      div_phase     <= '0;
      div_remainder <= time_sum;
    end else begin
      div_phase     <= div_phase + 2'd1;
      div_remainder <= (div_phase == 2'd0) ? {6'd0, magnitude[29:6]} : remainder_next;
    end
  end

  // digits
  roc_clock_gate u_digit_gate (.clk(clk), .en(div_step), .test_en(gate_open), .gclk(digit_clk));

  always_ff @(posedge digit_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_low      <= '0;
      div_quotient <= '0;
      div_overflow <= 1'b0;
    end else if (div_phase == 2'd0) begin
      div_low      <= magnitude[5:0];
      div_quotient <= '0;
      div_overflow <= 1'b0;
    end else begin
      div_low      <= {div_low[3:0], 2'b00};
      div_quotient <= {div_quotient[1:0], digit};
      div_overflow <= div_overflow | overflow_now;
    end
  end

  // 3Q, signs and charge in the first cycle
  roc_clock_gate u_prepare_gate (.clk(clk), .en(div_prepare), .test_en(gate_open), .gclk(prepare_clk));

  always_ff @(posedge prepare_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_triple   <= '0;
      div_negative <= 1'b0;
      div_positive <= 1'b0;
      div_charge   <= '0;
    end else begin
      div_triple   <= {2'b00, div_divisor} + {1'b0, div_divisor, 1'b0};
      div_negative <= div_remainder[29];
      div_positive <= ~div_divisor[29] & (div_divisor != '0);
      div_charge   <= charge_clamped;
    end
  end

  // hit assembly in the last digit cycle
  logic [6:0]        correction;
  logic signed [7:0] corrected;
  logic [5:0]        fine_out;
  logic              assemble;

  assign assemble = div_valid & (div_phase == 2'd3);

  always_comb begin
    correction = div_overflow ? 7'd64 : {1'b0, div_quotient, digit};
    if (!div_positive) begin
      correction = '0;
    end
    corrected = div_negative ? $signed({2'b00, div_fine}) - $signed({1'b0, correction})
                             : $signed({2'b00, div_fine}) + $signed({1'b0, correction});
    if (corrected < 0) begin
      fine_out = '0;
    end else if (corrected > 8'sd63) begin
      fine_out = 6'd63;
    end else begin
      fine_out = 6'(corrected);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_data  <= '0;
    end else begin
      hit_valid <= assemble;
      hit_data  <= {div_time, fine_out, div_charge, LANE, div_channel, div_saturated, div_pileup, 1'b0};
    end
  end

  // write-side watermark, the oldest fit on its way or else the earliest open candidate or
  // crossing still to come, lead samples past complete_ts
  always_comb begin
    if (hit_valid) begin
      watermark = hit_data[HIT_BITS-1 -: TS_BITS];
    end else if (div_valid) begin
      watermark = div_time;
    end else if (info_valid) begin
      watermark = info_time;
    end else if (fit_valid) begin
      watermark = fit_time;
    end else if (!queue_empty) begin
      watermark = head_time;
    end else begin
      watermark = complete_ts + TS_BITS'(lead);
    end
  end

  assign busy = ~queue_empty | fit_valid | info_valid | div_valid | hit_valid;

endmodule
