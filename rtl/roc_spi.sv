module roc_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_open,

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
  logic        bit_rise;
  logic        bit_fall;

  assign selected = active & ~cs_n_sync;
  assign bit_rise = selected & sclk_rise;
  assign bit_fall = selected & sclk_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      bit_count  <= '0;
      read_frame <= 1'b0;
    end else begin
      if (cs_n_sync) begin
        active     <= armed;
        bit_count  <= '0;
        read_frame <= 1'b0;
      end else if (bit_rise) begin
        if (bit_count != 6'd40) begin
          bit_count <= bit_count + 6'd1;
        end
        if (bit_count == 6'd15) begin
          read_frame <= ~shift_in[14];
        end
      end
    end
  end

  // command and write data shift register
  logic shift_in_load;
  logic shift_in_clk;

  assign shift_in_load = bit_rise & (bit_count < 6'd31);

  roc_clock_gate u_shift_in_gate (.clk(clk), .en(shift_in_load), .test_en(gate_open), .gclk(shift_in_clk));

  always_ff @(posedge shift_in_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[29:0], mosi_sync};
    end
  end

  // bus requests
  logic read_command;
  logic write_command;

  assign read_command  = bit_rise & (bit_count == 6'd15) & ~shift_in[14];
  assign write_command = bit_rise & (bit_count == 6'd31) & shift_in[30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_wr <= 1'b0;
      bus_rd <= 1'b0;
    end else begin
      bus_wr <= write_command;
      bus_rd <= read_command;
    end
  end

  logic addr_load;
  logic addr_clk;
  logic wdata_clk;

  assign addr_load = read_command | write_command;

  roc_clock_gate u_addr_gate (.clk(clk), .en(addr_load), .test_en(gate_open), .gclk(addr_clk));
  roc_clock_gate u_wdata_gate (.clk(clk), .en(write_command), .test_en(gate_open), .gclk(wdata_clk));

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_addr <= '0;
    end else if (write_command) begin
      bus_addr <= shift_in[29:15];
    end else begin
      bus_addr <= {shift_in[13:0], mosi_sync};
    end
  end

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_wdata <= '0;
    end else begin
      bus_wdata <= {shift_in[14:0], mosi_sync};
    end
  end

  // read data out
  logic data_phase;
  logic shift_out_load;
  logic shift_out_clk;

  assign data_phase     = read_frame & (bit_count >= 6'd24) & (bit_count < 6'd40);
  assign shift_out_load = bus_rvalid | (bit_fall & data_phase);

  roc_clock_gate u_shift_out_gate (.clk(clk), .en(shift_out_load), .test_en(gate_open), .gclk(shift_out_clk));

  always_ff @(posedge shift_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
    end else if (bus_rvalid) begin
      shift_out <= bus_rdata;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else if (!selected) begin
      spi_miso <= 1'b0;
    end else if (sclk_fall) begin
      spi_miso <= data_phase & shift_out[15];
    end
  end

endmodule
