`timescale 1ns/1ps

module frame_gap_tb;
  import roc_pkg::*;

  localparam real CLK_HALF_NS = 7.407 / 2.0;
  localparam real ADC_PERIOD_NS = 12.5;
  localparam real ADC_DATA_DELAY_NS = 2.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam real ADC_PHASE_NS [4] = '{0.0, 3.3, 7.9, 1.6};

  // core cycles from the start of an SPI write to its effect
  localparam int WRITE_CYCLES = 440;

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
  int seed = 1;

  task automatic fail(string message);
    $display("ERROR %0d ns: %s", longint'($realtime), message);
    errors++;
  endtask

  // xorshift, so that the stimulus does not depend on the simulator
  logic [63:0] random_state;

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + int'(random_state[47:16] % (high - low + 1));
  endfunction

  // quiet ADCs, with the frame bits switched off for a run in which no lane aligns
  logic frame_bits_on = 1'b1;

  for (genvar l = 0; l < 4; l++) begin : g_adc
    initial begin
      longint word;
      word = 0;
      #(ADC_PHASE_NS[l]);
      forever begin
        adc_clk[l] = 1'b1;
        #(ADC_DATA_DELAY_NS);
        word++;
        adc_frame[l] = frame_bits_on && (word % 8 == 0);
        adc_data[10*l +: 10] = 10'(100 + 7 * l + word % 8);
        #(ADC_PERIOD_NS / 2.0 - ADC_DATA_DELAY_NS);
        adc_clk[l] = 1'b0;
        #(ADC_PERIOD_NS / 2.0);
      end
    end
  end

  // records as the assembler writes them into the ring
  logic [HIT_BITS:0] written [$];
  int                run_records = 0;

  always @(negedge clk) begin
    if (dut.back_clk_en && dut.u_frame.record_accept) begin
      written.push_back(dut.u_frame.record);
      run_records++;
    end
  end

  // The receiver takes out_valid and out_data at the rising edges of out_clk and counts the
  // low words from the last word of a record to the first word of the next.
  localparam int KIND_NONE = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_HIT = 2;
  localparam int KIND_TRAILER = 3;

  int          low_words = 0;
  int          word_index = 0;
  logic [47:0] word_record;
  int          last_kind = KIND_NONE;
  int          headers_seen = 0;
  int          trailers_seen = 0;
  int          run_trailers = 0;
  int          first_gap = -1;
  int          gap_count = 0;
  int          gap_inside_run [$];
  int          gap_across [$];
  string       gap_across_note [$];
  int          gaps_wrong = 0;
  string       between = "";
  logic        across = 1'b0;
  int          run_index = 0;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_HEADER:  return "header";
      KIND_HIT:     return "hit";
      KIND_TRAILER: return "trailer";
      default:      return "none";
    endcase
  endfunction

  always @(posedge out_clk) begin
    if (!out_valid) begin
      low_words++;
      if (word_index != 0) begin
        fail($sformatf("out_valid low after word %0d of a record", word_index));
        word_index = 0;
      end
    end else begin
      if (word_index == 0 && low_words > 0) begin
        if (last_kind == KIND_NONE) begin
          first_gap = low_words;
        end else if (last_kind == KIND_TRAILER) begin
          string where;
          gap_count++;
          if (across) begin
            where = {"across ", between == "" ? "back-to-back runs" : between};
            gap_across.push_back(low_words);
            gap_across_note.push_back(where);
          end else begin
            where = "inside a run";
            gap_inside_run.push_back(low_words);
          end
          if (low_words % 4 != 1) begin
            gaps_wrong++;
            fail($sformatf("%0d low words between a trailer and the next header %s, not 4m + 1", low_words, where));
          end
        end else if (low_words % 4 != 0) begin
          fail($sformatf("%0d low words after a %s inside a frame, not 4m", low_words, kind_name(last_kind)));
        end
      end else if (word_index == 0 && last_kind == KIND_TRAILER) begin
        fail("record straight after a trailer, without a low word");
      end

      word_record = {word_record[35:0], out_data};
      word_index++;
      low_words = 0;
      if (word_index == 4) begin
        logic [HIT_BITS:0] expected;
        int kind;
        word_index = 0;
        if (written.size() == 0) begin
          fail($sformatf("record %012h sent, none written", word_record));
          kind = KIND_HIT;
        end else begin
          expected = written.pop_front();
          if (expected[47:0] != word_record) begin
            fail($sformatf("record %012h sent, %012h written", word_record, expected[47:0]));
          end
          kind = expected[HIT_BITS] ? KIND_TRAILER : (last_kind == KIND_TRAILER || last_kind == KIND_NONE)
                 ? KIND_HEADER : KIND_HIT;
        end
        if (kind == KIND_HEADER) begin
          headers_seen++;
          across = 1'b0;
          between = "";
          if (word_record[23:20] != 4'hF) begin
            fail($sformatf("header %012h, lanes %04b in the sort", word_record, word_record[23:20]));
          end
        end else if (kind == KIND_TRAILER) begin
          trailers_seen++;
          run_trailers++;
        end
        last_kind = kind;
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

  task automatic wait_cycles(int count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  // run edges
  logic   running_q = 1'b0;
  logic   enable_q = 1'b0;
  longint enabled_cycle = 0;
  longint disabled_cycle = 0;

  always @(negedge clk) begin
    if (dut.running && !running_q) begin
      enabled_cycle = cycle;
    end
    if (!dut.readout_en && enable_q) begin
      disabled_cycle = cycle;
    end
    running_q = dut.running;
    enable_q = dut.readout_en;
  end

  // runs
  longint run_cycles_min = 0;
  longint run_cycles_max = 0;

  task automatic run(int length, logic aligning);
    logic [15:0] status;
    logic [15:0] frames;
    longint      run_cycles;

    run_records = 0;
    run_trailers = 0;
    frame_bits_on = aligning;
    reg_write(15'h0004, {4'h0, 12'(random_range(0, 4095))});

    reg_write(15'h0001, 16'h0001);
    if (!dut.running) begin
      fail($sformatf("run %0d: readout did not start", run_index));
    end
    wait (cycle >= enabled_cycle + 100);
    if (aligning && dut.in_sort != 4'hF) begin
      fail($sformatf("run %0d: lanes %04b in the sort", run_index, dut.in_sort));
    end else if (!aligning && (dut.in_sort != 4'h0 || dut.timed_out != 4'hF)) begin
      fail($sformatf("run %0d: lanes %04b in the sort, %04b timed out, expected every lane timed out", run_index,
                     dut.in_sort, dut.timed_out));
    end
    wait (cycle >= enabled_cycle + length - WRITE_CYCLES);

    reg_write(15'h0001, 16'h0000);
    run_cycles = disabled_cycle - enabled_cycle;
    if (run_cycles_min == 0 || run_cycles < run_cycles_min) begin
      run_cycles_min = run_cycles;
    end
    if (run_cycles > run_cycles_max) begin
      run_cycles_max = run_cycles;
    end
    for (int i = 0; i < 200; i++) begin
      reg_read(15'h0008, status);
      if (status[1:0] == 2'b00) begin
        break;
      end
    end
    if (status[1:0] != 2'b00) begin
      fail($sformatf("run %0d: readout did not stop, STATUS %04h", run_index, status));
    end
    frame_bits_on = 1'b1;

    // the port is idle once busy falls, so every record is out
    if (written.size() != 0) begin
      fail($sformatf("run %0d: %0d records written and not sent", run_index, written.size()));
    end
    reg_read(15'h000C, frames);
    if (aligning && (run_records == 0 || int'(frames) != run_trailers)) begin
      fail($sformatf("run %0d: %0d records, %0d trailers received, FRAMES %0d", run_index, run_records,
                     run_trailers, frames));
    end else if (!aligning && run_records != 0) begin
      fail($sformatf("run %0d: %0d records written without an aligned lane", run_index, run_records));
    end
    if (aligning) begin
      across = 1'b1;
      between = "";
    end else begin
      between = {between, between == "" ? "" : " and ", "a run without aligned lanes"};
    end
    run_index++;
  endtask

  task automatic bist();
    logic [15:0] status;
    reg_write(15'h0006, 16'h0001);
    for (int i = 0; i < 200; i++) begin
      reg_read(15'h0008, status);
      if (status[3:2] == 2'b10) begin
        break;
      end
    end
    if (status[4:2] != 3'b010) begin
      fail($sformatf("BIST did not end cleanly, STATUS %04h", status));
    end
    between = {between, between == "" ? "" : " and ", "BIST"};
  endtask

  initial begin
    logic [15:0] value;
    string       plan;
    string       gaps;

    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);

    // runs in order: a run (R), a run in which no lane aligns (U), BIST (B)
    if (!$value$plusargs("plan=%s", plan)) begin
      plan = "RRRRBRURBURRR";
    end

    #(300.0);
    rst_n = 1'b1;
    #(40 * 2.0 * CLK_HALF_NS);

    reg_read(15'h0000, value);
    if (value != CHIP_ID) begin
      fail($sformatf("ID reads %04h", value));
    end

    for (int i = 0; i < plan.len(); i++) begin
      case (plan[i])
        "R": run(random_range(600, 5000), 1'b1);
        "U": run(random_range(600, 5000), 1'b0);
        "B": bist();
        default: fail($sformatf("unknown step %s in the plan", plan.substr(i, i)));
      endcase
      wait_cycles(random_range(0, 2000));
    end

    reg_read(15'h000A, value);
    if (value != 16'h0000) begin
      fail($sformatf("%0d register writes refused", value));
    end

    gaps = "";
    foreach (gap_across[i]) begin
      gaps = {gaps, $sformatf(" %0d", gap_across[i])};
    end
    $display("FIGURE gaps_across_runs_words%s", gaps);
    gaps = "";
    foreach (gap_inside_run[i]) begin
      gaps = {gaps, $sformatf(" %0d", gap_inside_run[i])};
    end
    $display("FIGURE gaps_inside_runs_words%s", gaps);
    $display("FIGURE first_gap_after_reset_words %0d", first_gap);
    foreach (gap_across[i]) begin
      $display("gap of %0d low words %s", gap_across[i], gap_across_note[i]);
    end
    $display("%0d headers, %0d trailers, %0d gaps between frames of which %0d not 4m + 1, runs of %0d to %0d cycles, %0d cycles simulated",
             headers_seen, trailers_seen, gap_count, gaps_wrong, run_cycles_min, run_cycles_max, cycle);
    if (gap_across.size() == 0) begin
      fail("no gap across runs measured");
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
    if (cycle > 400000) begin
      $display("ERROR watchdog after %0d cycles", cycle);
      $display("TEST FAIL");
      $fatal(1, "watchdog");
    end
  end

endmodule
