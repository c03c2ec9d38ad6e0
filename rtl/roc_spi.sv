module roc_spi (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        bus_wr,
  output logic        bus_rd,
  output logic [14:0] bus_addr,
  output logic [15:0] bus_wdata,
  input  logic [15:0] bus_rdata,
  input  logic        bus_rvalid
);

  // pin synchronizers
  logic [2:0] pins_sync;
  logic       sclk_sync;
  logic       cs_n_sync;
  logic       mosi_sync;

  roc_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sclk, spi_cs_n, spi_mosi}),
    .q     (pins_sync)
  );

  assign sclk_sync = pins_sync[2];
  assign cs_n_sync = pins_sync[1];
  assign mosi_sync = pins_sync[0];

  // sclk edges
  logic sclk_last;
  logic sclk_rise;
  logic sclk_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
    end else begin
      sclk_last <= sclk_sync;
    end
  end

  assign sclk_rise = sclk_sync & ~sclk_last;
  assign sclk_fall = ~sclk_sync & sclk_last;

  // start-up hold-off
  // the slave is armed only once this count has run out with cs_n high. with
  // the reset and pin synchronizers a frame that begins up to 16 core cycles
  // after the reset release is ignored, and one that begins 20 cycles after it
  // is served, whichever way the synchronizers resolve.
  localparam int HOLDOFF_CYCLES = 16;

  logic [4:0] holdoff_count;
  logic       armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= '0;
      armed         <= 1'b0;
    end else begin
      if (holdoff_count != 5'(HOLDOFF_CYCLES)) begin
        holdoff_count <= holdoff_count + 5'd1;
      end else if (cs_n_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // frame state
  logic        active;
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic        read_frame;
  logic [15:0] shift_out;

  logic        selected;
  assign selected = active & ~cs_n_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      bit_count  <= '0;
      shift_in   <= '0;
      read_frame <= 1'b0;
    end else begin
      if (cs_n_sync) begin
        active     <= armed;
        bit_count  <= '0;
        read_frame <= 1'b0;
      end else if (active && sclk_rise) begin
        if (bit_count != 6'd40) begin
          bit_count <= bit_count + 6'd1;
        end
        if (bit_count < 6'd31) begin
          shift_in <= {shift_in[29:0], mosi_sync};
        end
        if (bit_count == 6'd15) begin
          read_frame <= ~shift_in[14];
        end
      end
    end
  end

  // bus requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_wr    <= 1'b0;
      bus_rd    <= 1'b0;
      bus_addr  <= '0;
      bus_wdata <= '0;
    end else begin
      bus_wr <= 1'b0;
      bus_rd <= 1'b0;
      if (selected && sclk_rise) begin
        if (bit_count == 6'd15 && !shift_in[14]) begin
          bus_rd   <= 1'b1;
          bus_addr <= {shift_in[13:0], mosi_sync};
        end
        if (bit_count == 6'd31 && shift_in[30]) begin
          bus_wr    <= 1'b1;
          bus_addr  <= shift_in[29:15];
          bus_wdata <= {shift_in[14:0], mosi_sync};
        end
      end
    end
  end

  // read data out
  logic data_phase;
  assign data_phase = read_frame & (bit_count >= 6'd24) & (bit_count < 6'd40);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
      spi_miso  <= 1'b0;
    end else begin
      if (bus_rvalid) begin
        shift_out <= bus_rdata;
      end else if (selected && sclk_fall && data_phase) begin
        shift_out <= {shift_out[14:0], 1'b0};
      end

      if (!selected) begin
        spi_miso <= 1'b0;
      end else if (sclk_fall) begin
        spi_miso <= data_phase & shift_out[15];
      end
    end
  end

endmodule
