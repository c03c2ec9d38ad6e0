module roc_regs
  import roc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_open,

  input  logic         bus_wr,
  input  logic         bus_rd,
  input  logic [14:0]  bus_addr,
  input  logic [15:0]  bus_wdata,
  output logic [15:0]  bus_rdata,
  output logic         bus_rvalid,

  input  logic         running,
  input  logic         busy,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_fail_any,
  input  logic [9:0]   bist_fail,
  input  logic [3:0]   in_sort,
  input  logic [3:0]   timed_out,
  input  logic [15:0]  dropped_total,
  input  logic [15:0]  frames_sent,

  output logic         readout_en,
  output logic [3:0]   lane_en,
  output logic [3:0]   frame_k,
  output logic [19:0]  time_start,
  output logic [3:0]   rx_reset,
  output logic         bist_start,

  output logic [15:0]  cfg_f,
  output logic [7:0]   cfg_d,
  output logic [7:0]   cfg_p,
  output logic [319:0] cfg_ped,
  output logic [319:0] cfg_thr,

  output logic [3:0]   tmpl_sel,
  output logic         tmpl_strobe,
  output logic         tmpl_we,
  output logic [7:0]   tmpl_addr,
  output logic [31:0]  tmpl_wdata,
  input  logic [127:0] tmpl_rdata
);

  // address decode
  localparam logic [3:0] ADDR_ID         = 4'h0;
  localparam logic [3:0] ADDR_READOUT    = 4'h1;
  localparam logic [3:0] ADDR_LANE_EN    = 4'h2;
  localparam logic [3:0] ADDR_FRAME_K    = 4'h3;
  localparam logic [3:0] ADDR_TIME_START = 4'h4;
  localparam logic [3:0] ADDR_RX_RESET   = 4'h5;
  localparam logic [3:0] ADDR_BIST       = 4'h6;
  localparam logic [3:0] ADDR_STATUS     = 4'h8;
  localparam logic [3:0] ADDR_BIST_FAIL  = 4'h9;
  localparam logic [3:0] ADDR_REFUSED    = 4'hA;
  localparam logic [3:0] ADDR_DROPPED    = 4'hB;
  localparam logic [3:0] ADDR_FRAMES     = 4'hC;

  logic       is_global;
  logic       is_lane_block;
  logic       is_cfd;
  logic       is_ped;
  logic       is_thr;
  logic       is_template;
  logic [1:0] block_lane;
  logic [2:0] block_channel;
  logic [1:0] template_lane;

  assign is_global     = bus_addr[14:4] == 11'd0;
  assign is_lane_block = bus_addr[14:8] == 7'h01;
  assign is_cfd        = is_lane_block & (bus_addr[5:0] == 6'd0);
  assign is_ped        = is_lane_block & (bus_addr[5:3] == 3'b001);
  assign is_thr        = is_lane_block & (bus_addr[5:3] == 3'b010);
  assign is_template   = bus_addr[14:11] == 4'b0010;
  assign block_lane    = bus_addr[7:6];
  assign block_channel = bus_addr[2:0];
  assign template_lane = bus_addr[10:9];

  logic is_config;
  assign is_config = (is_global & (bus_addr[3:0] == ADDR_LANE_EN))
                   | (is_global & (bus_addr[3:0] == ADDR_FRAME_K))
                   | (is_global & (bus_addr[3:0] == ADDR_TIME_START))
                   | (is_global & (bus_addr[3:0] == ADDR_RX_RESET))
                   | is_cfd
                   | is_ped
                   | is_thr
                   | is_template;

  // refusal conditions
  logic blocked;
  assign blocked = readout_en | running | busy | bist_running;

  logic config_write;
  logic config_refused;
  logic readout_write;
  logic readout_refused;
  logic bist_write;
  logic bist_refused;
  logic template_read;
  logic template_read_refused;

  assign config_write          = bus_wr & is_config & ~blocked;
  assign config_refused        = bus_wr & is_config & blocked;
  assign readout_write         = bus_wr & is_global & (bus_addr[3:0] == ADDR_READOUT);
  assign readout_refused       = readout_write & bus_wdata[0] & ~readout_en & (running | busy | bist_running);
  assign bist_write            = bus_wr & is_global & (bus_addr[3:0] == ADDR_BIST) & bus_wdata[0];
  assign bist_refused          = bist_write & blocked;
  assign template_read         = bus_rd & is_template & ~blocked;
  assign template_read_refused = bus_rd & is_template & blocked;

  logic refused;
  assign refused = config_refused | readout_refused | bist_refused | template_read_refused;

  // field mapping
  logic [3:0] frame_k_value;
  logic [1:0] delay_value;
  logic [1:0] offset_value;

  always_comb begin
    if (bus_wdata[3:0] < 4'd8) begin
      frame_k_value = 4'd8;
    end else if (bus_wdata[3:0] > 4'd14) begin
      frame_k_value = 4'd14;
    end else begin
      frame_k_value = bus_wdata[3:0];
    end
  end

  assign delay_value  = (bus_wdata[5:4] == 2'd0) ? 2'd1 : bus_wdata[5:4];
  assign offset_value = (bus_wdata[7:6] == 2'd3) ? 2'd2 : bus_wdata[7:6];

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_en <= 1'b0;
      lane_en    <= 4'hF;
      frame_k    <= 4'd8;
      rx_reset   <= '0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= bist_write & ~blocked;

      if (readout_write && !readout_refused) begin
        readout_en <= bus_wdata[0];
      end

      if (config_write && is_global) begin
        case (bus_addr[3:0])
          ADDR_LANE_EN:  lane_en  <= bus_wdata[3:0];
          ADDR_FRAME_K:  frame_k  <= frame_k_value;
          ADDR_RX_RESET: rx_reset <= bus_wdata[3:0];
          default:       ;
        endcase
      end
    end
  end

  // start time
  logic [11:0] time_start_high;
  logic        time_start_load;
  logic        time_start_clk;

  assign time_start      = {time_start_high, 8'd0};
  assign time_start_load = config_write & is_global & (bus_addr[3:0] == ADDR_TIME_START);

  roc_clock_gate u_time_start_gate (.clk(clk), .en(time_start_load), .test_en(gate_open), .gclk(time_start_clk));

  always_ff @(posedge time_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_start_high <= '0;
    end else begin
      time_start_high <= bus_wdata[11:0];
    end
  end

  // refused count
  logic [15:0] refused_count;
  logic        refused_clear;
  logic        refused_load;
  logic        refused_clk;

  assign refused_clear = bus_wr & is_global & (bus_addr[3:0] == ADDR_REFUSED);
  assign refused_load  = refused_clear | (refused & (refused_count != 16'hFFFF));

  roc_clock_gate u_refused_gate (.clk(clk), .en(refused_load), .test_en(gate_open), .gclk(refused_clk));

  always_ff @(posedge refused_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count <= '0;
    end else if (refused_clear) begin
      refused_count <= '0;
    end else begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // lane configuration and template staging, a gate for each register
  logic [63:0] template_stage;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_write;
    logic cfd_load;
    logic cfd_clk;
    logic stage_load;
    logic stage_clk;

    assign lane_write = config_write & (block_lane == 2'(lane));
    assign cfd_load   = lane_write & is_cfd;
    assign stage_load = config_write & is_template & ~bus_addr[0] & (template_lane == 2'(lane));

    roc_clock_gate u_cfd_gate (.clk(clk), .en(cfd_load), .test_en(gate_open), .gclk(cfd_clk));

    always_ff @(posedge cfd_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_f[4*lane +: 4] <= 4'd8;
        cfg_d[2*lane +: 2] <= 2'd2;
        cfg_p[2*lane +: 2] <= 2'd1;
      end else begin
        cfg_f[4*lane +: 4] <= bus_wdata[3:0];
        cfg_d[2*lane +: 2] <= delay_value;
        cfg_p[2*lane +: 2] <= offset_value;
      end
    end

    for (genvar channel = 0; channel < 8; channel++) begin : g_channel
      logic ped_load;
      logic ped_clk;
      logic thr_load;
      logic thr_clk;

      assign ped_load = lane_write & is_ped & (block_channel == 3'(channel));
      assign thr_load = lane_write & is_thr & (block_channel == 3'(channel));

      roc_clock_gate u_ped_gate (.clk(clk), .en(ped_load), .test_en(gate_open), .gclk(ped_clk));
      roc_clock_gate u_thr_gate (.clk(clk), .en(thr_load), .test_en(gate_open), .gclk(thr_clk));

      always_ff @(posedge ped_clk or negedge rst_n) begin
        if (!rst_n) begin
          cfg_ped[80*lane + 10*channel +: 10] <= 10'd0;
        end else begin
          cfg_ped[80*lane + 10*channel +: 10] <= bus_wdata[9:0];
        end
      end

      always_ff @(posedge thr_clk or negedge rst_n) begin
        if (!rst_n) begin
          cfg_thr[80*lane + 10*channel +: 10] <= 10'h3FF;
        end else begin
          cfg_thr[80*lane + 10*channel +: 10] <= bus_wdata[9:0];
        end
      end
    end

    roc_clock_gate u_stage_gate (.clk(clk), .en(stage_load), .test_en(gate_open), .gclk(stage_clk));

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        template_stage[16*lane +: 16] <= '0;
      end else begin
        template_stage[16*lane +: 16] <= bus_wdata;
      end
    end
  end

  // template access
  // tmpl_sel is held for six cycles because the lane clock gate opens only in
  // the second. the strobe comes in the third and the read register is sampled
  // in the sixth.
  logic       template_start;
  logic [2:0] template_step;
  logic [1:0] access_lane;
  logic       access_high;
  logic       access_read;
  logic       access_clk;

  assign template_start = template_read | (config_write & is_template & bus_addr[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_step <= '0;
      tmpl_sel      <= '0;
      tmpl_strobe   <= 1'b0;
    end else begin
      tmpl_strobe <= template_step == 3'd2;

      if (template_start) begin
        template_step <= 3'd1;
        tmpl_sel      <= 4'b0001 << template_lane;
      end else if (template_step == 3'd6) begin
        template_step <= '0;
        tmpl_sel      <= '0;
      end else if (template_step != 3'd0) begin
        template_step <= template_step + 3'd1;
      end
    end
  end

  roc_clock_gate u_access_gate (.clk(clk), .en(template_start), .test_en(gate_open), .gclk(access_clk));

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_lane <= '0;
      access_high <= 1'b0;
      access_read <= 1'b0;
      tmpl_we     <= 1'b0;
      tmpl_addr   <= '0;
      tmpl_wdata  <= '0;
    end else begin
      access_lane <= template_lane;
      access_high <= bus_addr[0];
      access_read <= bus_rd;
      tmpl_we     <= bus_wr;
      tmpl_addr   <= bus_addr[8:1];
      tmpl_wdata  <= {bus_wdata, template_stage[16*template_lane +: 16]};
    end
  end

  logic [31:0] template_word;
  assign template_word = tmpl_rdata[32*access_lane +: 32];

  // read data
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_global) begin
      case (bus_addr[3:0])
        ADDR_ID:         read_data = CHIP_ID;
        ADDR_READOUT:    read_data = {15'd0, readout_en};
        ADDR_LANE_EN:    read_data = {12'd0, lane_en};
        ADDR_FRAME_K:    read_data = {12'd0, frame_k};
        ADDR_TIME_START: read_data = {4'd0, time_start_high};
        ADDR_RX_RESET:   read_data = {12'd0, rx_reset};
        ADDR_STATUS:     read_data = {timed_out, in_sort, 3'd0, bist_fail_any, bist_done, bist_running, busy, running};
        ADDR_BIST_FAIL:  read_data = {6'd0, bist_fail};
        ADDR_REFUSED:    read_data = refused_count;
        ADDR_DROPPED:    read_data = dropped_total;
        ADDR_FRAMES:     read_data = frames_sent;
        default:         read_data = '0;
      endcase
    end else if (is_cfd) begin
      read_data = {8'd0, cfg_p[2*block_lane +: 2], cfg_d[2*block_lane +: 2], cfg_f[4*block_lane +: 4]};
    end else if (is_ped) begin
      read_data = {6'd0, cfg_ped[80*block_lane + 10*block_channel +: 10]};
    end else if (is_thr) begin
      read_data = {6'd0, cfg_thr[80*block_lane + 10*block_channel +: 10]};
    end
  end

  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = (bus_rd & ~is_template) | template_read_refused | ((template_step == 3'd6) & access_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rvalid <= 1'b0;
    end else begin
      bus_rvalid <= rdata_load;
    end
  end

  roc_clock_gate u_rdata_gate (.clk(clk), .en(rdata_load), .test_en(gate_open), .gclk(rdata_clk));

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (bus_rd && !is_template) begin
      bus_rdata <= read_data;
    end else if (template_read_refused) begin
      bus_rdata <= '0;
    end else begin
      bus_rdata <= access_high ? template_word[31:16] : template_word[15:0];
    end
  end

endmodule
