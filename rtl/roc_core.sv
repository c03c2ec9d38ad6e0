module roc_core
  import roc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  (* keep *)
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  adc_clk,
  input  logic [3:0]  adc_frame,
  input  logic [39:0] adc_data,

  output logic        spi_miso,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        out_clk,
  output logic        out_valid,
  output logic [11:0] out_data,
  output logic [3:0]  scan_out
);

  // clocks and resets
  logic       clk_free;
  logic [3:0] clk_lane;
  logic       clk_back;
  logic [3:0] adc_clk_int;
  logic       core_rst_n;
  logic       gate_open;
  logic [3:0] lane_clk_en;
  logic       back_clk_en;

  roc_clkrst u_clkrst (
    .clk_pad     (clk),
    .rst_pad_n   (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .adc_clk_pad (adc_clk),
    .lane_clk_en (lane_clk_en),
    .back_clk_en (back_clk_en),
    .clk         (clk_free),
    .clk_lane    (clk_lane),
    .clk_back    (clk_back),
    .adc_clk     (adc_clk_int),
    .rst_n       (core_rst_n),
    .gate_open   (gate_open)
  );

  // spi bus
  logic        bus_wr;
  logic        bus_rd;
  logic [14:0] bus_addr;
  logic [15:0] bus_wdata;
  logic [15:0] bus_rdata;
  logic        bus_rvalid;

  roc_spi u_spi (
    .clk        (clk_free),
    .rst_n      (core_rst_n),
    .gate_open  (gate_open),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .bus_wr     (bus_wr),
    .bus_rd     (bus_rd),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_rdata  (bus_rdata),
    .bus_rvalid (bus_rvalid)
  );

  // registers
  logic               readout_en;
  logic [3:0]         lane_en;
  logic [3:0]         frame_k;
  logic [TS_BITS-1:0] time_start;
  logic [3:0]         rx_reset;
  logic               bist_start;
  logic [15:0]        cfg_f;
  logic [7:0]         cfg_d;
  logic [7:0]         cfg_p;
  logic [319:0]       cfg_ped;
  logic [319:0]       cfg_thr;
  logic [3:0]         tmpl_sel;
  logic               tmpl_strobe;
  logic               tmpl_we;
  logic [7:0]         tmpl_addr;
  logic [31:0]        tmpl_wdata;
  logic [127:0]       tmpl_rdata;

  logic        running;
  logic        busy;
  logic        bist_running;
  logic        bist_fail_any;
  logic [9:0]  macro_fail;
  logic [3:0]  in_sort;
  logic [3:0]  timed_out;
  logic [15:0] dropped_total;
  logic [15:0] frames_sent;

  roc_regs u_regs (
    .clk           (clk_free),
    .rst_n         (core_rst_n),
    .gate_open     (gate_open),
    .bus_wr        (bus_wr),
    .bus_rd        (bus_rd),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_rdata     (bus_rdata),
    .bus_rvalid    (bus_rvalid),
    .running       (running),
    .busy          (busy),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_fail_any (bist_fail_any),
    .bist_fail     (macro_fail),
    .in_sort       (in_sort),
    .timed_out     (timed_out),
    .dropped_total (dropped_total),
    .frames_sent   (frames_sent),
    .readout_en    (readout_en),
    .lane_en       (lane_en),
    .frame_k       (frame_k),
    .time_start    (time_start),
    .rx_reset      (rx_reset),
    .bist_start    (bist_start),
    .cfg_f         (cfg_f),
    .cfg_d         (cfg_d),
    .cfg_p         (cfg_p),
    .cfg_ped       (cfg_ped),
    .cfg_thr       (cfg_thr),
    .tmpl_sel      (tmpl_sel),
    .tmpl_strobe   (tmpl_strobe),
    .tmpl_we       (tmpl_we),
    .tmpl_addr     (tmpl_addr),
    .tmpl_wdata    (tmpl_wdata),
    .tmpl_rdata    (tmpl_rdata)
  );

  // memory bist
  logic       bist_end;
  logic       bist_en;
  logic       bist_act;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_bg;
  logic       bist_val;
  logic       bist_clear;
  logic [7:0] lane_bist_fail;
  logic [1:0] ring_bist_fail;

  assign macro_fail = {ring_bist_fail,
                       lane_bist_fail[7], lane_bist_fail[5], lane_bist_fail[3], lane_bist_fail[1],
                       lane_bist_fail[6], lane_bist_fail[4], lane_bist_fail[2], lane_bist_fail[0]};

  roc_bist u_bist (
    .clk        (clk_free),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .fail       (macro_fail),
    .running    (bist_running),
    .done       (bist_done),
    .fail_any   (bist_fail_any),
    .bist_end   (bist_end),
    .bist_en    (bist_en),
    .bist_act   (bist_act),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_val   (bist_val),
    .bist_clear (bist_clear)
  );

  assign bist_fail = bist_fail_any;

  // readout control
  logic [3:0] run;
  logic       warm;
  logic       align;
  logic       drain;
  logic       started;
  logic [3:0] frame_bit;
  logic [3:0] aligned;
  logic [3:0] flushed;
  logic [3:0] run_clk_en;
  logic       drain_done;

  roc_readout u_readout (
    .clk         (clk_free),
    .rst_n       (core_rst_n),
    .readout_en  (readout_en),
    .lane_en     (lane_en),
    .frame_bit   (frame_bit),
    .aligned     (aligned),
    .timed_out   (timed_out),
    .flushed     (flushed),
    .drain_done  (drain_done),
    .run         (run),
    .warm        (warm),
    .align       (align),
    .drain       (drain),
    .running     (running),
    .busy        (busy),
    .started     (started),
    .lane_clk_en (run_clk_en)
  );

  // bist_end keeps the gates open for the cycle that clears the hit buffer
  // and ring pointers
  assign lane_clk_en = run_clk_en | tmpl_sel | {4{bist_running | bist_end}};
  assign back_clk_en = running | busy | bist_running | bist_end;

  // receiver write enables, registered for the synchronizers
  logic [3:0] rx_wr_en;

  always_ff @(posedge clk_free or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_wr_en <= 4'd0;
    end else begin
      rx_wr_en <= run;
    end
  end

  // receivers and lanes
  logic [3:0]            rx_valid;
  logic [43:0]           rx_data;
  logic [3:0]            rx_rd;
  logic [3:0]            hit_valid;
  logic [4*HIT_BITS-1:0] hit_data;
  logic [3:0]            hit_ready;
  logic [4*TS_BITS-1:0]  wm;
  logic [3:0]            wm_inf;
  logic [4*TS_BITS-1:0]  complete_ts;
  logic [3:0]            drop;

  roc_rx u_rx_a (
    .adc_clk   (adc_clk_int[0]),
    .rst_pad_n (rst_n),
    .test_mode (test_mode),
    .adc_data  (adc_data[9:0]),
    .adc_frame (adc_frame[0]),
    .wr_en     (rx_wr_en[0]),
    .rx_reset  (rx_reset[0]),
    .clk       (clk_lane[0]),
    .rst_n     (core_rst_n),
    .rd_en     (rx_rd[0]),
    .rd_valid  (rx_valid[0]),
    .rd_data   (rx_data[10:0])
  );

  roc_rx u_rx_b (
    .adc_clk   (adc_clk_int[1]),
    .rst_pad_n (rst_n),
    .test_mode (test_mode),
    .adc_data  (adc_data[19:10]),
    .adc_frame (adc_frame[1]),
    .wr_en     (rx_wr_en[1]),
    .rx_reset  (rx_reset[1]),
    .clk       (clk_lane[1]),
    .rst_n     (core_rst_n),
    .rd_en     (rx_rd[1]),
    .rd_valid  (rx_valid[1]),
    .rd_data   (rx_data[21:11])
  );

  roc_rx u_rx_c (
    .adc_clk   (adc_clk_int[2]),
    .rst_pad_n (rst_n),
    .test_mode (test_mode),
    .adc_data  (adc_data[29:20]),
    .adc_frame (adc_frame[2]),
    .wr_en     (rx_wr_en[2]),
    .rx_reset  (rx_reset[2]),
    .clk       (clk_lane[2]),
    .rst_n     (core_rst_n),
    .rd_en     (rx_rd[2]),
    .rd_valid  (rx_valid[2]),
    .rd_data   (rx_data[32:22])
  );

  roc_rx u_rx_d (
    .adc_clk   (adc_clk_int[3]),
    .rst_pad_n (rst_n),
    .test_mode (test_mode),
    .adc_data  (adc_data[39:30]),
    .adc_frame (adc_frame[3]),
    .wr_en     (rx_wr_en[3]),
    .rx_reset  (rx_reset[3]),
    .clk       (clk_lane[3]),
    .rst_n     (core_rst_n),
    .rd_en     (rx_rd[3]),
    .rd_valid  (rx_valid[3]),
    .rd_data   (rx_data[43:33])
  );

  roc_lane #(.LANE(2'd0)) u_lane_a (
    .clk         (clk_lane[0]),
    .rst_n       (core_rst_n),
    .gate_open   (gate_open),
    .cfg_f       (cfg_f[3:0]),
    .cfg_d       (cfg_d[1:0]),
    .cfg_p       (cfg_p[1:0]),
    .cfg_ped     (cfg_ped[79:0]),
    .cfg_thr     (cfg_thr[79:0]),
    .time_start  (time_start),
    .run         (run[0]),
    .warm        (warm),
    .align       (align),
    .drain       (drain),
    .frame_bit   (frame_bit[0]),
    .aligned     (aligned[0]),
    .timed_out   (timed_out[0]),
    .in_sort     (in_sort[0]),
    .flushed     (flushed[0]),
    .rx_valid    (rx_valid[0]),
    .rx_data     (rx_data[10:0]),
    .rx_rd       (rx_rd[0]),
    .tmpl_sel    (tmpl_sel[0]),
    .tmpl_strobe (tmpl_strobe),
    .tmpl_we     (tmpl_we),
    .tmpl_addr   (tmpl_addr),
    .tmpl_wdata  (tmpl_wdata),
    .tmpl_rdata  (tmpl_rdata[31:0]),
    .hit_valid   (hit_valid[0]),
    .hit_data    (hit_data[47:0]),
    .hit_ready   (hit_ready[0]),
    .wm          (wm[19:0]),
    .wm_inf      (wm_inf[0]),
    .complete_ts (complete_ts[19:0]),
    .drop        (drop[0]),
    .bist_en     (bist_en),
    .bist_act    (bist_act),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_val    (bist_val),
    .bist_clear  (bist_clear),
    .bist_end    (bist_end),
    .bist_fail   (lane_bist_fail[1:0])
  );

  roc_lane #(.LANE(2'd1)) u_lane_b (
    .clk         (clk_lane[1]),
    .rst_n       (core_rst_n),
    .gate_open   (gate_open),
    .cfg_f       (cfg_f[7:4]),
    .cfg_d       (cfg_d[3:2]),
    .cfg_p       (cfg_p[3:2]),
    .cfg_ped     (cfg_ped[159:80]),
    .cfg_thr     (cfg_thr[159:80]),
    .time_start  (time_start),
    .run         (run[1]),
    .warm        (warm),
    .align       (align),
    .drain       (drain),
    .frame_bit   (frame_bit[1]),
    .aligned     (aligned[1]),
    .timed_out   (timed_out[1]),
    .in_sort     (in_sort[1]),
    .flushed     (flushed[1]),
    .rx_valid    (rx_valid[1]),
    .rx_data     (rx_data[21:11]),
    .rx_rd       (rx_rd[1]),
    .tmpl_sel    (tmpl_sel[1]),
    .tmpl_strobe (tmpl_strobe),
    .tmpl_we     (tmpl_we),
    .tmpl_addr   (tmpl_addr),
    .tmpl_wdata  (tmpl_wdata),
    .tmpl_rdata  (tmpl_rdata[63:32]),
    .hit_valid   (hit_valid[1]),
    .hit_data    (hit_data[95:48]),
    .hit_ready   (hit_ready[1]),
    .wm          (wm[39:20]),
    .wm_inf      (wm_inf[1]),
    .complete_ts (complete_ts[39:20]),
    .drop        (drop[1]),
    .bist_en     (bist_en),
    .bist_act    (bist_act),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_val    (bist_val),
    .bist_clear  (bist_clear),
    .bist_end    (bist_end),
    .bist_fail   (lane_bist_fail[3:2])
  );

  roc_lane #(.LANE(2'd2)) u_lane_c (
    .clk         (clk_lane[2]),
    .rst_n       (core_rst_n),
    .gate_open   (gate_open),
    .cfg_f       (cfg_f[11:8]),
    .cfg_d       (cfg_d[5:4]),
    .cfg_p       (cfg_p[5:4]),
    .cfg_ped     (cfg_ped[239:160]),
    .cfg_thr     (cfg_thr[239:160]),
    .time_start  (time_start),
    .run         (run[2]),
    .warm        (warm),
    .align       (align),
    .drain       (drain),
    .frame_bit   (frame_bit[2]),
    .aligned     (aligned[2]),
    .timed_out   (timed_out[2]),
    .in_sort     (in_sort[2]),
    .flushed     (flushed[2]),
    .rx_valid    (rx_valid[2]),
    .rx_data     (rx_data[32:22]),
    .rx_rd       (rx_rd[2]),
    .tmpl_sel    (tmpl_sel[2]),
    .tmpl_strobe (tmpl_strobe),
    .tmpl_we     (tmpl_we),
    .tmpl_addr   (tmpl_addr),
    .tmpl_wdata  (tmpl_wdata),
    .tmpl_rdata  (tmpl_rdata[95:64]),
    .hit_valid   (hit_valid[2]),
    .hit_data    (hit_data[143:96]),
    .hit_ready   (hit_ready[2]),
    .wm          (wm[59:40]),
    .wm_inf      (wm_inf[2]),
    .complete_ts (complete_ts[59:40]),
    .drop        (drop[2]),
    .bist_en     (bist_en),
    .bist_act    (bist_act),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_val    (bist_val),
    .bist_clear  (bist_clear),
    .bist_end    (bist_end),
    .bist_fail   (lane_bist_fail[5:4])
  );

  roc_lane #(.LANE(2'd3)) u_lane_d (
    .clk         (clk_lane[3]),
    .rst_n       (core_rst_n),
    .gate_open   (gate_open),
    .cfg_f       (cfg_f[15:12]),
    .cfg_d       (cfg_d[7:6]),
    .cfg_p       (cfg_p[7:6]),
    .cfg_ped     (cfg_ped[319:240]),
    .cfg_thr     (cfg_thr[319:240]),
    .time_start  (time_start),
    .run         (run[3]),
    .warm        (warm),
    .align       (align),
    .drain       (drain),
    .frame_bit   (frame_bit[3]),
    .aligned     (aligned[3]),
    .timed_out   (timed_out[3]),
    .in_sort     (in_sort[3]),
    .flushed     (flushed[3]),
    .rx_valid    (rx_valid[3]),
    .rx_data     (rx_data[43:33]),
    .rx_rd       (rx_rd[3]),
    .tmpl_sel    (tmpl_sel[3]),
    .tmpl_strobe (tmpl_strobe),
    .tmpl_we     (tmpl_we),
    .tmpl_addr   (tmpl_addr),
    .tmpl_wdata  (tmpl_wdata),
    .tmpl_rdata  (tmpl_rdata[127:96]),
    .hit_valid   (hit_valid[3]),
    .hit_data    (hit_data[191:144]),
    .hit_ready   (hit_ready[3]),
    .wm          (wm[79:60]),
    .wm_inf      (wm_inf[3]),
    .complete_ts (complete_ts[79:60]),
    .drop        (drop[3]),
    .bist_en     (bist_en),
    .bist_act    (bist_act),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_val    (bist_val),
    .bist_clear  (bist_clear),
    .bist_end    (bist_end),
    .bist_fail   (lane_bist_fail[7:6])
  );

  // merge sorter
  logic                sorted_valid;
  logic [HIT_BITS-1:0] sorted_hit;
  logic                sorted_ready;
  logic                sorter_empty;

  roc_merge u_merge (
    .clk       (clk_back),
    .rst_n     (core_rst_n),
    .in_valid  (hit_valid),
    .in_hit    (hit_data),
    .in_key    (wm),
    .in_inf    (wm_inf),
    .in_ready  (hit_ready),
    .out_valid (sorted_valid),
    .out_hit   (sorted_hit),
    .out_ready (sorted_ready),
    .empty     (sorter_empty)
  );

  // frame assembler and output port
  logic        lanes_flushed;
  logic [11:0] port_data;

  assign lanes_flushed = &(flushed | ~run);

  roc_frame u_frame (
    .clk           (clk_back),
    .rst_n         (core_rst_n),
    .gate_open     (gate_open),
    .test_mode     (test_mode),
    .frame_k       (frame_k),
    .time_start    (time_start),
    .started       (started),
    .running       (running),
    .drain         (drain),
    .in_sort       (in_sort),
    .complete_ts   (complete_ts),
    .drop          (drop),
    .lanes_flushed (lanes_flushed),
    .sorter_empty  (sorter_empty),
    .hit_valid     (sorted_valid),
    .hit           (sorted_hit),
    .hit_ready     (sorted_ready),
    .drain_done    (drain_done),
    .frames_sent   (frames_sent),
    .dropped_total (dropped_total),
    .out_clk       (out_clk),
    .out_valid     (out_valid),
    .out_data      (port_data),
    .bist_en       (bist_en),
    .bist_act      (bist_act),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_val      (bist_val),
    .bist_clear    (bist_clear),
    .bist_end      (bist_end),
    .bist_fail     (ring_bist_fail)
  );

  // scan chain ends, connected by the scan stitcher
  assign scan_out = 4'd0;

  assign out_data[11:4] = port_data[11:4];
  assign out_data[3:0]  = test_mode ? scan_out : port_data[3:0];

endmodule
