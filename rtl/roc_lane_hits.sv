module roc_lane_hits
  import roc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gate_open,
  input  logic                clear,

  input  logic                write_valid,
  input  logic [HIT_BITS-1:0] write_data,
  input  logic [TS_BITS-1:0]  watermark,
  input  logic [TS_BITS-1:0]  complete_ts,
  input  logic                in_sort,
  input  logic                flushed,

  output logic                buffer_req,
  output logic                buffer_we,
  output logic [7:0]          buffer_addr,
  output logic [HIT_BITS-1:0] buffer_wdata,
  input  logic [HIT_BITS-1:0] buffer_rdata,

  output logic                hit_valid,
  output logic [HIT_BITS-1:0] hit_data,
  input  logic                hit_ready,
  output logic [TS_BITS-1:0]  wm,
  output logic                wm_inf,

  output logic                full_drop
);

  // hit buffer pointers, fill counts entries not yet read
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] fill;
  logic       full;
  logic       write;
  logic       read;

  assign full      = fill[8];
  assign write     = write_valid & ~full;
  assign full_drop = write_valid & full;

  // prefetch after the read register, pf0 oldest, the read register newest
  logic [1:0]          pf_count;
  logic [HIT_BITS-1:0] pf0;
  logic [HIT_BITS-1:0] pf1;
  logic                rdata_valid;
  logic                read_1;
  logic [1:0]          held;
  logic                credit;

  // A read lands two cycles after it is issued, so three places (two prefetch entries and
  // the read register) cover the reads in flight without looking at hit_ready.
  assign held   = pf_count + 2'(rdata_valid);
  assign credit = (3'(held) + 3'(read_1)) < 3'd3;
  assign read   = ~write & (fill != '0) & credit;

  assign buffer_req   = write | read;
  assign buffer_we    = write;
  assign buffer_addr  = write ? write_pointer : read_pointer;
  assign buffer_wdata = write_data;

  logic write_clk;
  logic read_clk;

  roc_clock_gate u_write_gate (.clk(clk), .en(clear | write), .test_en(gate_open), .gclk(write_clk));
  roc_clock_gate u_read_gate  (.clk(clk), .en(clear | read),  .test_en(gate_open), .gclk(read_clk));

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= clear ? 8'd0 : write_pointer + 8'd1;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= clear ? 8'd0 : read_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill   <= '0;
      read_1 <= 1'b0;
    end else if (clear) begin
      fill   <= '0;
      read_1 <= 1'b0;
    end else begin
      read_1 <= read;
      if (write && !read) begin
        fill <= fill + 9'd1;
      end else if (read && !write) begin
        fill <= fill - 9'd1;
      end
    end
  end

  // head of the prefetch
  logic pop;
  logic from_rdata;
  logic move;

  assign hit_valid  = (pf_count != 2'd0) | rdata_valid;
  assign hit_data   = (pf_count != 2'd0) ? pf0 : buffer_rdata;
  assign pop        = hit_valid & hit_ready;
  assign from_rdata = pop & (pf_count == 2'd0);
  assign move       = read_1 & rdata_valid & ~from_rdata;

  logic shift;
  logic pf0_load;
  logic pf1_load;
  logic pf0_clk;
  logic pf1_clk;

  assign shift    = pop & ~from_rdata;
  assign pf0_load = ~clear & (shift | (move & pf_count == 2'd0));
  assign pf1_load = ~clear & move & (shift ? pf_count != 2'd1 : pf_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_count    <= '0;
      rdata_valid <= 1'b0;
    end else if (clear) begin
      pf_count    <= '0;
      rdata_valid <= 1'b0;
    end else begin
      rdata_valid <= read_1 | (rdata_valid & ~from_rdata & ~move);
      if (move && !shift) begin
        pf_count <= pf_count + 2'd1;
      end else if (shift && !move) begin
        pf_count <= pf_count - 2'd1;
      end
    end
  end

  // prefetch entries, a read lands in pf1 unless pf0 takes it
  roc_clock_gate u_pf0_gate (.clk(clk), .en(pf0_load), .test_en(gate_open), .gclk(pf0_clk));
  roc_clock_gate u_pf1_gate (.clk(clk), .en(pf1_load), .test_en(gate_open), .gclk(pf1_clk));

  always_ff @(posedge pf0_clk or negedge rst_n) begin
    if (!rst_n) begin
      pf0 <= '0;
    end else begin
      pf0 <= (shift && !(move && pf_count == 2'd1)) ? pf1 : buffer_rdata;
    end
  end

  always_ff @(posedge pf1_clk or negedge rst_n) begin
    if (!rst_n) begin
      pf1 <= '0;
    end else begin
      pf1 <= buffer_rdata;
    end
  end

  // Sorter key. The write-side watermark is delayed by the three cycles from a buffer write to
  // the head, and is used only while the lane holds no hit. While a hit is on its way from the
  // buffer the key is the last key shown or the timestamp of the last hit sent, both of which
  // are below every hit still to come because the lane writes in timestamp order.
  logic [TS_BITS-1:0] watermark_1;
  logic [TS_BITS-1:0] watermark_2;
  logic [TS_BITS-1:0] watermark_3;
  logic [TS_BITS-1:0] key_hold;
  logic               empty;
  logic [1:0]         settle;
  logic [TS_BITS-1:0] delayed;

  assign empty = (fill == '0) & ~read_1 & ~rdata_valid & (pf_count == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark_1 <= '0;
      watermark_2 <= '0;
      watermark_3 <= '0;
      key_hold    <= '0;
    end else begin
      watermark_1 <= watermark;
      watermark_2 <= watermark_1;
      watermark_3 <= watermark_2;
      if (pop) begin
        key_hold <= hit_data[HIT_BITS-1 -: TS_BITS];
      end else if (empty) begin
        key_hold <= delayed;
      end
    end
  end

  // The delay line still holds the last run for three cycles after the lane joins the sort.
  // No hit or fit request can be on its way then, so the key is taken from complete_ts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd3;
    end else if (!in_sort) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign delayed = (settle != 2'd0) ? complete_ts + TS_BITS'(1) : watermark_3;
  assign wm      = empty ? delayed : key_hold;
  assign wm_inf  = ~in_sort & flushed & empty;

endmodule
