`timescale 1ns/1ps

module merge_order_tb;
  import roc_pkg::*;

  localparam int CYCLES_MAX = 16384;
  localparam int HITS_MAX = 8192;
  localparam string LANE_NAMES = "ABCD";

  // write-to-head latency of each model lane, the cycles from a hit buffer write to the head
  localparam int LATENCY [4] = '{3, 3, 2, 4};

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [3:0]            in_valid = '0;
  logic [4*HIT_BITS-1:0] in_hit = '0;
  logic [4*TS_BITS-1:0]  in_key = '0;
  logic [3:0]            in_inf = '1;
  wire  [3:0]            in_ready;
  wire                   out_valid;
  wire  [HIT_BITS-1:0]   out_hit;
  logic                  out_ready = 1'b0;
  wire                   empty;

  roc_merge dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_hit    (in_hit),
    .in_key    (in_key),
    .in_inf    (in_inf),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_hit   (out_hit),
    .out_ready (out_ready),
    .empty     (empty)
  );

  always #5 clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // timestamps modulo 2^20
  function automatic logic earlier(logic [19:0] a, logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    return difference[19];
  endfunction

  function automatic logic [19:0] earliest(logic [19:0] a, logic [19:0] b);
    return earlier(b, a) ? b : a;
  endfunction

  function automatic logic [19:0] latest(logic [19:0] a, logic [19:0] b);
    return earlier(a, b) ? b : a;
  endfunction

  // xorshift, so that the stimulus does not depend on the simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic logic chance(int percent);
    return random_below(100) < percent;
  endfunction

  // plan: time base, sort membership and output ready for every cycle, and the hits of each lane
  logic [19:0] base_time [4][CYCLES_MAX];
  logic        active [4][CYCLES_MAX];
  logic        ready_plan [CYCLES_MAX];
  int          segment_plan [CYCLES_MAX];
  int          plan_cycles;
  int          burst_from;
  int          burst_to;

  int          hit_cycle [4][HITS_MAX];
  logic [19:0] hit_ts [4][HITS_MAX];
  int          hit_segment [4][HITS_MAX];
  int          hit_count [4] = '{default: 0};
  logic [19:0] last_ts [4];

  function automatic logic [47:0] hit_word(int lane, int index);
    return {hit_ts[lane][index], 20'(index), 2'(lane), 3'(hit_segment[lane][index]), 3'(index % 7)};
  endfunction

  task automatic schedule(int lane, int t, logic [19:0] ts, int segment);
    if (hit_count[lane] > 0 && hit_segment[lane][hit_count[lane] - 1] == segment
        && earlier(ts, last_ts[lane])) begin
      ts = last_ts[lane];
    end
    hit_cycle[lane][hit_count[lane]] = t;
    hit_ts[lane][hit_count[lane]] = ts;
    hit_segment[lane][hit_count[lane]] = segment;
    hit_count[lane]++;
    last_ts[lane] = ts;
  endtask

  // ticks of sample time per cycle in 1/16, and the lag of each lane behind it
  task automatic plan_cycle(int t, ref logic [23:0] time_fraction, input int segment, input int rate,
                            input int lag_limit, input logic [3:0] member, input int ready_percent);
    time_fraction += 24'(rate);
    segment_plan[t] = segment;
    for (int l = 0; l < 4; l++) begin
      base_time[l][t] = time_fraction[23:4] - 20'(random_below(lag_limit + 1));
      active[l][t] = member[l];
    end
    ready_plan[t] = chance(ready_percent);
  endtask

  task automatic plan();
    int t;
    logic [23:0] time_fraction;
    int segment;
    int pairs [12][2] = '{'{0, 1}, '{1, 0}, '{2, 3}, '{3, 2}, '{0, 2}, '{2, 0},
                          '{1, 3}, '{3, 1}, '{0, 3}, '{3, 0}, '{1, 2}, '{2, 1}};

    // first run, starting close to the wrap of the sample time
    t = 0;
    segment = 0;
    time_fraction = {20'hFFD00, 4'h0};

    // hits one cycle apart on two lanes, later, equal and earlier
    for (int k = 0; k < 48; k++) begin
      int a;
      int b;
      logic [19:0] first;
      a = pairs[k % 12][0];
      b = pairs[k % 12][1];
      for (int i = 0; i < 16; i++) begin
        plan_cycle(t + i, time_fraction, segment, 4, 3, 4'hF, 100);
      end
      first = time_fraction[23:4] - 20'd8;
      schedule(a, t + 2, first, segment);
      schedule(b, t + 3, first + 20'(int'(k % 3) - 1), segment);
      t += 16;
    end

    // random hits with backpressure and long stalls, across the wrap
    for (int i = 0; i < 2500; i++, t++) begin
      plan_cycle(t, time_fraction, segment, 5, 3, 4'hF, (i % 500 < 40) ? 0 : 75);
      for (int l = 0; l < 4; l++) begin
        if (chance(12)) begin
          schedule(l, t, time_fraction[23:4] - 20'(4 + random_below(7)), segment);
        end
      end
    end

    // burst behind a stalled output, then released, and a quiet stretch to drain it
    for (int i = 0; i < 300; i++, t++) begin
      plan_cycle(t, time_fraction, segment, 16, 2, 4'hF, (i < 150) ? 0 : 100);
      for (int l = 0; l < 4; l++) begin
        if (chance(60)) begin
          schedule(l, t, time_fraction[23:4] - 20'(random_below(4)), segment);
        end
      end
    end
    burst_from = t - 150 + 4;
    burst_to = t;
    for (int i = 0; i < 600; i++, t++) begin
      plan_cycle(t, time_fraction, segment, 16, 2, 4'hF, 100);
    end

    // lane C writes its last hits and leaves the sort with them still on their way
    for (int i = 0; i < 6; i++, t++) begin
      plan_cycle(t, time_fraction, segment, 8, 2, 4'hF, 100);
      schedule(2, t, time_fraction[23:4] - 20'd3, segment);
    end
    for (int i = 0; i < 1500; i++, t++) begin
      plan_cycle(t, time_fraction, segment, 8, 3, 4'b1011, 90);
      for (int l = 0; l < 4; l++) begin
        if (l != 2 && chance(25)) begin
          schedule(l, t, time_fraction[23:4] - 20'(2 + random_below(6)), segment);
        end
      end
    end

    // end of the run, every lane leaves and the sorter drains
    for (int i = 0; i < 60; i++, t++) begin
      plan_cycle(t, time_fraction, segment, 8, 0, 4'b0000, 100);
    end

    // second run from a new start time, the lanes joining a few cycles apart
    segment = 1;
    time_fraction = {20'h7FFC0, 4'h0};
    for (int i = 0; i < 900; i++, t++) begin
      logic [3:0] member;
      member = {i >= 9, i >= 5, i >= 3, i >= 0};
      member = {member[0], member[3], member[2], member[1]};
      plan_cycle(t, time_fraction, segment, 8, 3, member, 80);
      for (int l = 0; l < 4; l++) begin
        if (member[l] && i > 12 && chance(20)) begin
          schedule(l, t, time_fraction[23:4] - 20'(3 + random_below(6)), segment);
        end
      end
    end
    for (int i = 0; i < 60; i++, t++) begin
      plan_cycle(t, time_fraction, segment, 8, 0, 4'b0000, 100);
    end
    plan_cycles = t;
  endtask

  // model lanes
  int          early_lane = -1;
  int          early_cycles = 0;
  int          cycle = -1;
  int          written [4] = '{default: 0};
  logic [47:0] pipe_hit [4][$];
  int          pipe_due [4][$];
  logic [47:0] head [4][$];
  logic [19:0] watermark [4];
  logic [19:0] history [4][16];
  logic        joined [4] = '{default: 1'b0};
  logic [3:0]  taken = '0;

  task automatic step_lanes();
    for (int l = 0; l < 4; l++) begin
      int delay;
      logic [19:0] bound;

      if (taken[l]) begin
        void'(head[l].pop_front());
      end

      while (pipe_due[l].size() > 0 && pipe_due[l][0] <= cycle) begin
        head[l].push_back(pipe_hit[l].pop_front());
        void'(pipe_due[l].pop_front());
      end

      if (written[l] < hit_count[l] && hit_cycle[l][written[l]] <= cycle) begin
        pipe_hit[l].push_back(hit_word(l, written[l]));
        pipe_due[l].push_back(cycle + LATENCY[l]);
        written[l]++;
      end

      // Watermark of the write side: no later write lies below it. It restarts when the lane
      // joins, because no hit of the lane is on its way then.
      bound = base_time[l][cycle];
      if (written[l] < hit_count[l] && hit_segment[l][written[l]] == segment_plan[cycle]) begin
        bound = earliest(bound, hit_ts[l][written[l]]);
      end
      if (active[l][cycle] && !joined[l]) begin
        watermark[l] = bound;
        for (int i = 0; i < 16; i++) begin
          history[l][i] = bound;
        end
      end else begin
        watermark[l] = latest(watermark[l], bound);
      end
      joined[l] = active[l][cycle];
      history[l][cycle & 15] = watermark[l];

      delay = (l == early_lane) ? LATENCY[l] - early_cycles : LATENCY[l];

      in_valid[l] = head[l].size() > 0;
      in_hit[HIT_BITS*l +: HIT_BITS] = (head[l].size() > 0) ? head[l][0] : 48'({random_word(), random_word()});
      in_inf[l] = !active[l][cycle] && head[l].size() == 0 && pipe_hit[l].size() == 0;
      in_key[TS_BITS*l +: TS_BITS] = in_inf[l] ? 20'(random_word()) : history[l][(cycle - delay) & 15];
    end
    out_ready = ready_plan[cycle];
  endtask

  // checks
  int          delivered [4] = '{default: 0};
  int          accepted = 0;
  int          sent = 0;
  logic [19:0] previous_ts;
  int          previous_segment = -1;
  logic        held = 1'b0;
  logic [47:0] held_hit;
  logic [2:0]  ready_history = '0;
  int          burst_sent = 0;
  int          equal_pairs = 0;
  int          wraps = 0;
  int          previous_lane = -1;
  int          rate_checked = 0;

  function automatic logic [19:0] in_key_of(int lane);
    return in_valid[lane] ? in_hit[HIT_BITS*lane+HIT_BITS-1 -: TS_BITS] : in_key[TS_BITS*lane +: TS_BITS];
  endfunction

  task automatic check_cycle();
    logic ready_hit;

    // a hit held against backpressure stays
    if (held && (!out_valid || out_hit != held_hit)) begin
      fail($sformatf("held hit %012h changed to %012h before it was taken", held_hit, out_hit));
    end
    held = out_valid && !out_ready;
    held_hit = out_hit;

    if (empty && accepted != sent) begin
      fail($sformatf("empty while %0d hits are in the sorter", accepted - sent));
    end

    // A hit at a lane head that is not later than any other key may leave. While there is
    // one, the sorter must offer a hit in every cycle, after three cycles to fill its nodes.
    ready_hit = 1'b0;
    for (int l = 0; l < 4; l++) begin
      logic below_all;
      below_all = in_valid[l];
      for (int other = 0; other < 4; other++) begin
        if (other != l && !in_inf[other]
            && earlier(in_key_of(other), in_hit[HIT_BITS*l+HIT_BITS-1 -: TS_BITS])) begin
          below_all = 1'b0;
        end
      end
      ready_hit |= below_all;
    end
    if (&ready_history) begin
      rate_checked++;
    end
    if (&ready_history && !out_valid) begin
      fail("no hit offered although a lane has held a hit that may leave for three cycles");
    end
    ready_history = {ready_history[1:0], ready_hit};

    if (out_valid && out_ready) begin
      check_hit(out_hit);
      if (cycle >= burst_from && cycle < burst_to) begin
        burst_sent++;
      end
    end

    taken = in_valid & in_ready;
    accepted += $countones(taken);
    if (out_valid && out_ready) begin
      sent++;
    end
  endtask

  task automatic check_hit(logic [47:0] hit);
    int lane;
    int index;
    int segment;
    logic [19:0] ts;

    ts = hit[47:28];
    index = int'(hit[27:8]);
    lane = int'(hit[7:6]);
    segment = int'(hit[5:3]);

    if (delivered[lane] >= hit_count[lane] || hit_word(lane, delivered[lane]) != hit) begin
      fail($sformatf("hit %012h is not the next hit %012h of lane %s: lost, repeated or changed", hit,
                     hit_word(lane, delivered[lane]), LANE_NAMES.substr(lane, lane)));
      if (index >= delivered[lane] && index < hit_count[lane]) begin
        delivered[lane] = index + 1;
      end
      return;
    end
    delivered[lane]++;

    if (previous_segment == segment) begin
      if (earlier(ts, previous_ts)) begin
        fail($sformatf("out of order: %05h after %05h", ts, previous_ts));
      end
      if (ts == previous_ts && lane != previous_lane) begin
        equal_pairs++;
      end
      if (ts < previous_ts) begin
        wraps++;
      end
    end
    previous_ts = ts;
    previous_segment = segment;
    previous_lane = lane;

    // no hit still to come may be earlier, written or not
    for (int l = 0; l < 4; l++) begin
      if (l != lane && delivered[l] < hit_count[l]) begin
        if (hit_segment[l][delivered[l]] < segment) begin
          fail($sformatf("hit of run %0d from lane %s left before lane %s finished run %0d", segment,
                         LANE_NAMES.substr(lane, lane), LANE_NAMES.substr(l, l), hit_segment[l][delivered[l]]));
        end else if (hit_segment[l][delivered[l]] == segment && earlier(hit_ts[l][delivered[l]], ts)) begin
          fail($sformatf("out of order: %05h of lane %s left before %05h of lane %s", ts,
                         LANE_NAMES.substr(lane, lane), hit_ts[l][delivered[l]], LANE_NAMES.substr(l, l)));
        end
      end
    end
  endtask

  initial begin
    int seed;
    int total;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    end
    if ($value$plusargs("early_lane=%d", early_lane)) begin
      early_cycles = LATENCY[early_lane];
      void'($value$plusargs("early_cycles=%d", early_cycles));
      $display("lane %s raises its watermark %0d cycles early", LANE_NAMES.substr(early_lane, early_lane),
               early_cycles);
    end
    plan();

    total = 0;
    for (int l = 0; l < 4; l++) begin
      total += hit_count[l];
    end
    $display("%0d hits over %0d cycles (lanes %0d %0d %0d %0d)", total, plan_cycles, hit_count[0],
             hit_count[1], hit_count[2], hit_count[3]);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int t = 0; t < plan_cycles; t++) begin
      @(posedge clk);
      #1;
      cycle = t;
      step_lanes();
      @(negedge clk);
      check_cycle();
    end

    if (!empty) begin
      fail("sorter not empty after every lane left");
    end
    for (int l = 0; l < 4; l++) begin
      if (delivered[l] != hit_count[l]) begin
        fail($sformatf("lane %s: %0d of %0d hits left the sorter", LANE_NAMES.substr(l, l), delivered[l],
                       hit_count[l]));
      end
    end

    // the stimulus must have reached the cases it was written for
    if (equal_pairs == 0 || wraps == 0) begin
      fail($sformatf("%0d equal timestamps from two lanes and %0d wraps in the output", equal_pairs, wraps));
    end

    $display("FIGURE merge_hits %0d", sent);
    $display("FIGURE merge_equal_pairs %0d", equal_pairs);
    $display("FIGURE merge_full_rate_cycles %0d", rate_checked);
    $display("FIGURE merge_burst_hits_per_cycle %0.3f", real'(burst_sent) / real'(burst_to - burst_from));
    if (errors != 0 || sent != total) begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
      $fatal(1, "merge order");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
