module roc_lane
  import roc_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gate_open,

  // configuration, static while readout runs
  input  logic [3:0]          cfg_f,
  input  logic [1:0]          cfg_d,
  input  logic [1:0]          cfg_p,
  input  logic [79:0]         cfg_ped,
  input  logic [79:0]         cfg_thr,
  input  logic [TS_BITS-1:0]  time_start,

  // readout control
  input  logic                run,
  input  logic                warm,
  input  logic                align,
  input  logic                drain,
  output logic                frame_bit,
  output logic                aligned,
  output logic                timed_out,
  output logic                in_sort,
  output logic                flushed,

  // receiver fifo
  input  logic                rx_valid,
  input  logic [10:0]         rx_data,
  output logic                rx_rd,

  // template access over spi
  input  logic                tmpl_sel,
  input  logic                tmpl_strobe,
  input  logic                tmpl_we,
  input  logic [7:0]          tmpl_addr,
  input  logic [31:0]         tmpl_wdata,
  output logic [31:0]         tmpl_rdata,

  // hit stream to the sorter
  output logic                hit_valid,
  output logic [HIT_BITS-1:0] hit_data,
  input  logic                hit_ready,
  output logic [TS_BITS-1:0]  wm,
  output logic                wm_inf,
  output logic [TS_BITS-1:0]  complete_ts,
  output logic                drop,

  // bist
  input  logic                bist_en,
  input  logic                bist_act,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_bg,
  input  logic                bist_val,
  input  logic                bist_clear,
  input  logic                bist_end,
  output logic [1:0]          bist_fail
);

  localparam int W = WINDOW;

  // register values that are taken as others
  logic [1:0] delay;
  logic [1:0] offset;

  assign delay  = (cfg_d == 2'd0) ? 2'd1 : cfg_d;
  assign offset = (cfg_p == 2'd3) ? 2'd2 : cfg_p;

  // read side, sample time, alignment
  logic               word_valid;
  logic [9:0]         word_sample;
  logic [2:0]         word_channel;
  logic               word_clear;
  logic               word_update;
  logic [TS_BITS-1:0] sample_time;
  logic [TS_BITS-1:0] stage_stamp;

  roc_lane_front u_front (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_open    (gate_open),
    .run          (run),
    .warm         (warm),
    .align        (align),
    .drain        (drain),
    .time_start   (time_start),
    .offset       (offset),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_rd        (rx_rd),
    .frame_bit    (frame_bit),
    .aligned      (aligned),
    .timed_out    (timed_out),
    .word_valid   (word_valid),
    .word_sample  (word_sample),
    .word_channel (word_channel),
    .word_clear   (word_clear),
    .word_update  (word_update),
    .sample_time  (sample_time),
    .stage_stamp  (stage_stamp),
    .complete_ts  (complete_ts)
  );

  // window store
  logic [9:0]  delayed_sample;
  logic [2:0]  store_channel;
  logic [3:0]  store_position;
  logic [9:0]  store_sample;
  logic [23:0] store_counts;

  roc_lane_store #(.DEPTH(W + 3)) u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_open     (gate_open),
    .write         (word_valid),
    .write_channel (word_channel),
    .write_sample  (word_sample),
    .cfd_channel   (word_channel),
    .cfd_delay     (delay),
    .cfd_sample    (delayed_sample),
    .fit_channel   (store_channel),
    .fit_position  (store_position),
    .fit_sample    (store_sample),
    .counts        (store_counts)
  );

  // pedestal, cfd, arming, candidates
  logic       request;
  logic [2:0] request_channel;
  logic [5:0] request_fine;
  logic       request_pileup;
  logic [2:0] request_count;
  logic [3:0] lead;
  logic       cfd_busy;

  roc_lane_cfd u_cfd (
    .clk             (clk),
    .rst_n           (rst_n),
    .gate_open       (gate_open),
    .fraction        (cfg_f),
    .offset          (offset),
    .cfg_ped         (cfg_ped),
    .cfg_thr         (cfg_thr),
    .word_valid      (word_valid),
    .word_sample     (word_sample),
    .word_channel    (word_channel),
    .word_clear      (word_clear),
    .word_update     (word_update),
    .delayed_sample  (delayed_sample),
    .store_counts    (store_counts),
    .request         (request),
    .request_channel (request_channel),
    .request_fine    (request_fine),
    .request_pileup  (request_pileup),
    .request_count   (request_count),
    .lead            (lead),
    .busy            (cfd_busy)
  );

  // template memory, shared with spi while readout is off
  logic                fit_tmpl_req;
  logic [7:0]          fit_tmpl_addr;
  logic                tmpl_req;
  logic [7:0]          tmpl_mem_addr;
  logic                tmpl_mem_we;
  logic                tmpl_fail;

  assign tmpl_req      = tmpl_sel ? tmpl_strobe : fit_tmpl_req;
  assign tmpl_mem_we   = tmpl_sel & tmpl_we;
  assign tmpl_mem_addr = tmpl_sel ? tmpl_addr : fit_tmpl_addr;

  roc_sram #(.WIDTH(32)) u_tmpl (
    .clk        (clk),
    .rst_n      (rst_n),
    .gate_open  (gate_open),
    .req        (tmpl_req),
    .we         (tmpl_mem_we),
    .addr       (tmpl_mem_addr),
    .wdata      (tmpl_wdata),
    .rdata      (tmpl_rdata),
    .bist_en    (bist_en),
    .bist_act   (bist_act),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_val   (bist_val),
    .bist_clear (bist_clear),
    .fail       (tmpl_fail)
  );

  // pulse fit
  logic                fit_hit_valid;
  logic [HIT_BITS-1:0] fit_hit_data;
  logic [TS_BITS-1:0]  watermark;
  logic                overflow;
  logic [1:0]          lost;
  logic                fit_busy;

  roc_lane_fit #(.LANE(LANE)) u_fit (
    .clk             (clk),
    .rst_n           (rst_n),
    .gate_open       (gate_open),
    .cfg_ped         (cfg_ped),
    .sample_time     (sample_time),
    .complete_ts     (complete_ts),
    .lead            (lead),
    .request         (request),
    .request_channel (request_channel),
    .request_fine    (request_fine),
    .request_pileup  (request_pileup),
    .request_time    (stage_stamp),
    .request_count   (request_count),
    .store_counts    (store_counts),
    .store_channel   (store_channel),
    .store_position  (store_position),
    .store_sample    (store_sample),
    .tmpl_req        (fit_tmpl_req),
    .tmpl_addr       (fit_tmpl_addr),
    .tmpl_word       (tmpl_rdata),
    .hit_valid       (fit_hit_valid),
    .hit_data        (fit_hit_data),
    .watermark       (watermark),
    .overflow        (overflow),
    .lost            (lost),
    .busy            (fit_busy)
  );

  // lane state for the readout control and the sorter
  assign flushed = ~word_valid & ~cfd_busy & ~fit_busy;
  assign in_sort = run & aligned & ~timed_out & ~(drain & flushed);

  // hit buffer
  logic                buffer_req;
  logic                buffer_we;
  logic [7:0]          buffer_addr;
  logic [HIT_BITS-1:0] buffer_wdata;
  logic [HIT_BITS-1:0] buffer_rdata;
  logic                hitbuf_fail;
  logic                full_drop;

  roc_lane_hits u_hits (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_open    (gate_open),
    .clear        (bist_end),
    .write_valid  (fit_hit_valid),
    .write_data   (fit_hit_data),
    .watermark    (watermark),
    .complete_ts  (complete_ts),
    .in_sort      (in_sort),
    .flushed      (flushed),
    .buffer_req   (buffer_req),
    .buffer_we    (buffer_we),
    .buffer_addr  (buffer_addr),
    .buffer_wdata (buffer_wdata),
    .buffer_rdata (buffer_rdata),
    .hit_valid    (hit_valid),
    .hit_data     (hit_data),
    .hit_ready    (hit_ready),
    .wm           (wm),
    .wm_inf       (wm_inf),
    .full_drop    (full_drop)
  );

  roc_sram #(.WIDTH(48)) u_hitbuf (
    .clk        (clk),
    .rst_n      (rst_n),
    .gate_open  (gate_open),
    .req        (buffer_req),
    .we         (buffer_we),
    .addr       (buffer_addr),
    .wdata      (buffer_wdata),
    .rdata      (buffer_rdata),
    .bist_en    (bist_en),
    .bist_act   (bist_act),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_val   (bist_val),
    .bist_clear (bist_clear),
    .fail       (hitbuf_fail)
  );

  assign bist_fail = {hitbuf_fail, tmpl_fail};

  // Up to four hits can be dropped in one cycle (queue full, two windows lost, buffer full),
  // so they are counted here and sent as one pulse per cycle.
  logic [2:0] drops_now;
  logic [3:0] drops_waiting;
  logic [3:0] drops_total;

  assign drops_now   = 3'(overflow) + 3'(lost) + 3'(full_drop);
  assign drops_total = drops_waiting + 4'(drops_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop          <= 1'b0;
      drops_waiting <= '0;
    end else begin
      drop          <= drops_total != '0;
      drops_waiting <= (drops_total != '0) ? drops_total - 4'd1 : '0;
    end
  end

endmodule
