module roc_lane_hits
  import roc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      read_1        <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      read_1        <= 1'b0;
    end else begin
      read_1 <= read;
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_count    <= '0;
      pf0         <= '0;
      pf1         <= '0;
      rdata_valid <= 1'b0;
    end else if (clear) begin
      pf_count    <= '0;
      rdata_valid <= 1'b0;
    end else begin
      rdata_valid <= read_1 | (rdata_valid & ~from_rdata & ~move);

      case ({move, pop && !from_rdata})
        2'b10: begin
          if (pf_count == 2'd0) begin
            pf0 <= buffer_rdata;
          end else begin
            pf1 <= buffer_rdata;
          end
          pf_count <= pf_count + 2'd1;
        end
        2'b01: begin
          pf0      <= pf1;
          pf_count <= pf_count - 2'd1;
        end
        2'b11: begin
          if (pf_count == 2'd1) begin
            pf0 <= buffer_rdata;
          end else begin
            pf0 <= pf1;
            pf1 <= buffer_rdata;
          end
        end
        default: begin
        end
      endcase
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
