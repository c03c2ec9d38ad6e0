  // registers
  localparam logic [14:0] REG_ID         = 15'h0000;
  localparam logic [14:0] REG_READOUT    = 15'h0001;
  localparam logic [14:0] REG_LANE_EN    = 15'h0002;
  localparam logic [14:0] REG_FRAME_K    = 15'h0003;
  localparam logic [14:0] REG_TIME_START = 15'h0004;
  localparam logic [14:0] REG_RX_RESET   = 15'h0005;
  localparam logic [14:0] REG_BIST       = 15'h0006;
  localparam logic [14:0] REG_STATUS     = 15'h0008;
  localparam logic [14:0] REG_BIST_FAIL  = 15'h0009;
  localparam logic [14:0] REG_REFUSED    = 15'h000A;
  localparam logic [14:0] REG_DROPPED    = 15'h000B;
  localparam logic [14:0] REG_FRAMES     = 15'h000C;

  function automatic logic [14:0] reg_cfd(int lane);
    return 15'(16'h0100 + 16'h0040 * lane);
  endfunction

  function automatic logic [14:0] reg_ped(int lane, int channel);
    return 15'(16'h0108 + 16'h0040 * lane + channel);
  endfunction

  function automatic logic [14:0] reg_thr(int lane, int channel);
    return 15'(16'h0110 + 16'h0040 * lane + channel);
  endfunction

  function automatic logic [14:0] reg_template(int lane, int address, int half);
    return 15'(16'h1000 + 16'h0200 * lane + 2 * address + half);
  endfunction

  localparam int WATCHDOG_NS = 4_000_000;

  // spi at its highest rate, 10 MHz
  localparam real SCLK_HALF_NS = 50.0;
  localparam real CS_GAP_NS = 200.0;

  // Adc timing: one source for all four ADCs, frame bits within 40 ns. Each
  // word is valid at the pins from 5.0 ns after one rising edge to 1.0 ns
  // after the next, the input window of the interface, and the bench drives
  // the complement in between.
  localparam real ADC_PERIOD_NS = 12.5;
  localparam real ADC_HOLD_NS = 1.0;
  localparam real ADC_SETUP_NS = 5.0;
  localparam real ADC_DATA_DELAY_NS = 3.0;
  localparam real FRAME_PERIOD_NS = 100.0;
  real adc_phase_ns [4] = '{2.5, 0.0, 1.5, 4.0};
  int  adc_word_offset [4] = '{1, 0, 3, 2};

  // A frame bit becomes S when it reaches the pins more than RX_LATENCY_NS
  // before the end of the warm-up, counted from a write taken 6 cycles after
  // the 32nd SCLK edge. Measured once on the RTL by sweeping the enable over a
  // frame period; the marker hit checks every run to within one frame.
  localparam real RX_LATENCY_NS = 22.0;
  localparam real WRITE_LATENCY_CYCLES = 6.0;
  localparam int WARMUP_CYCLES = 32;

  // case data
  localparam int SEG_WORDS = 25;
  localparam int PAUSE_SPACING = 30;
  localparam int FLAG_CONTENDED = 1;
  localparam int FLAG_QUIET = 2;
  localparam int FLAG_NO_RUN = 4;
  localparam int FLAG_EXACT_START = 8;

  logic [31:0] seg_mem    [0:1023];
  logic [79:0] adc_mem    [0:16383];
  logic [47:0] hit_mem    [0:8191];
  logic [31:0] write_mem  [0:4095];
  logic [31:0] read_mem   [0:2047];
  logic [47:0] frame_mem  [0:255];
  int segments;

  // segment fields
  typedef struct {
    int adc_offset;
    int adc_frames;
    int head;
    int hit_offset;
    int hit_count;
    int write_offset;
    int write_count;
    int read_offset;
    int read_count;
    int frame_offset;
    int frame_records;
    int time_start;
    int k;
    int lane_en;
    int header_lanes;
    int hit_lanes;
    int flags;
    int event_index;
    int length;
    int window;
    int marker [4];
    int dropped;
  } segment_t;

  segment_t seg [0:31];

  string test_name;
  int errors;
  int runs_checked = 0;
  int total_matched = 0;
  int total_frames = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0d ns: %s", longint'($realtime), message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition)
      fail(message);
  endtask

  function automatic int count_entries(string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line.substr(0, 1) != "//" && line != "\n")
        count++;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic load_file(string name, string path);
    int entries;
    entries = count_entries(path);
    if (entries < 0)
      fail($sformatf("missing case file %s", path));
    else begin
      case (name)
        "seg":    $readmemh(path, seg_mem);
        "adc":    $readmemh(path, adc_mem);
        "hits":   $readmemh(path, hit_mem);
        "writes": $readmemh(path, write_mem);
        "reads":  $readmemh(path, read_mem);
        "frames": $readmemh(path, frame_mem);
        default:  fail(name);
      endcase
      if (name == "seg")
        segments = entries / SEG_WORDS;
    end
  endtask

  task automatic load_cases(string name);
    string root;
    string dir;
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    dir = {root, "/", name, "/"};
    segments = 0;
    load_file("seg", {dir, "seg.hex"});
    load_file("adc", {dir, "adc.hex"});
    load_file("hits", {dir, "hits.hex"});
    load_file("writes", {dir, "writes.hex"});
    load_file("reads", {dir, "reads.hex"});
    load_file("frames", {dir, "frames.hex"});
    if (segments == 0) begin
      fail($sformatf("no segments for run %s", name));
      $display("BENCH FAIL");
      $finish;
    end
    for (int s = 0; s < segments; s++) begin
      int b;
      b = s * SEG_WORDS;
      seg[s].adc_offset    = seg_mem[b + 0];
      seg[s].adc_frames    = seg_mem[b + 1];
      seg[s].head          = seg_mem[b + 2];
      seg[s].hit_offset    = seg_mem[b + 3];
      seg[s].hit_count     = seg_mem[b + 4];
      seg[s].write_offset  = seg_mem[b + 5];
      seg[s].write_count   = seg_mem[b + 6];
      seg[s].read_offset   = seg_mem[b + 7];
      seg[s].read_count    = seg_mem[b + 8];
      seg[s].frame_offset  = seg_mem[b + 9];
      seg[s].frame_records = seg_mem[b + 10];
      seg[s].time_start    = seg_mem[b + 11];
      seg[s].k             = seg_mem[b + 12];
      seg[s].lane_en       = seg_mem[b + 13];
      seg[s].header_lanes  = seg_mem[b + 14];
      seg[s].hit_lanes     = seg_mem[b + 15];
      seg[s].flags         = seg_mem[b + 16];
      seg[s].event_index   = seg_mem[b + 17];
      seg[s].length        = seg_mem[b + 18];
      seg[s].window        = seg_mem[b + 19];
      for (int l = 0; l < 4; l++)
        seg[s].marker[l] = seg_mem[b + 20 + l];
      seg[s].dropped       = seg_mem[b + 24];
    end
  endtask

  // xorshift, seeded here so that the bench does not depend on $urandom
  longint unsigned random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'((random_state >> 16) % limit);
  endfunction
