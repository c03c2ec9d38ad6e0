module roc_bist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic [9:0] fail,

  output logic       running,
  output logic       done,
  output logic       fail_any,
  output logic       bist_end,

  output logic       bist_en,
  output logic       bist_act,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_bg,
  output logic       bist_val,
  output logic       bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    SETTLE,
    LEAVE,
    FINISH
  } state_t;

  state_t state;

  // the bus is idle for at least two cycles on either side of a bist_en change,
  // as the macro needs one. bist_en stays high in SETTLE until the collars have
  // compared the last read, and done follows after that.
  localparam logic [1:0] ENTER_CYCLES  = 2'd2;
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;
  localparam logic [1:0] LEAVE_CYCLES  = 2'd1;

  logic [1:0] wait_count;

  // march position
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       background;

  logic       descending;
  logic       two_ops;
  logic       op_write;
  logic       op_value;
  logic       last_address;
  logic       last_op_of_element;
  logic       last_element;

  always_comb begin
    descending = (element == 3'd3) | (element == 3'd4);
    two_ops    = (element != 3'd0) & (element != 3'd5);

    case (element)
      3'd0:    op_write = 1'b1;
      3'd5:    op_write = 1'b0;
      default: op_write = second_op;
    endcase

    case (element)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = second_op;
      3'd2:    op_value = ~second_op;
      3'd3:    op_value = second_op;
      3'd4:    op_value = ~second_op;
      default: op_value = 1'b0;
    endcase

    last_address       = descending ? (address == 8'd0) : (address == 8'd255);
    last_op_of_element = ~two_ops | second_op;
    last_element       = element == 3'd5;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      element    <= '0;
      second_op  <= 1'b0;
      address    <= '0;
      background <= 1'b0;
      running    <= 1'b0;
      done       <= 1'b0;
      fail_any   <= 1'b0;
      bist_end   <= 1'b0;
      bist_en    <= 1'b0;
      bist_act   <= 1'b0;
      bist_we    <= 1'b0;
      bist_addr  <= '0;
      bist_bg    <= 1'b0;
      bist_val   <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_end   <= 1'b0;
      bist_act   <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state      <= ENTER;
            wait_count <= '0;
            element    <= '0;
            second_op  <= 1'b0;
            address    <= '0;
            background <= 1'b0;
            running    <= 1'b1;
            done       <= 1'b0;
            fail_any   <= 1'b0;
            bist_clear <= 1'b1;
          end
        end

        ENTER: begin
          bist_en    <= 1'b1;
          wait_count <= wait_count + 2'd1;
          if (wait_count == ENTER_CYCLES) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          bist_act  <= 1'b1;
          bist_we   <= op_write;
          bist_val  <= op_value;
          bist_addr <= address;
          bist_bg   <= background;

          if (!last_op_of_element) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else if (!background) begin
              element    <= '0;
              address    <= '0;
              background <= 1'b1;
            end else begin
              state      <= SETTLE;
              wait_count <= '0;
            end
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == SETTLE_CYCLES - 2'd1) begin
            state      <= LEAVE;
            wait_count <= '0;
            bist_en    <= 1'b0;
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == LEAVE_CYCLES) begin
            state    <= FINISH;
            bist_end <= 1'b1;
          end
        end

        FINISH: begin
          state    <= IDLE;
          running  <= 1'b0;
          done     <= 1'b1;
          fail_any <= |fail;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
