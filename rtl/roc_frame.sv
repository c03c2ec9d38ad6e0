module roc_frame
  import roc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 gate_open,

  input  logic [3:0]           frame_k,
  input  logic [TS_BITS-1:0]   time_start,
  input  logic                 started,
  input  logic                 running,
  input  logic                 drain,

  input  logic [3:0]           in_sort,
  input  logic [4*TS_BITS-1:0] complete_ts,
  input  logic [3:0]           drop,
  input  logic                 lanes_flushed,
  input  logic                 sorter_empty,

  input  logic                 hit_valid,
  input  logic [HIT_BITS-1:0]  hit,
  output logic                 hit_ready,

  output logic                 drain_done,
  output logic [15:0]          frames_sent,
  output logic [15:0]          dropped_total,

  output logic                 out_clk,
  output logic                 out_valid,
  output logic [11:0]          out_data,

  input  logic                 bist_en,
  input  logic                 bist_act,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_bg,
  input  logic                 bist_val,
  input  logic                 bist_clear,
  input  logic                 bist_end,
  output logic [1:0]           bist_fail
);

  // clock divider
  logic clk_div2;
  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_div2 <= 1'b0;
    end else begin
      clk_div2 <= ~clk_div2;
    end
  end

  roc_clock_mux u_out_mux (
    .clk0 (clk_div2),
    .clk1 (clk),
    .sel  (test_mode),
    .clk  (word_clk)
  );

  assign out_clk = ~clk_div2;

  // run start
  logic running_q;
  logic run_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= running;
    end
  end

  assign run_start = running & ~running_q;

  // assembler
  logic              record_valid;
  logic [HIT_BITS:0] record;
  logic              record_ready;
  logic              assembler_idle;

  roc_frame_assembler u_assembler (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_open    (gate_open),
    .frame_k       (frame_k),
    .time_start    (time_start),
    .started       (started),
    .run_start     (run_start),
    .drain         (drain),
    .in_sort       (in_sort),
    .complete_ts   (complete_ts),
    .drop          (drop),
    .lanes_flushed (lanes_flushed),
    .sorter_empty  (sorter_empty),
    .hit_valid     (hit_valid),
    .hit           (hit),
    .hit_ready     (hit_ready),
    .record_valid  (record_valid),
    .record        (record),
    .record_ready  (record_ready),
    .idle          (assembler_idle),
    .dropped_total (dropped_total)
  );

  // ring pointers, bit 8 selects the frame buffer
  logic [9:0]        write_pointer;
  logic [9:0]        commit_pointer;
  logic [9:0]        read_pointer;
  logic              ring_full;
  logic              write_valid;
  logic [8:0]        write_address;
  logic [HIT_BITS:0] write_data;
  logic              read_request;
  logic              read_select;
  logic              conflict;
  logic              write_done;
  logic              record_accept;

  // full when the write pointer is one lap ahead
  assign ring_full     = (write_pointer[8:0] == read_pointer[8:0]) & (write_pointer[9] ^ read_pointer[9]);
  assign conflict      = write_valid & read_request & (write_address[8] == read_pointer[8]);
  assign write_done    = write_valid & ~conflict;
  assign record_ready  = (~write_valid | write_done) & ~ring_full;
  assign record_accept = record_valid & record_ready;

  // Write stage, so that the macro pins are driven from registers. It keeps its
  // enables because its load follows the end-of-run close, which comes from the lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_valid   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else if (bist_end) begin
      write_pointer <= '0;
      write_valid   <= 1'b0;
    end else if (record_accept) begin
      write_valid   <= 1'b1;
      write_address <= write_pointer[8:0];
      write_data    <= record;
      write_pointer <= write_pointer + 10'd1;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  // commit and read pointers, cleared at the end of bist
  logic commit_load;
  logic commit_clk;
  logic read_load;
  logic read_clk;

  assign commit_load = bist_end | write_done;
  assign read_load   = bist_end | read_request;

  roc_clock_gate u_commit_gate (.clk(clk), .en(commit_load), .test_en(gate_open), .gclk(commit_clk));
  roc_clock_gate u_read_gate (.clk(clk), .en(read_load), .test_en(gate_open), .gclk(read_clk));

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer <= '0;
    end else if (bist_end) begin
      commit_pointer <= '0;
    end else begin
      commit_pointer <= commit_pointer + 10'd1;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_select  <= 1'b0;
    end else if (bist_end) begin
      read_pointer <= '0;
      read_select  <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 10'd1;
      read_select  <= read_pointer[8];
    end
  end

  // frame buffers, the port read wins over the write
  logic [1:0]  ring_read;
  logic [1:0]  ring_req;
  logic [7:0]  ring_addr [2];
  logic [63:0] ring_rdata [2];

  for (genvar m = 0; m < 2; m++) begin : g_ring_port
    assign ring_read[m] = read_request & (read_pointer[8] == m[0]);
    assign ring_req[m]  = ring_read[m] | (write_valid & (write_address[8] == m[0]));
    assign ring_addr[m] = ring_read[m] ? read_pointer[7:0] : write_address[7:0];
  end

  roc_sram #(.WIDTH(64)) u_ring_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .gate_open  (gate_open),
    .req        (ring_req[0]),
    .we         (~ring_read[0]),
    .addr       (ring_addr[0]),
    .wdata      ({{(63-HIT_BITS){1'b0}}, write_data}),
    .rdata      (ring_rdata[0]),
    .bist_en    (bist_en),
    .bist_act   (bist_act),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_val   (bist_val),
    .bist_clear (bist_clear),
    .fail       (bist_fail[0])
  );

  roc_sram #(.WIDTH(64)) u_ring_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .gate_open  (gate_open),
    .req        (ring_req[1]),
    .we         (~ring_read[1]),
    .addr       (ring_addr[1]),
    .wdata      ({{(63-HIT_BITS){1'b0}}, write_data}),
    .rdata      (ring_rdata[1]),
    .bist_en    (bist_en),
    .bist_act   (bist_act),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_val   (bist_val),
    .bist_clear (bist_clear),
    .fail       (bist_fail[1])
  );

  // output port
  logic [HIT_BITS:0] read_data;
  logic              port_idle;

  assign read_data = read_select ? ring_rdata[1][HIT_BITS:0] : ring_rdata[0][HIT_BITS:0];

  roc_frame_port u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_open     (gate_open),
    .word_clk       (word_clk),
    .word_slot      (clk_div2),
    .run_start      (run_start),
    .clear          (bist_end),
    .record_waiting (commit_pointer != read_pointer),
    .read_request   (read_request),
    .read_data      (read_data),
    .idle           (port_idle),
    .frames_sent    (frames_sent),
    .out_valid      (out_valid),
    .out_data       (out_data)
  );

  assign drain_done = drain & assembler_idle & sorter_empty & ~write_valid
                    & (commit_pointer == read_pointer) & port_idle;

endmodule
