`timescale 1ns/1ps

module latency_tb;
  import roc_pkg::*;

  localparam real CLK_HALF_NS = 7.407 / 2.0;
  localparam real ADC_PERIOD_NS = 12.5;
  localparam real ADC_DATA_DELAY_NS = 2.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam int W = WINDOW;
  localparam int SHAPE_SAMPLES = 16;
  localparam int ENTRIES = 4096;
  localparam string LANE_NAMES = "ABCD";

  // ADC clock phase and frame lag of each lane, all frame bits within 40 ns
  localparam real ADC_PHASE_NS [4] = '{0.0, 4.1, 9.6, 2.3};
  localparam int  ADC_LAG_WORDS [4] = '{0, 0, 1, 2};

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

  always #(CLK_HALF_NS) clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;
  int bound = 32;
  int watchdog_cycles = 3000000;

  task automatic fail(string message);
    $display("ERROR %0d ns: %s", longint'($realtime), message);
    errors++;
  endtask

  // stimulus tables
  logic [63:0] entries [ENTRIES];
  logic [9:0]  shapes [16][SHAPE_SAMPLES];
  logic [9:0]  base [4][8];

  // one pulse in flight on the whole chip
  logic       pulse_on = 1'b0;
  int         pulse_lane;
  int         pulse_channel;
  int         pulse_shape;
  longint     pulse_frame;
  longint     adc_frames [4] = '{default: 0};

  for (genvar l = 0; l < 4; l++) begin : g_adc
    initial begin
      longint word;
      longint frame;
      int channel;
      logic [9:0] value;

      word = -ADC_LAG_WORDS[l];
      #(ADC_PHASE_NS[l]);
      forever begin
        adc_clk[l] = 1'b1;
        #(ADC_DATA_DELAY_NS);

        word++;
        channel = (word >= 0) ? int'(word % 8) : 7;
        frame = (word >= 0) ? word / 8 : -1;
        adc_frames[l] = frame;
        value = base[l][channel];
        if (pulse_on && pulse_lane == l && pulse_channel == channel
            && frame >= pulse_frame && frame < pulse_frame + SHAPE_SAMPLES) begin
          value = value + shapes[pulse_shape][frame - pulse_frame];
        end
        adc_frame[l] = (word >= 0) && (channel == 0);
        adc_data[10*l +: 10] = value;

        #(ADC_PERIOD_NS / 2.0 - ADC_DATA_DELAY_NS);
        adc_clk[l] = 1'b0;
        #(ADC_PERIOD_NS / 2.0);
      end
    end
  end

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

  // expected hit of the pulse in flight
  logic        expect_start = 1'b0;
  logic        expect_hit = 1'b0;
  logic        end_read = 1'b0;
  logic        hit_seen = 1'b0;
  logic [19:0] expect_ts;
  logic [19:0] expect_end;
  longint      end_cycle;
  int          pulse_crossing;
  logic [5:0]  expect_fine;
  logic [13:0] expect_charge;
  int          pulse_offset;
  string       pulse_note;

  logic [19:0] start_time = '0;
  int          latency_max = 0;
  int          hits = 0;

  // A word's sample time is in the front end's register one cycle after its read, so each
  // read is kept for a cycle and then resolved.
  logic        held_read [4] = '{default: 1'b0};
  logic [10:0] held_word [4];
  longint      held_cycle [4];
  int          channel_now [4] = '{default: 7};

  always @(negedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (held_read[l]) begin
        int c;
        logic [19:0] t;
        c = channel_now[l];
        t = lane_time[l];

        if (expect_start && l == pulse_lane && c == pulse_channel && held_word[l][9:0] != base[l][c]) begin
          expect_start = 1'b0;
          expect_hit = 1'b1;
          expect_ts = t + 20'(pulse_crossing - 1);
          expect_end = t + 20'(pulse_crossing - pulse_offset + W - 1);
        end
        if (expect_hit && !end_read && l == pulse_lane && c == pulse_channel && t == expect_end) begin
          end_read = 1'b1;
          end_cycle = held_cycle[l];
        end
      end

      held_read[l] = lane_read[l];
      if (lane_read[l]) begin
        held_word[l] = lane_word[l];
        held_cycle[l] = cycle;
        channel_now[l] = lane_word[l][10] ? 0 : (channel_now[l] == 7 ? 7 : channel_now[l] + 1);
      end
    end

    if (dut.u_merge.out_valid && dut.u_merge.out_ready) begin
      logic [47:0] hit;
      int latency;
      hit = dut.u_merge.out_hit;
      if (!expect_hit || !end_read || hit_seen) begin
        fail($sformatf("unexpected hit %012h", hit));
      end else if (int'(hit[7:6]) != pulse_lane || int'(hit[5:3]) != pulse_channel
                   || hit[47:28] != expect_ts || hit[27:22] != expect_fine
                   || hit[21:8] != expect_charge || hit[2:0] != 3'b000) begin
        fail($sformatf("hit %012h, expected %012h", hit,
                       {expect_ts, expect_fine, expect_charge, 2'(pulse_lane), 3'(pulse_channel), 3'b000}));
        hit_seen = 1'b1;
      end else begin
        latency = int'(cycle - end_cycle);
        hits++;
        hit_seen = 1'b1;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        $display("latency %0d cycles: lane %s channel %0d time %05h fine %0d charge %0d (%s)", latency,
                 LANE_NAMES.substr(pulse_lane, pulse_lane), pulse_channel, expect_ts, hit[27:22],
                 hit[21:8], pulse_note);
        if (latency > bound) begin
          fail($sformatf("latency %0d cycles above %0d", latency, bound));
        end
      end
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

  task automatic wait_frames(int count);
    longint target;
    target = adc_frames[0] + count;
    wait (adc_frames[0] >= target);
  endtask

  task automatic start_readout();
    logic [15:0] status;
    reg_write(15'h0001, 16'h0001);
    for (int i = 0; i < 40; i++) begin
      reg_read(15'h0008, status);
      if (status[11:8] == 4'hF) begin
        break;
      end
    end
    if (status[11:8] != 4'hF || status[0] != 1'b1) begin
      fail($sformatf("readout did not start, STATUS %04h", status));
    end
    wait_frames(8);

    // every lane counts from the start time, and the lanes agree within one sample
    for (int l = 0; l < 4; l++) begin
      logic [19:0] since_start;
      logic [19:0] against_a;
      since_start = lane_time[l] - start_time;
      against_a = lane_time[l] - lane_time[0] + 20'd1;
      if (since_start >= 20'd256 || against_a > 20'd2) begin
        fail($sformatf("lane %s sample time %05h, lane A %05h, start %05h", LANE_NAMES.substr(l, l),
                       lane_time[l], lane_time[0], start_time));
      end
    end
  endtask

  task automatic stop_readout();
    logic [15:0] status;
    reg_write(15'h0001, 16'h0000);
    for (int i = 0; i < 200; i++) begin
      reg_read(15'h0008, status);
      if (status[1:0] == 2'b00) begin
        break;
      end
    end
    if (status[1:0] != 2'b00) begin
      fail($sformatf("readout did not stop, STATUS %04h", status));
    end

    reg_read(15'h000B, status);
    if (status != 16'h0000) begin
      fail($sformatf("%0d hits dropped", status));
    end
  endtask

  task automatic inject(logic [63:0] entry);
    longint limit;
    pulse_lane = int'(entry[59:56]);
    pulse_channel = int'(entry[55:52]);
    pulse_shape = int'(entry[51:48]);
    pulse_crossing = int'(entry[47:40]);
    pulse_offset = int'(entry[39:36]);
    expect_fine = entry[21:16];
    expect_charge = entry[13:0];
    pulse_note = $sformatf("F %0d D %0d P %0d", entry[31:24], entry[35:32], entry[39:36]);

    expect_hit = 1'b0;
    end_read = 1'b0;
    hit_seen = 1'b0;
    expect_start = 1'b1;
    pulse_frame = adc_frames[pulse_lane] + 2;
    pulse_on = 1'b1;

    limit = cycle + 1000;
    wait (hit_seen || cycle > limit);
    if (!hit_seen) begin
      if (expect_start) begin
        fail($sformatf("pulse on lane %s channel %0d never read", LANE_NAMES.substr(pulse_lane, pulse_lane),
                       pulse_channel));
      end else if (!end_read) begin
        fail($sformatf("last sample %05h of lane %s channel %0d never read", expect_end,
                       LANE_NAMES.substr(pulse_lane, pulse_lane), pulse_channel));
      end else begin
        fail($sformatf("missing hit of lane %s channel %0d time %05h", LANE_NAMES.substr(pulse_lane, pulse_lane),
                       pulse_channel, expect_ts));
      end
    end

    wait (adc_frames[pulse_lane] >= pulse_frame + SHAPE_SAMPLES);
    pulse_on = 1'b0;
    expect_start = 1'b0;
    wait_frames(12);
    expect_hit = 1'b0;
  endtask

  initial begin
    string cases;
    logic [15:0] value;
    int pulses;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit";
    end
    void'($value$plusargs("bound=%d", bound));

    for (int i = 0; i < ENTRIES; i++) begin
      entries[i] = 64'hF000_0000_0000_0000;
    end
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < SHAPE_SAMPLES; k++) begin
        shapes[s][k] = '0;
      end
    end
    $readmemh({cases, "/latency.hex"}, entries);
    if (entries[0][63:60] == 4'hF) begin
      fail({"no stimulus in ", cases, "/latency.hex"});
      $fatal(1, "TEST FAIL");
    end

    // tables first, so that the ADCs run at the baseline from reset on
    for (int i = 0; i < ENTRIES && entries[i][63:60] != 4'hF; i++) begin
      if (entries[i][63:60] == 4'h5) begin
        shapes[entries[i][55:52]][entries[i][51:48]] = entries[i][9:0];
      end else if (entries[i][63:60] == 4'h6) begin
        base[entries[i][59:56]][entries[i][55:52]] = entries[i][9:0];
      end
    end

    #(300.0);
    rst_n = 1'b1;
    #(40 * 2.0 * CLK_HALF_NS);

    reg_read(15'h0000, value);
    if (value != CHIP_ID) begin
      fail($sformatf("ID reads %04h", value));
    end

    pulses = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic [63:0] entry;
      entry = entries[i];
      case (entry[63:60])
        4'h1: begin
          reg_write(entry[30:16], entry[15:0]);
          if (entry[30:16] == 15'h0004) begin
            start_time = {entry[11:0], 8'h00};
          end
        end
        4'h2: start_readout();
        4'h3: begin
          inject(entry);
          pulses++;
        end
        4'h4: stop_readout();
        4'h5, 4'h6: ;
        4'hF: break;
        default: fail($sformatf("unknown entry %016h", entry));
      endcase
    end

    reg_read(15'h000A, value);
    if (value != 16'h0000) begin
      fail($sformatf("%0d register writes refused", value));
    end
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("%0d of %0d pulses gave a hit, bound %0d cycles, %0d cycles simulated", hits, pulses,
             bound, cycle);
    if (pulses == 0 || hits != pulses || errors != 0) begin
      $display("TEST FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog after %0d cycles", cycle);
      $display("TEST FAIL");
      $fatal(1, "watchdog");
    end
  end

endmodule
