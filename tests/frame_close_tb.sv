`timescale 1ns/1ps

module frame_close_tb;
  import roc_pkg::*;

  localparam real CLK_HALF_NS = 7.407 / 2.0;
  localparam int TS_LSB = HIT_BITS - TS_BITS;
  localparam int FRAMES = 5;
  localparam int HITS_MAX = 4096;
  localparam int NEVER = 32'h7FFF_FFFF;

  // the port takes one record from the ring every 8 core cycles, at times 9 after a
  // write stage conflict
  localparam int PORT_CYCLES = 8;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [3:0]           frame_k = 4'd8;
  logic [TS_BITS-1:0]   time_start = '0;
  logic                 started = 1'b0;
  logic                 run_start = 1'b0;
  logic                 drain = 1'b0;
  logic [3:0]           in_sort = 4'hF;
  logic [4*TS_BITS-1:0] complete_ts = '0;
  logic                 lanes_flushed = 1'b0;
  logic                 sorter_empty = 1'b0;
  logic                 hit_valid = 1'b0;
  logic [HIT_BITS-1:0]  hit = '0;
  wire                  hit_ready;
  wire                  record_valid;
  wire  [HIT_BITS:0]    record;
  logic                 record_ready = 1'b1;
  wire                  idle;
  wire  [15:0]          dropped_total;

  roc_frame_assembler dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_open     (1'b0),
    .frame_k       (frame_k),
    .time_start    (time_start),
    .started       (started),
    .run_start     (run_start),
    .drain         (drain),
    .in_sort       (in_sort),
    .complete_ts   (complete_ts),
    .drop          (4'h0),
    .lanes_flushed (lanes_flushed),
    .sorter_empty  (sorter_empty),
    .hit_valid     (hit_valid),
    .hit           (hit),
    .hit_ready     (hit_ready),
    .record_valid  (record_valid),
    .record        (record),
    .record_ready  (record_ready),
    .idle          (idle),
    .dropped_total (dropped_total)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  // Inputs change 1 ns after the rising edge and the checker looks at each cycle at the
  // falling edge, so a transfer seen there in cycle c is taken by the rising edge that ends c.
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  // only the first errors are shown, and the closing counts always
  task automatic fail(string message, logic always_shown = 1'b0);
    errors++;
    if (errors <= 12 || always_shown) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // xorshift, so that the stimulus does not depend on the simulator
  logic [63:0] random_state;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + int'(random_state[47:16] % 32'(high - low + 1));
  endfunction

  // a is earlier than b modulo 2^20
  function automatic logic earlier(logic [TS_BITS-1:0] a, logic [TS_BITS-1:0] b);
    logic [TS_BITS-1:0] difference;
    difference = a - b;
    return difference[TS_BITS-1];
  endfunction

  // frame f of the run covers frame_first(f) to frame_last(f)
  function automatic logic [TS_BITS-1:0] frame_first(int f);
    if (f == 0) begin
      return time_start;
    end
    return TS_BITS'(((time_start >> frame_k) + TS_BITS'(f)) << frame_k);
  endfunction

  function automatic logic [TS_BITS-1:0] frame_last(int f);
    return frame_first(f + 1) - TS_BITS'(1);
  endfunction

  // hits waiting at the sorter output in time order, each with its tag in the charge, lane
  // and channel fields
  int          stream [$];
  logic [TS_BITS-1:0] tag_ts [HITS_MAX];
  int          tag_frame [HITS_MAX];
  longint      depart_cycle [HITS_MAX];
  int          written_frame [HITS_MAX];
  int          hits_total = 0;
  int          departed [FRAMES];

  function automatic logic [HIT_BITS-1:0] hit_of(int tag);
    return {tag_ts[tag], 6'(tag * 7), 14'(tag >> 5), 5'(tag), 3'b000};
  endfunction

  function automatic int tag_of(logic [HIT_BITS-1:0] value);
    return int'({value[21:8], value[7:3]});
  endfunction

  // ring: full, with an entry freed by the port every PORT_CYCLES or so, or free
  logic ring_fill = 1'b0;
  logic ring_full = 1'b0;
  int   credits = 0;
  int   port_wait = PORT_CYCLES;

  always @(posedge clk) begin
    #1;
    ring_full = ring_fill;
    if (ring_full) begin
      port_wait--;
      if (port_wait == 0) begin
        credits++;
        port_wait = (random_range(0, 3) == 0) ? PORT_CYCLES + 1 : PORT_CYCLES;
      end
    end else begin
      credits = 0;
      port_wait = PORT_CYCLES;
    end
    record_ready = ~ring_full | (credits > 0);

    hit_valid = stream.size() > 0;
    if (hit_valid) begin
      hit = hit_of(stream[0]);
    end
  end

  // checker
  int          headers = 0;
  int          open_frame = -1;
  int          frame_hits;
  longint      boundary_cycle [FRAMES];
  longint      close_cycle [FRAMES];
  longint      trailer_cycle [FRAMES];
  int          closing_frame = -1;
  int          slots_after_close = 0;
  int          late_written = 0;
  int          after_close_written = 0;
  int          after_close_frame [FRAMES];
  int          close_delay [FRAMES];
  int          close_bound [FRAMES];

  always @(negedge clk) begin
    if (rst_n) begin
      // a hit leaves the sorter
      if (hit_valid && hit_ready) begin
        int tag;
        tag = stream.pop_front();
        depart_cycle[tag] = cycle;
        if (tag_frame[tag] < FRAMES) begin
          departed[tag_frame[tag]]++;
        end
      end

      // boundary of the open frame: every lane in the sort has shown its last timestamp
      if (open_frame >= 0 && open_frame < FRAMES && boundary_cycle[open_frame] == NEVER) begin
        logic reached;
        reached = |in_sort;
        for (int l = 0; l < 4; l++) begin
          if (in_sort[l] && earlier(complete_ts[TS_BITS*l +: TS_BITS], frame_last(open_frame))) begin
            reached = 1'b0;
          end
        end
        if (reached) begin
          boundary_cycle[open_frame] = cycle;
          close_cycle[open_frame] = cycle + CLOSE_DELAY - 1;
          closing_frame = open_frame;
          slots_after_close = 0;
        end
      end
      if (closing_frame >= 0 && slots_after_close < 2 && cycle >= close_cycle[closing_frame] && record_ready) begin
        slots_after_close++;
        if (slots_after_close == 2) begin
          close_bound[closing_frame] = int'(cycle + 1 - boundary_cycle[closing_frame]);
        end
      end

      if (record_valid && record_ready) begin
        if (ring_full) begin
          credits--;
        end
        check_record();
      end

      // The trailer must take the second ring slot from the close on at the latest: one slot
      // for a hit held at the close, one for the trailer. With a slot every 8 or 9 cycles
      // that is at most 49 cycles after the boundary.
      if (closing_frame >= 0 && slots_after_close == 2) begin
        if (trailer_cycle[closing_frame] == NEVER) begin
          fail($sformatf("frame %0d: no trailer in the second ring slot after its close in cycle %0d (boundary in cycle %0d)",
                         closing_frame, close_cycle[closing_frame], boundary_cycle[closing_frame]));
        end
        closing_frame = -1;
      end
    end
  end

  task automatic check_record();
    logic [47:0] value;
    value = record[47:0];

    if (record[HIT_BITS]) begin
      if (open_frame < 0) begin
        fail("trailer outside a frame");
      end else begin
        if (value[47:32] != 16'(frame_hits)) begin
          fail($sformatf("frame %0d: trailer counts %0d hits, %0d written", open_frame, value[47:32], frame_hits));
        end
        if (open_frame < FRAMES) begin
          trailer_cycle[open_frame] = cycle;
          if (boundary_cycle[open_frame] != NEVER) begin
            close_delay[open_frame] = int'(cycle + 1 - boundary_cycle[open_frame]);
            if (cycle < close_cycle[open_frame]) begin
              fail($sformatf("frame %0d: trailer in cycle %0d, before its close in cycle %0d", open_frame, cycle,
                             close_cycle[open_frame]));
            end
          end
        end
      end
      open_frame = -1;
    end else if (open_frame < 0) begin
      if (value[15:0] != 16'(headers) || value[47:28] != frame_first(headers) || value[27:24] != frame_k - 4'd8) begin
        fail($sformatf("header %012h, expected frame %0d from %05h", value, headers, frame_first(headers)));
      end
      open_frame = headers;
      frame_hits = 0;
      headers++;
    end else begin
      int tag;
      int own;
      logic [HIT_BITS-1:0] sent;
      tag = tag_of(value);
      sent = hit_of(tag);
      frame_hits++;
      if (tag >= hits_total || value[47:1] != sent[47:1]) begin
        fail($sformatf("frame %0d: record %012h is no hit that was sent", open_frame, value));
      end else begin
        own = tag_frame[tag];
        if (written_frame[tag] >= 0) begin
          fail($sformatf("frame %0d: hit %0d written again", open_frame, tag));
        end
        written_frame[tag] = open_frame;

        if (own > open_frame) begin
          fail($sformatf("frame %0d: hit %0d of frame %0d written into it", open_frame, tag, own));
        end else if (own == open_frame) begin
          if (value[0]) begin
            fail($sformatf("frame %0d: hit %0d of the frame has the late flag", open_frame, tag));
          end
          if (depart_cycle[tag] >= close_cycle[own]) begin
            after_close_written++;
            after_close_frame[own]++;
            fail($sformatf("frame %0d: hit %0d (time %05h) left the sorter in cycle %0d, after the close in cycle %0d, and was written into it",
                           own, tag, tag_ts[tag], depart_cycle[tag], close_cycle[own]));
          end
        end else begin
          if (!value[0]) begin
            fail($sformatf("frame %0d: hit %0d of frame %0d without the late flag", open_frame, tag, own));
          end
          if (depart_cycle[tag] < close_cycle[own]) begin
            fail($sformatf("frame %0d: hit %0d left the sorter in cycle %0d, before the close of frame %0d in cycle %0d",
                           open_frame, tag, depart_cycle[tag], own, close_cycle[own]));
          end
          late_written++;
        end
      end
    end
  endtask

  // stimulus
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic wait_departed(int f, int target);
    int limit;
    limit = 0;
    while (departed[f] < target && limit < 20000) begin
      step();
      limit++;
    end
    if (departed[f] < target) begin
      fail($sformatf("%0d of %0d hits of frame %0d left the sorter", departed[f], target, f));
    end
  endtask

  // the lanes reach the boundary one after another, a few cycles apart
  task automatic raise_boundary(int f);
    int first;
    first = random_range(0, 3);
    for (int i = 0; i < 4; i++) begin
      complete_ts[TS_BITS*((first + i) % 4) +: TS_BITS] = frame_last(f);
      if (i < 3) begin
        step(random_range(0, 2));
      end
    end
  endtask

  initial begin
    int seed;
    int k;
    int free_hits;
    int boundary_after [FRAMES];
    int counts [FRAMES];
    string text;

    seed = 1;
    k = 8;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frame_k=%d", k));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    frame_k = 4'(k);
    time_start = {12'(random_range(0, 4095)), 8'h00};

    for (int f = 0; f < FRAMES; f++) begin
      departed[f] = 0;
      boundary_cycle[f] = NEVER;
      close_cycle[f] = NEVER;
      trailer_cycle[f] = NEVER;
      after_close_frame[f] = 0;
      close_delay[f] = 0;
      close_bound[f] = 0;
    end

    // Each frame's hits wait at the sorter output in time order, and its boundary is
    // reached while most of them still wait.
    for (int f = 0; f < FRAMES; f++) begin
      logic [TS_BITS-1:0] ts;
      int span;
      counts[f] = random_range(150, 300);
      boundary_after[f] = random_range(10, 60);
      span = int'(frame_last(f) - frame_first(f));
      ts = frame_first(f);
      for (int i = 0; i < counts[f]; i++) begin
        ts = frame_first(f) + TS_BITS'((span * (i + random_range(0, 1))) / (counts[f] + 1));
        tag_ts[hits_total] = ts;
        tag_frame[hits_total] = f;
        written_frame[hits_total] = -1;
        depart_cycle[hits_total] = NEVER;
        hits_total++;
      end
    end
    complete_ts = {4{frame_first(0)}};

    step(4);
    rst_n = 1'b1;
    step(4);

    run_start = 1'b1;
    step();
    run_start = 1'b0;
    step(3);
    started = 1'b1;
    step();
    started = 1'b0;
    step(4);

    // the first hits find the ring free, then it fills
    for (int i = 0; i < hits_total; i++) begin
      stream.push_back(i);
    end
    free_hits = random_range(5, 15);
    wait_departed(0, free_hits);
    ring_fill = 1'b1;

    for (int f = 0; f < FRAMES - 1; f++) begin
      wait_departed(f, boundary_after[f]);
      if (open_frame != f) begin
        fail($sformatf("frame %0d not open at its boundary", f));
      end
      raise_boundary(f);
    end

    // the ring drains, then the run ends with the last frame open
    while (stream.size() > 0) begin
      step();
    end
    ring_fill = 1'b0;
    step(100);

    // with the ring free and no hit waiting, the last frame closes exactly on its timer
    if (open_frame != FRAMES - 1) begin
      fail($sformatf("frame %0d not open at its boundary", FRAMES - 1));
    end
    raise_boundary(FRAMES - 1);
    step(CLOSE_DELAY + 10);
    if (close_delay[FRAMES - 1] != CLOSE_DELAY) begin
      fail($sformatf("frame %0d: trailer %0d cycles after its boundary with the ring free, expected %0d", FRAMES - 1,
                     close_delay[FRAMES - 1], CLOSE_DELAY));
    end

    in_sort = 4'h0;
    drain = 1'b1;
    sorter_empty = 1'b1;
    lanes_flushed = 1'b1;
    step(20);
    if (!idle || open_frame >= 0) begin
      fail("assembler not idle after the drain");
    end

    for (int i = 0; i < hits_total; i++) begin
      if (written_frame[i] < 0) begin
        fail($sformatf("hit %0d of frame %0d never written", i, tag_frame[i]));
      end
    end
    if (headers != FRAMES + 1) begin
      fail($sformatf("%0d frames written, expected %0d", headers, FRAMES + 1));
    end

    if (after_close_written > 0) begin
      text = "";
      for (int f = 0; f < FRAMES; f++) begin
        text = {text, $sformatf(" %0d", after_close_frame[f])};
      end
      fail($sformatf("%0d hits left the sorter after the close of their frame and were written into it without the late flag, by frame:%s",
                     after_close_written, text), 1'b1);
    end
    if (late_written == 0) begin
      fail("no hit was written as a late hit", 1'b1);
    end

    text = "";
    for (int f = 0; f < FRAMES; f++) begin
      text = {text, $sformatf(" %0d", close_delay[f])};
    end
    $display("FIGURE close_delay_cycles%s", text);
    text = "";
    for (int f = 0; f < FRAMES; f++) begin
      text = {text, $sformatf(" %0d", close_bound[f])};
    end
    $display("FIGURE close_bound_cycles%s", text);
    $display("FIGURE late_hits %0d", late_written);
    $display("FIGURE hits_after_close_in_frame %0d", after_close_written);
    $display("%0d hits in %0d frames, start %05h, k %0d, %0d errors, %0d cycles simulated", hits_total, headers,
             time_start, k, errors, cycle);
    if (errors != 0) begin
      $display("TEST FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > 200000) begin
      $display("ERROR watchdog after %0d cycles", cycle);
      $display("TEST FAIL");
      $fatal(1, "watchdog");
    end
  end

endmodule
