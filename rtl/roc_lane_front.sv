module roc_lane_front
  import roc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_open,

  input  logic               run,
  input  logic               warm,
  input  logic               align,
  input  logic               drain,
  input  logic [TS_BITS-1:0] time_start,
  input  logic [1:0]         offset,

  input  logic               rx_valid,
  input  logic [10:0]        rx_data,
  output logic               rx_rd,

  output logic               frame_bit,
  output logic               aligned,
  output logic               timed_out,

  output logic               word_valid,
  output logic [9:0]         word_sample,
  output logic [2:0]         word_channel,
  output logic               word_clear,
  output logic               word_update,

  output logic [TS_BITS-1:0] sample_time,
  output logic [TS_BITS-1:0] stage_stamp,
  output logic [TS_BITS-1:0] complete_ts
);

  localparam int W = WINDOW;

  // the lane clock stops between runs, so a run is recognized by the first warm-up cycle
  logic warm_q;
  logic fresh;

  assign fresh = run & warm & ~warm_q;

  assign rx_rd = rx_valid & run & ~drain;

  logic frame_read;
  logic word_frame;

  assign frame_read = rx_rd & rx_data[10];

  // frame bit seen by the readout control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_q    <= 1'b0;
      frame_bit <= 1'b0;
    end else begin
      warm_q    <= warm;
      frame_bit <= frame_read & ~warm;
    end
  end

  // timeout and alignment state
  logic       aligned_q;
  logic       timed_q;
  logic       seen;
  logic [4:0] quiet;
  logic       seeking;
  logic [2:0] seek_left;
  logic       past_match;
  logic       align_now;
  logic       seek_expired;
  logic       quiet_expired;

  // quiet counts cycles since the word register last held a frame bit, which at the align
  // pulse (two cycles after the reference read) maps the read window c0-6..c0+1 to 0..7
  assign past_match    = seen && quiet <= 5'(ALIGN_WINDOW + 1);
  assign align_now     = ~aligned_q & ~timed_q & ((align & past_match) | (seeking & word_valid & word_frame));
  assign seek_expired  = seeking & ~(word_valid & word_frame) & (seek_left == 3'd1);
  assign quiet_expired = ~drain & ~frame_read & (quiet == 5'(TIMEOUT_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
      timed_q   <= 1'b0;
      seen      <= 1'b0;
      quiet     <= '0;
      seeking   <= 1'b0;
      seek_left <= '0;
    end else if (fresh) begin
      aligned_q <= 1'b0;
      timed_q   <= 1'b0;
      seen      <= frame_read;
      quiet     <= frame_read ? 5'd0 : 5'd1;
      seeking   <= 1'b0;
      seek_left <= '0;
    end else if (run) begin
      if (frame_read) begin
        seen  <= 1'b1;
        quiet <= '0;
      end else if (!drain && !timed_q) begin
        quiet <= quiet + 5'd1;
      end

      if (align_now) begin
        aligned_q <= 1'b1;
        seeking   <= 1'b0;
      end else if (align && !aligned_q && !timed_q && !seeking) begin
        seeking   <= 1'b1;
        seek_left <= 3'(ALIGN_WINDOW - 1);
      end else if (seeking) begin
        seek_left <= seek_left - 3'd1;
        if (seek_expired) begin
          seeking <= 1'b0;
        end
      end

      if (quiet_expired || seek_expired) begin
        timed_q <= 1'b1;
      end
    end
  end

  assign aligned   = run & aligned_q & ~fresh;
  assign timed_out = run & timed_q & ~fresh;

  // sample time and frames since S, saturating at 4
  logic [2:0]         age;
  logic [2:0]         age_base;
  logic [2:0]         age_next;
  logic               live_next;

  logic [TS_BITS-1:0] time_aligned;

  assign time_aligned = frame_read ? time_start + TS_BITS'(1) : time_start;

  assign age_base  = align_now ? 3'd0 : age;
  assign age_next  = (frame_read && age_base != 3'd4) ? age_base + 3'd1 : age_base;
  assign live_next = (aligned_q | align_now) & ~timed_q & ~fresh;

  logic time_clk;

  roc_clock_gate u_time_gate (.clk(clk), .en(run & (align_now | frame_read)), .test_en(gate_open), .gclk(time_clk));

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_time <= '0;
      age         <= '0;
    end else begin
      sample_time <= align_now ? time_aligned : sample_time + TS_BITS'(1);
      age         <= age_next;
    end
  end

  // word register
  logic word_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_frame   <= 1'b0;
      word_sample  <= '0;
      word_channel <= '0;
      word_live    <= 1'b0;
      word_clear   <= 1'b0;
      word_update  <= 1'b0;
    end else begin
      word_valid  <= rx_rd;
      word_frame  <= rx_data[10];
      word_sample <= rx_data[9:0];
      word_live   <= live_next;
      word_clear  <= live_next & (age_next == 3'd3);
      word_update <= live_next & (age_next == 3'd4);
      if (rx_rd) begin
        word_channel <= rx_data[10] ? 3'd0 : (word_channel == 3'd7 ? 3'd7 : word_channel + 3'd1);
      end
    end
  end

  // The word one stage behind the word register belongs to the frame before it when the
  // word register holds a new frame bit. stage_stamp is the time of that word less W - P,
  // which is the timestamp of a window that closes on it. complete_ts moves only after
  // that stage, so a window that closes on channel 7 is already a fit request when the
  // watermark passes it.
  logic       last_stage;
  logic [4:0] stage_shift;

  assign stage_shift = 5'(offset) - 5'(W) - 5'(word_valid & word_frame);
  assign stage_stamp = sample_time + {{(TS_BITS-5){stage_shift[4]}}, stage_shift};

  logic complete_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_stage <= 1'b0;
    end else begin
      last_stage <= word_valid & word_live & (word_channel == 3'd7);
    end
  end

  roc_clock_gate u_complete_gate (.clk(clk), .en(align_now | last_stage), .test_en(gate_open), .gclk(complete_clk));

  always_ff @(posedge complete_clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_ts <= '0;
    end else begin
      complete_ts <= align_now ? time_start - TS_BITS'(W + 1) + TS_BITS'(offset) : stage_stamp;
    end
  end

endmodule
