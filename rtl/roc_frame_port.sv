module roc_frame_port
  import roc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_open,
  input  logic              word_clk,
  input  logic              word_slot,
  input  logic              run_start,
  input  logic              clear,

  input  logic              record_waiting,
  output logic              read_request,
  input  logic [HIT_BITS:0] read_data,

  output logic              idle,
  output logic [15:0]       frames_sent,

  output logic              out_valid,
  output logic [11:0]       out_data
);

  // ring read, one record in flight or waiting in the read register
  logic read_wait;
  logic next_valid;
  logic start_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_wait    <= 1'b0;
      next_valid   <= 1'b0;
    end else if (clear) begin
      read_request <= 1'b0;
      read_wait    <= 1'b0;
      next_valid   <= 1'b0;
    end else begin
      read_request <= record_waiting & ~read_request & ~read_wait & ~next_valid;
      read_wait    <= read_request;
      if (read_wait) begin
        next_valid <= 1'b1;
      end else if (start_record) begin
        next_valid <= 1'b0;
      end
    end
  end

  // word sequence, advanced once per clk_div2 period. word_valid and word_data change only
  // at falling edges of clk_div2 and never at the rising edge that loads the output
  // registers, so they are left out of the clear and fall at the next slot
  logic        active;
  logic [1:0]  word;
  logic [35:0] current;
  logic        current_trailer;
  logic        between_frames;
  logic [1:0]  idle_words;
  logic        word_valid;
  logic [11:0] word_data;

  logic        record_end;
  logic        gap_between;
  logic [1:0]  gap_words;

  assign record_end  = ~active | (word == 2'd3);
  assign gap_between = active ? current_trailer : between_frames;
  assign gap_words   = active ? 2'd0 : idle_words;

  // a new frame starts after 4m + 1 idle words, a record inside a frame after 4m
  assign start_record = word_slot & record_end & next_valid
                      & (gap_words == (gap_between ? 2'd1 : 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      word            <= '0;
      current_trailer <= 1'b0;
      between_frames  <= 1'b1;
      idle_words      <= '0;
      word_valid      <= 1'b0;
      frames_sent     <= '0;
    end else if (clear | run_start) begin
      // the words already sent since the last trailer stay counted, and a slot of this
      // cycle is an idle word, so that the next header follows 4m + 1 idle words
      active          <= 1'b0;
      word            <= '0;
      current_trailer <= 1'b0;
      if (active) begin
        between_frames <= 1'b1;
        idle_words     <= '0;
      end else if (word_slot) begin
        idle_words <= idle_words + 2'd1;
      end
      if (run_start) begin
        frames_sent <= '0;
      end
    end else if (word_slot) begin
      if (!record_end) begin
        word       <= word + 2'd1;
        word_valid <= 1'b1;
      end else begin
        if (active) begin
          between_frames <= current_trailer;
          if (current_trailer) begin
            frames_sent <= frames_sent + 16'd1;
          end
        end
        if (start_record) begin
          active          <= 1'b1;
          word            <= '0;
          current_trailer <= read_data[HIT_BITS];
          idle_words      <= '0;
          word_valid      <= 1'b1;
        end else begin
          active     <= 1'b0;
          idle_words <= gap_words + 2'd1;
          word_valid <= 1'b0;
        end
      end
    end
  end

  // record and word registers
  logic current_load;
  logic current_clk;
  logic word_data_load;
  logic word_data_clk;

  assign current_load   = ~clear & ~run_start & start_record;
  assign word_data_load = ~clear & ~run_start & word_slot & (~record_end | start_record);

  roc_clock_gate u_current_gate (.clk(clk), .en(current_load), .test_en(gate_open), .gclk(current_clk));
  roc_clock_gate u_word_data_gate (.clk(clk), .en(word_data_load), .test_en(gate_open), .gclk(word_data_clk));

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else begin
      current <= read_data[35:0];
    end
  end

  always_ff @(posedge word_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
    end else if (record_end) begin
      word_data <= read_data[47:36];
    end else begin
      case (word)
        2'd0:    word_data <= current[35:24];
        2'd1:    word_data <= current[23:12];
        default: word_data <= current[11:0];
      endcase
    end
  end

  // output registers on clk_div2, or on clk in test mode
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= word_valid;
      out_data  <= word_data;
    end
  end

  assign idle = ~active & ~word_valid & ~out_valid & ~next_valid & ~read_request & ~read_wait;

endmodule
