module roc_readout
  import roc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       readout_en,
  input  logic [3:0] lane_en,
  input  logic [3:0] frame_bit,
  input  logic [3:0] aligned,
  input  logic [3:0] timed_out,
  input  logic [3:0] flushed,
  input  logic       drain_done,

  output logic [3:0] run,
  output logic       warm,
  output logic       align,
  output logic       drain,
  output logic       running,
  output logic       busy,
  output logic       started,
  output logic [3:0] lane_clk_en
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WARM  = 2'd1,
    RUN   = 2'd2,
    DRAIN = 2'd3
  } state_t;

  // the lanes need a few cycles to pass a word read in the last run cycle
  // into a fit request, so the drain lasts at least this long
  localparam int DRAIN_MIN = 8;

  state_t     state;
  logic [4:0] warm_count;
  logic [3:0] drain_count;
  logic       align_sent;
  logic       started_sent;

  // reference lane
  logic [3:0] candidates;
  logic [3:0] reference;
  logic       reference_frame;

  assign candidates = lane_en & ~timed_out;
  assign reference  = candidates & (~candidates + 4'd1);
  assign reference_frame = |(frame_bit & reference);

  // lanes resolved after the align pulse
  logic [3:0] resolved;
  logic       all_resolved;
  logic       all_flushed;

  assign resolved     = aligned | timed_out | ~run;
  assign all_resolved = &resolved && |(aligned & run);
  assign all_flushed  = &(flushed | ~run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      warm_count   <= 5'd0;
      drain_count  <= 4'd0;
      align        <= 1'b0;
      align_sent   <= 1'b0;
      started      <= 1'b0;
      started_sent <= 1'b0;
    end else begin
      align   <= 1'b0;
      started <= 1'b0;

      case (state)
        IDLE: begin
          align_sent   <= 1'b0;
          started_sent <= 1'b0;
          warm_count   <= 5'd0;
          drain_count  <= 4'd0;
          if (readout_en) begin
            state <= WARM;
          end
        end

        WARM: begin
          warm_count <= warm_count + 5'd1;
          if (!readout_en) begin
            state <= DRAIN;
          end else if (warm_count == 5'(WARMUP_CYCLES - 1)) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (!align_sent && reference_frame) begin
            align      <= 1'b1;
            align_sent <= 1'b1;
          end
          if (align_sent && !started_sent && all_resolved) begin
            started      <= 1'b1;
            started_sent <= 1'b1;
          end
          if (!readout_en) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_count != 4'(DRAIN_MIN)) begin
            drain_count <= drain_count + 4'd1;
          end else if (drain_done && all_flushed) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign warm    = state == WARM;
  assign drain   = state == DRAIN;
  assign running = state == WARM || state == RUN;
  assign busy    = state == DRAIN;
  assign run     = lane_en & {4{state != IDLE}};

  assign lane_clk_en = run;

endmodule
