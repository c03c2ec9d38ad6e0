module roc_frame_assembler
  import roc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 gate_open,

  input  logic [3:0]           frame_k,
  input  logic [TS_BITS-1:0]   time_start,
  input  logic                 started,
  input  logic                 run_start,
  input  logic                 drain,

  input  logic [3:0]           in_sort,
  input  logic [4*TS_BITS-1:0] complete_ts,
  input  logic [3:0]           drop,
  input  logic                 lanes_flushed,
  input  logic                 sorter_empty,

  input  logic                 hit_valid,
  input  logic [HIT_BITS-1:0]  hit,
  output logic                 hit_ready,

  output logic                 record_valid,
  output logic [HIT_BITS:0]    record,
  input  logic                 record_ready,

  output logic                 idle,
  output logic [15:0]          dropped_total
);

  localparam int TS_LSB = HIT_BITS - TS_BITS;
  localparam int TIMER_BITS = $clog2(CLOSE_DELAY);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_HEADER = 2'd1;
  localparam logic [1:0] STATE_OPEN   = 2'd2;

  // a is earlier than b modulo 2^20
  function automatic logic earlier(input logic [TS_BITS-1:0] a, input logic [TS_BITS-1:0] b);
    logic [TS_BITS-1:0] difference;
    difference = a - b;
    return difference[TS_BITS-1];
  endfunction

  function automatic logic [15:0] add_saturating(input logic [15:0] count, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [1:0]          state;
  logic [TS_BITS-1:0]  frame_start;
  logic [TS_BITS-1:0]  frame_last;
  logic [15:0]         frame_number;
  logic [15:0]         hit_count;
  logic [15:0]         drop_count;
  logic [15:0]         crc;

  logic                hold_valid;
  logic [HIT_BITS-1:0] hold_hit;
  logic                hold_later;
  logic                hold_late;

  logic [3:0]            lane_done;
  logic                  boundary_seen;
  logic [TIMER_BITS-1:0] close_timer;

  // frame size
  logic [TS_BITS-1:0] frame_size;
  logic [TS_BITS-1:0] frame_mask;

  assign frame_size = {{(TS_BITS-1){1'b0}}, 1'b1} << frame_k;
  assign frame_mask = ~({TS_BITS{1'b1}} << frame_k);

  // boundary of the open frame
  logic boundary_now;
  logic timer_done;

  // the lane_done register and the first count take two of the CLOSE_DELAY cycles, so the
  // trailer is written CLOSE_DELAY cycles after complete_ts shows the boundary
  assign boundary_now = (|in_sort) & (&(lane_done | ~in_sort));
  assign timer_done   = boundary_seen & (close_timer == TIMER_BITS'(CLOSE_DELAY - 2));

  // record choice
  logic hit_now;
  logic end_close;
  logic close_now;
  logic write_header;
  logic write_hit;
  logic write_trailer;

  assign hit_now   = (state == STATE_OPEN) & hold_valid & ~hold_later;
  assign end_close = drain & sorter_empty & lanes_flushed & ~hit_valid & ~(|in_sort) & ~hold_valid;
  assign close_now = (state == STATE_OPEN) & ~hit_now & ((hold_valid & hold_later) | timer_done | end_close);

  assign record_valid  = (state == STATE_HEADER) | hit_now | close_now;
  assign write_header  = (state == STATE_HEADER) & record_ready;
  assign write_hit     = hit_now & record_ready;
  assign write_trailer = close_now & record_ready;

  // once the close timer has run out, no hit leaves the sorter until the trailer is written:
  // the held hit of the frame is still written into it, and every later hit goes into the
  // next frame, as a late hit if its timestamp lies before that frame's start
  logic close_wait;

  assign close_wait = (state == STATE_OPEN) & timer_done;
  assign hit_ready  = (~hold_valid | write_hit) & (~close_wait | write_trailer);

  // records
  logic [HIT_BITS-1:0] header;
  logic [HIT_BITS-1:0] hit_record;
  logic [HIT_BITS-1:0] body;
  logic [HIT_BITS-1:0] trailer;
  logic [15:0]         crc_body;
  logic [15:0]         crc_trailer;

  assign header     = {frame_start, frame_k - 4'd8, in_sort, 4'd0, frame_number};
  assign hit_record = {hold_hit[HIT_BITS-1:1], hold_hit[0] | hold_late};
  assign body       = (state == STATE_HEADER) ? header : hit_record;

  roc_frame_crc #(.WIDTH(HIT_BITS)) u_crc_body (
    .crc_in  (crc),
    .data    (body),
    .crc_out (crc_body)
  );

  roc_frame_crc #(.WIDTH(32)) u_crc_trailer (
    .crc_in  (crc),
    .data    ({hit_count, drop_count}),
    .crc_out (crc_trailer)
  );

  assign trailer = {hit_count, drop_count, crc_trailer};
  assign record  = close_now ? {1'b1, trailer} : {1'b0, body};

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      frame_start  <= '0;
      frame_last   <= '0;
      frame_number <= '0;
      crc          <= 16'hFFFF;
    end else if (run_start) begin
      state        <= STATE_IDLE;
      frame_number <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (started) begin
            state        <= STATE_HEADER;
            frame_start  <= time_start;
            frame_last   <= time_start | frame_mask;
            frame_number <= '0;
            crc          <= 16'hFFFF;
          end
        end
        STATE_HEADER: begin
          if (write_header) begin
            state <= STATE_OPEN;
            crc   <= crc_body;
          end
        end
        default: begin
          if (write_hit) begin
            crc <= crc_body;
          end else if (write_trailer) begin
            if (end_close) begin
              state <= STATE_IDLE;
            end else begin
              state        <= STATE_HEADER;
              frame_start  <= frame_last + 20'd1;
              frame_last   <= frame_last + frame_size;
              frame_number <= frame_number + 16'd1;
              crc          <= 16'hFFFF;
            end
          end
        end
      endcase
    end
  end

  // hits in the frame
  logic count_load;
  logic count_clk;

  assign count_load = run_start | write_header | write_hit;

  roc_clock_gate u_count_gate (.clk(clk), .en(count_load), .test_en(gate_open), .gclk(count_clk));

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
    end else if (run_start || write_header) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count + 16'd1;
    end
  end

  // close timer, counted from the first cycle that shows the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done     <= '0;
      boundary_seen <= 1'b0;
      close_timer   <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        lane_done[l] <= ~earlier(complete_ts[TS_BITS*l +: TS_BITS], frame_last);
      end
      if (state != STATE_OPEN) begin
        boundary_seen <= 1'b0;
        close_timer   <= '0;
      end else if (boundary_seen ? ~timer_done : boundary_now) begin
        boundary_seen <= 1'b1;
        close_timer   <= close_timer + 1'b1;
      end
    end
  end

  // input register and its place against the open frame
  logic                hold_load;
  logic [HIT_BITS-1:0] hold_next;

  assign hold_load = hit_valid & hit_ready;
  assign hold_next = hold_load ? hit : hold_hit;

  // the class is taken against the frame registers of this cycle, which change only on the
  // way into STATE_HEADER, and that state lasts at least one cycle before STATE_OPEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_later <= 1'b0;
      hold_late  <= 1'b0;
    end else begin
      hold_valid <= ~run_start & (hold_load | (hold_valid & ~write_hit));
      hold_later <= earlier(frame_last, hold_next[HIT_BITS-1:TS_LSB]);
      hold_late  <= earlier(hold_next[HIT_BITS-1:TS_LSB], frame_start);
    end
  end

  logic hold_clk;

  roc_clock_gate u_hold_gate (.clk(clk), .en(hold_load), .test_en(gate_open), .gclk(hold_clk));

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_hit <= '0;
    end else begin
      hold_hit <= hit;
    end
  end

  // dropped hits
  logic [2:0] drop_sum;

  assign drop_sum = {2'd0, drop[0]} + {2'd0, drop[1]} + {2'd0, drop[2]} + {2'd0, drop[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count    <= '0;
      dropped_total <= '0;
    end else if (run_start) begin
      drop_count    <= '0;
      dropped_total <= '0;
    end else begin
      drop_count    <= add_saturating(write_trailer ? 16'd0 : drop_count, drop_sum);
      dropped_total <= add_saturating(dropped_total, drop_sum);
    end
  end

  assign idle = (state == STATE_IDLE) & ~hold_valid;

endmodule
