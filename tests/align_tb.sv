`timescale 1ns/1ps

module align_tb;
  import roc_pkg::*;

  localparam real ADC_PERIOD_NS = 12.5;
  localparam real FRAME_NS = 8.0 * ADC_PERIOD_NS;
  localparam real INPUT_DELAY_MIN_NS = 1.0;
  localparam real INPUT_DELAY_MAX_NS = 5.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam string LANE_NAMES = "ABCD";

  real period_ns = 7.407;
  real skew_ns = 27.0;
  real crossing_ns = 0.0;
  int  late_sync = 0;
  int  seed = 1;
  int  restarts = 20;
  logic configured = 1'b0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic [3:0]  adc_clk = '0;
  logic [3:0]  adc_frame = '0;
  logic [39:0] adc_data = '0;
  wire         bist_done;
  wire         bist_fail;
  wire         out_clk;
  wire         out_valid;
  wire  [11:0] out_data;
  wire  [3:0]  scan_out;

  roc_core dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .adc_clk   (adc_clk),
    .adc_frame (adc_frame),
    .adc_data  (adc_data),
    .spi_miso  (spi_miso),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_data  (out_data),
    .scan_out  (scan_out)
  );

  // Edges are placed on an absolute grid, so that a period such as 6.667 ns does not drift
  // by the picosecond rounding of each half period.
  initial begin
    longint half;
    wait (configured);
    half = 0;
    forever begin
      half++;
      #(half * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0d ns: %s", longint'($realtime), message);
    errors++;
  endtask

  function automatic real uniform(real low, real high);
    return low + (high - low) * (real'($urandom) / 4294967296.0);
  endfunction

  // adc layout of the current restart
  real    adc_origin [4];
  real    input_delay [4];
  real    pin_offset [4];
  real    core_delay [4];
  longint base_frame;
  logic   adc_hold = 1'b0;
  logic [3:0] adc_parked = '0;

  // Word k of a lane is taken at edge k of its grid and was put on the pins one input delay
  // after edge k - 1. Every eighth word carries the frame bit and, as its sample, the frame
  // number, which is the same on every lane and tells the frame bits apart across runs.
  for (genvar l = 0; l < 4; l++) begin : g_adc
    initial begin
      longint word;
      wait (configured);
      forever begin
        if (adc_hold) begin
          adc_parked[l] = 1'b1;
          wait (!adc_hold);
          adc_parked[l] = 1'b0;
        end

        word = longint'($floor(($realtime - adc_origin[l]) / ADC_PERIOD_NS)) + 1;
        #(adc_origin[l] + real'(word) * ADC_PERIOD_NS - $realtime);
        adc_clk[l] = 1'b1;

        #(input_delay[l]);
        word++;
        adc_frame[l] = word % 8 == 0;
        adc_data[10*l +: 10] = (word % 8 == 0) ? 10'(base_frame + word / 8) : 10'(16 * (word % 8));

        #(ADC_PERIOD_NS / 2.0 - input_delay[l]);
        adc_clk[l] = 1'b0;
      end
    end
  end

  // The spread at the pins is taken between the frame bits' data edges. Lane A sits at one
  // end of it, so that the reference sees the whole skew, and the lane at the other end is
  // drawn. The earliest lane has the longest input delay and the latest the shortest, which
  // widens the spread of the sampling edges by the input delay range. The latest lane can
  // also be given the crossing delay of its pointer and a late synchronizer.
  task automatic lay_out();
    int  other;
    int  first;
    int  last;
    real base;

    other = 1 + int'($urandom_range(2, 0));
    if ($urandom_range(1, 0) == 0) begin
      first = 0;
      last  = other;
    end else begin
      first = other;
      last  = 0;
    end

    for (int l = 0; l < 4; l++) begin
      core_delay[l] = 0.0;
      if (l == first) begin
        pin_offset[l]  = 0.0;
        input_delay[l] = INPUT_DELAY_MAX_NS;
      end else if (l == last) begin
        pin_offset[l]  = skew_ns;
        input_delay[l] = INPUT_DELAY_MIN_NS;
        core_delay[l]  = crossing_ns + real'(late_sync) * period_ns;
      end else begin
        pin_offset[l]  = uniform(0.0, skew_ns);
        input_delay[l] = uniform(INPUT_DELAY_MIN_NS, INPUT_DELAY_MAX_NS);
      end
    end

    base_frame = longint'($floor($realtime / FRAME_NS)) - 20;
    base = real'(base_frame) * FRAME_NS + uniform(0.0, FRAME_NS);
    for (int l = 0; l < 4; l++) begin
      adc_origin[l] = base + pin_offset[l] - input_delay[l] + ADC_PERIOD_NS + core_delay[l];
    end
  endtask

  task automatic move_clocks();
    adc_hold = 1'b1;
    wait (&adc_parked);
    #(20.0);
    lay_out();
    adc_hold = 1'b0;
  endtask

  // lane read side by reference into the design
  logic        lane_read [4];
  logic [10:0] lane_word [4];
  logic [19:0] lane_time [4];

  assign lane_read[0] = dut.u_lane_a.rx_rd;
  assign lane_read[1] = dut.u_lane_b.rx_rd;
  assign lane_read[2] = dut.u_lane_c.rx_rd;
  assign lane_read[3] = dut.u_lane_d.rx_rd;
  assign lane_word[0] = dut.u_lane_a.rx_data;
  assign lane_word[1] = dut.u_lane_b.rx_data;
  assign lane_word[2] = dut.u_lane_c.rx_data;
  assign lane_word[3] = dut.u_lane_d.rx_data;
  assign lane_time[0] = dut.u_lane_a.u_front.sample_time;
  assign lane_time[1] = dut.u_lane_b.u_front.sample_time;
  assign lane_time[2] = dut.u_lane_c.u_front.sample_time;
  assign lane_time[3] = dut.u_lane_d.u_front.sample_time;

  // frame bit reads of the current run
  int          run_id = 0;
  logic        warm_q = 1'b0;
  longint      read_cycle [4][1024];
  int          read_run [4][1024];
  longint      last_cycle [4];
  int          last_tag [4];
  logic        held_frame [4] = '{default: 1'b0};
  int          held_tag [4];

  // alignment of the current run
  logic [19:0] start_time = '0;
  logic        align_seen = 1'b0;
  int          reference;
  longint      c0;
  int          m0;
  longint      measure_cycle;
  int          measured_run = 0;
  int          offset [4];
  logic [3:0]  offset_known;
  logic [3:0]  timeouts_seen;
  logic [3:0]  times_wrong;

  int          offset_max = 0;
  int          sample_checks = 0;
  int          restart;

  function automatic string lane_name(int l);
    return LANE_NAMES.substr(l, l);
  endfunction

  function automatic string signed_text(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  always @(negedge clk) begin
    if (dut.warm && !warm_q) begin
      run_id++;
      align_seen = 1'b0;
      timeouts_seen = '0;
      times_wrong = '0;
    end
    warm_q = dut.warm;
    timeouts_seen |= dut.timed_out;

    for (int l = 0; l < 4; l++) begin
      // A frame bit's sample time is in the front end's register one cycle after its read.
      // The frame bit aligned while the lane seeks gets it a cycle later, so the checks start
      // at the next frame. Only the first wrong time of a lane in a run is reported.
      if (held_frame[l] && align_seen && !timeouts_seen[l] && dut.aligned[l]) begin
        int frames;
        frames = (held_tag[l] - m0) & 1023;
        if (frames > 0 && frames < 512) begin
          sample_checks++;
          if (lane_time[l] != start_time + 20'(frames) && !times_wrong[l]) begin
            times_wrong[l] = 1'b1;
            fail($sformatf("restart %0d: lane %s frame %0d has sample time %05h, expected %05h", restart,
                           lane_name(l), held_tag[l], lane_time[l], start_time + 20'(frames)));
          end
        end
      end

      held_frame[l] = lane_read[l] && lane_word[l][10];
      if (held_frame[l]) begin
        held_tag[l] = int'(lane_word[l][9:0]);
        read_cycle[l][held_tag[l]] = cycle;
        read_run[l][held_tag[l]] = run_id;
        last_cycle[l] = cycle;
        last_tag[l] = held_tag[l];
      end
    end

    // the align pulse comes two cycles after the reference lane's read
    if (dut.align) begin
      align_seen = 1'b1;
      reference = 0;
      for (int l = 3; l >= 0; l--) begin
        if (dut.u_readout.reference[l]) begin
          reference = l;
        end
      end
      c0 = cycle - 2;
      m0 = last_tag[reference];
      measure_cycle = cycle + 40;
      if (last_cycle[reference] != c0) begin
        fail($sformatf("restart %0d: align pulse in cycle %0d, reference lane %s read its frame bit in cycle %0d",
                       restart, cycle, lane_name(reference), last_cycle[reference]));
      end
    end

    if (align_seen && cycle == measure_cycle) begin
      for (int l = 0; l < 4; l++) begin
        offset_known[l] = read_run[l][m0] == run_id;
        offset[l] = offset_known[l] ? int'(read_cycle[l][m0] - c0) : 0;
        if (offset_known[l] && (offset[l] > offset_max || -offset[l] > offset_max)) begin
          offset_max = offset[l] < 0 ? -offset[l] : offset[l];
        end
      end
      measured_run = run_id;
    end
  end

  // spi
  task automatic spi_frame(input int bits, input logic [39:0] data, output logic [15:0] read);
    read = '0;
    spi_cs_n = 1'b0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = data[i];
      #(SCLK_HALF_NS);
      spi_sclk = 1'b1;
      if (i < 16) begin
        read = {read[14:0], spi_miso};
      end
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCLK_HALF_NS);
  endtask

  task automatic reg_write(logic [14:0] address, logic [15:0] data);
    logic [15:0] unused;
    spi_frame(32, {8'h00, 1'b1, address, data}, unused);
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [15:0] data);
    spi_frame(40, {1'b0, address, 8'h00, 16'h0000}, data);
  endtask

  // lanes against the reference and STATUS, once the alignment is measured
  task automatic check_alignment();
    logic [15:0] status;
    string       offsets;

    reg_read(15'h0008, status);
    offsets = "";
    for (int l = 0; l < 4; l++) begin
      if (l != reference) begin
        offsets = {offsets, $sformatf(" %s %s", lane_name(l), offset_known[l] ? signed_text(offset[l]) : "none")};
      end
    end
    $display("restart %0d: reference %s, read cycles from it%s, STATUS %04h", restart, lane_name(reference),
             offsets, status);

    if (status[0] != 1'b1) begin
      fail($sformatf("restart %0d: readout not on, STATUS %04h", restart, status));
    end
    for (int l = 0; l < 4; l++) begin
      string seen;
      seen = offset_known[l] ? {"read ", signed_text(offset[l]), " cycles from the reference"}
                             : "frame bit never read";
      if (status[12 + l]) begin
        fail($sformatf("restart %0d: lane %s timed out, STATUS %04h, %s", restart, lane_name(l), status, seen));
      end else if (!status[8 + l]) begin
        fail($sformatf("restart %0d: lane %s not in the sort, STATUS %04h", restart, lane_name(l), status));
      end else if (!offset_known[l] || offset[l] > ALIGN_WINDOW || offset[l] < -ALIGN_WINDOW) begin
        fail($sformatf("restart %0d: lane %s stayed in the sort, %s", restart, lane_name(l), seen));
      end
      if (status[12 + l] != timeouts_seen[l]) begin
        fail($sformatf("restart %0d: lane %s timeout %b in STATUS, %b in the lane", restart, lane_name(l),
                       status[12 + l], timeouts_seen[l]));
      end
    end
  endtask

  task automatic align_run();
    logic [15:0] status;
    logic [11:0] start_field;
    longint      limit;

    start_field = 12'($urandom);
    reg_write(15'h0004, {4'h0, start_field});
    start_time = {start_field, 8'h00};
    #(uniform(0.0, 2.0 * FRAME_NS));

    reg_write(15'h0001, 16'h0001);
    limit = cycle + 1000;
    wait (measured_run == restart + 1 || cycle > limit);
    if (measured_run == restart + 1) begin
      check_alignment();
    end else begin
      fail($sformatf("restart %0d: no alignment within 1000 cycles", restart));
    end

    // a run of random length leaves the fifo pointers anywhere
    #(uniform(0.0, 20.0 * FRAME_NS));
    reg_write(15'h0001, 16'h0000);
    for (int i = 0; i < 200; i++) begin
      reg_read(15'h0008, status);
      if (status[1:0] == 2'b00) begin
        break;
      end
    end
    if (status[1:0] != 2'b00) begin
      fail($sformatf("restart %0d: readout did not stop, STATUS %04h", restart, status));
    end
  endtask

  initial begin
    logic [15:0] value;
    real spread;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("skew_ns=%f", skew_ns));
    void'($value$plusargs("crossing_ns=%f", crossing_ns));
    void'($value$plusargs("late_sync=%d", late_sync));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("restarts=%d", restarts));
    void'($urandom(seed));
    lay_out();
    configured = 1'b1;

    #(300.0);
    rst_n = 1'b1;
    #(40.0 * period_ns);

    reg_read(15'h0000, value);
    if (value != CHIP_ID) begin
      fail($sformatf("ID reads %04h", value));
    end

    for (restart = 0; restart < restarts; restart++) begin
      // Some restarts clear the fifo pointers of a random set of receivers, the others start
      // with the words that the last drain left.
      if (restart > 0) begin
        move_clocks();
        if ($urandom_range(1, 0) == 1) begin
          reg_write(15'h0005, {12'h000, 4'($urandom_range(15, 1))});
          reg_write(15'h0005, 16'h0000);
        end
      end
      align_run();
    end

    reg_read(15'h000A, value);
    if (value != 16'h0000) begin
      fail($sformatf("%0d register writes refused", value));
    end

    spread = skew_ns + INPUT_DELAY_MAX_NS - INPUT_DELAY_MIN_NS + crossing_ns + real'(late_sync) * period_ns;
    $display("FIGURE align_offset_max_cycles %0d", offset_max);
    $display("FIGURE sampling_spread_ns %.3f", spread);
    $display("period %.3f ns, skew %.2f ns, sampling edges %.3f ns apart (%.2f cycles), %0d restarts, %0d sample times",
             period_ns, skew_ns, spread, spread / period_ns, restarts, sample_checks);
    if (sample_checks == 0) begin
      fail("no sample time checked");
    end
    if (errors != 0) begin
      $display("TEST FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > 2000000) begin
      $display("ERROR watchdog after %0d cycles", cycle);
      $display("TEST FAIL");
      $fatal(1, "watchdog");
    end
  end

endmodule
