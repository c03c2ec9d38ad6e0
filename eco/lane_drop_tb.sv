`timescale 1ns/1ps

module lane_drop_tb;
  import roc_pkg::*;

  localparam real CLK_HALF_NS = 7.407 / 2.0;
  localparam int FRAME_K = 8;
  localparam int FRAME_SIZE = 1 << FRAME_K;
  localparam int TS_LSB = HIT_BITS - TS_BITS;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [3:0]           frame_k = 4'(FRAME_K);
  logic [TS_BITS-1:0]   time_start = '0;
  logic                 started = 1'b0;
  logic                 run_start = 1'b0;
  logic                 drain = 1'b0;
  logic [3:0]           in_sort = 4'hF;
  logic [4*TS_BITS-1:0] complete_ts = '0;
  logic [3:0]           drop = '0;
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
    .drop          (drop),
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

  // Inputs change 1 ns after the rising edge. The checker looks at each cycle
  // at the falling edge, where it also sets the cycle's drops and the next
  // cycle's record_ready.
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) begin
      $display("TEST FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  function automatic logic [15:0] crc_bits(logic [15:0] crc, logic [47:0] data, int bits);
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // drop plan, one entry a lane, each taken once
  localparam int AIM_NONE    = 0;
  localparam int AIM_BEFORE  = 1;
  localparam int AIM_HEADER  = 2;
  localparam int AIM_AFTER   = 3;
  localparam int AIM_STALL   = 4;

  int          aim [4] = '{default: AIM_NONE};
  logic [3:0]  scripted = '0;
  int          stall_request = 0;
  int          stall_left = 0;
  logic        ready_next = 1'b1;
  bit          random_drops = 1'b0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'((random_state >> 16) % limit);
  endfunction

  // model of the run, from the interface description
  bit          run_on = 1'b0;
  longint      start_cycle;
  longint      previous_header;
  longint      last_drop [4];
  bit          header_next = 1'b0;
  bit          header_last_cycle = 1'b0;
  bit          in_frame = 1'b0;
  int          headers;
  int          frame_hits;
  logic [47:0] frame_header;
  logic [15:0] frame_crc;
  longint      since_trailer;
  longint      since_start;
  logic [TS_BITS-1:0] run_time;

  // cases reached, by lane
  int          seen_before [4];
  int          seen_at [4];
  int          seen_after [4];
  int          seen_stall [4];
  int          seen_at_start [4];
  int          seen_first [4];
  int          empty_reported;
  int          crc_reported;
  int          pending_at_end;

  function automatic logic [TS_BITS-1:0] expected_start(int number);
    if (number == 0)
      return run_time;
    return TS_BITS'(((run_time >> FRAME_K) + number) << FRAME_K);
  endfunction

  task automatic check_header(logic [47:0] header);
    logic [3:0] expected;
    longint lowest;
    lowest = (previous_header < 0) ? start_cycle + 1 : previous_header;
    for (int l = 0; l < 4; l++)
      expected[l] = (last_drop[l] >= lowest) && (last_drop[l] < cycle);
    if (header[19:16] !== expected)
      fail($sformatf("header %0d (%012h) reports lanes %04b, expected %04b", headers, header,
                     header[19:16], expected));
    if (header[47:28] !== expected_start(headers) || header[15:0] !== 16'(headers)
        || header[27:24] !== 4'(FRAME_K - 8) || header[23:20] !== in_sort)
      fail($sformatf("header %0d is %012h", headers, header));

    // what this header covered
    for (int l = 0; l < 4; l++) begin
      if (last_drop[l] == cycle - 1 && expected[l])
        seen_before[l]++;
      if (previous_header >= 0 && last_drop[l] == previous_header && expected[l])
        seen_at[l]++;
      if (previous_header >= 0 && last_drop[l] == previous_header + 1 && expected[l])
        seen_after[l]++;
      if (previous_header < 0 && expected[l])
        seen_first[l]++;
    end
    previous_header = cycle;
  endtask

  always @(negedge clk) begin
    logic        accepted;
    logic        is_trailer;
    logic        header_now;
    logic        header_soon;
    logic [3:0]  fire;

    if (dropped_total !== 16'((since_start > 65535) ? 65535 : since_start))
      fail($sformatf("dropped_total %0d, %0d drops since the run start", dropped_total, since_start));

    // run start: the drop of this cycle is not counted
    if (run_start) begin
      if (run_on && (last_drop[0] > previous_header || last_drop[1] > previous_header ||
                     last_drop[2] > previous_header || last_drop[3] > previous_header))
        pending_at_end++;
      run_on = 1'b1;
      start_cycle = cycle;
      previous_header = -1;
      for (int l = 0; l < 4; l++)
        last_drop[l] = -1;
      headers = 0;
      since_trailer = 0;
      since_start = 0;
      in_frame = 1'b0;
      header_next = 1'b0;
    end

    accepted = record_valid & record_ready;
    is_trailer = record[HIT_BITS];
    header_now = accepted & header_next & ~is_trailer;

    if (accepted) begin
      if (header_now) begin
        check_header(record[47:0]);
        frame_header = record[47:0];
        frame_crc = crc_bits(16'hFFFF, record[47:0], 48);
        frame_hits = 0;
        in_frame = 1'b1;
        header_next = 1'b0;
      end else if (is_trailer) begin
        logic [47:0] trailer;
        trailer = record[47:0];
        if (!in_frame)
          fail("trailer without a header");
        if (trailer[47:32] !== 16'(frame_hits))
          fail($sformatf("trailer counts %0d hits, %0d written", trailer[47:32], frame_hits));
        if (trailer[31:16] !== 16'((since_trailer > 65535) ? 65535 : since_trailer))
          fail($sformatf("trailer counts %0d drops, expected %0d", trailer[31:16], since_trailer));
        frame_crc = crc_bits(frame_crc, {16'h0, trailer[47:16]}, 32);
        if (trailer[15:0] !== frame_crc)
          fail($sformatf("trailer CRC %04h, computed %04h over a header with lanes %04b",
                         trailer[15:0], frame_crc, frame_header[19:16]));
        else if (frame_header[19:16] != 4'h0)
          crc_reported++;
        if (frame_hits == 0 && frame_header[19:16] != 4'h0)
          empty_reported++;
        since_trailer = 0;
        in_frame = 1'b0;
        header_next = ~drain;
        headers++;
      end else begin
        if (!in_frame)
          fail($sformatf("record %012h outside a frame", record[47:0]));
        frame_crc = crc_bits(frame_crc, record[47:0], 48);
        frame_hits++;
      end
    end

    // record_ready of the next cycle
    if (accepted && is_trailer && !drain && stall_request > 0) begin
      stall_left = stall_request;
      stall_request = 0;
    end
    if (stall_left > 0) begin
      ready_next = 1'b0;
      stall_left--;
    end else
      ready_next = 1'b1;

    // the cycle before a header write, the write and the cycle after
    header_soon = ready_next && ((accepted && is_trailer && !drain) || started ||
                                 (header_next && !header_now && !accepted));
    fire = '0;
    for (int l = 0; l < 4; l++) begin
      if ((aim[l] == AIM_BEFORE && header_soon) || (aim[l] == AIM_HEADER && header_now) ||
          (aim[l] == AIM_AFTER && header_last_cycle) ||
          (aim[l] == AIM_STALL && header_next && !record_ready && record_valid && !is_trailer)) begin
        fire[l] = 1'b1;
        if (aim[l] == AIM_STALL)
          seen_stall[l]++;
        aim[l] = AIM_NONE;
      end
    end
    header_last_cycle = header_now;

    drop = fire | scripted;
    if (random_drops)
      for (int l = 0; l < 4; l++)
        if (random_below(40) == 0)
          drop[l] = 1'b1;
    scripted = '0;

    // the drops of this cycle
    for (int l = 0; l < 4; l++)
      if (drop[l]) begin
        if (run_start)
          seen_at_start[l]++;
        else begin
          last_drop[l] = cycle;
          since_trailer++;
          since_start++;
        end
      end
  end

  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      record_ready = ready_next;
    end
  endtask

  task automatic send_hit(logic [TS_BITS-1:0] ts, logic [7:0] tag);
    hit_valid = 1'b1;
    hit = {ts, 6'd17, 14'(tag) * 14'd37, 2'(tag), 3'(tag), 3'b000};
    do begin
      @(negedge clk);
      #0;
    end while (!hit_ready);
    step();
    hit_valid = 1'b0;
  endtask

  task automatic wait_quiet();
    int limit;
    limit = 0;
    while ((record_valid || header_next || stall_left > 0) && limit < 200) begin
      step();
      limit++;
    end
    if (limit >= 200)
      fail("records did not stop");
  endtask

  // run start in cycle s, started some cycles later, then the first header
  task automatic begin_run(logic [TS_BITS-1:0] start, logic [3:0] at_start, logic [3:0] after_start,
                           int lead);
    time_start = start;
    run_time = start;
    complete_ts = {4{start}};
    drain = 1'b0;
    sorter_empty = 1'b0;
    lanes_flushed = 1'b0;
    in_sort = 4'hF;
    run_start = 1'b1;
    scripted = at_start;
    step();
    run_start = 1'b0;
    scripted = after_start;
    step(lead);
    started = 1'b1;
    header_next = 1'b1;
    step();
    started = 1'b0;
    wait_quiet();
  endtask

  task automatic end_run(logic [3:0] late_drops);
    hit_valid = 1'b0;
    in_sort = 4'h0;
    scripted = late_drops;
    step(2);
    drain = 1'b1;
    sorter_empty = 1'b1;
    lanes_flushed = 1'b1;
    step(4);
    wait_quiet();
    if (!idle)
      fail("assembler not idle after the drain");
    step(3);
    drain = 1'b0;
  endtask

  // A hit some frames ahead closes the open frame and writes the frames
  // between as empty ones, a header every other cycle.
  task automatic frames_ahead(int frames, int aims [4], int stall);
    logic [TS_BITS-1:0] ts;
    for (int l = 0; l < 4; l++)
      aim[l] = aims[l];
    stall_request = stall;
    ts = expected_start(headers + frames - 1) + TS_BITS'(random_below(FRAME_SIZE));
    send_hit(ts, 8'(headers));
    wait_quiet();
    for (int l = 0; l < 4; l++)
      if (aim[l] != AIM_NONE)
        fail($sformatf("lane %0d drop aimed at %0d never placed", l, aim[l]));
  endtask

  // the open frame closes on its boundary and the close timer
  task automatic frame_by_timer(int aims [4]);
    for (int l = 0; l < 4; l++)
      aim[l] = aims[l];
    complete_ts = {4{expected_start(headers + 1)}};
    step(CLOSE_DELAY + 8);
    wait_quiet();
    for (int l = 0; l < 4; l++)
      if (aim[l] != AIM_NONE)
        fail($sformatf("lane %0d drop aimed at %0d never placed", l, aim[l]));
  endtask

  task automatic hits_in_frame(int count);
    for (int i = 0; i < count; i++) begin
      send_hit(expected_start(headers) + TS_BITS'(i * 3 + 1), 8'(i));
      step(random_below(3));
    end
  endtask

  initial begin
    int order [4];
    int aims [4];

    for (int l = 0; l < 4; l++) begin
      seen_before[l] = 0;
      seen_at[l] = 0;
      seen_after[l] = 0;
      seen_stall[l] = 0;
      seen_at_start[l] = 0;
      seen_first[l] = 0;
      last_drop[l] = -1;
    end
    empty_reported = 0;
    crc_reported = 0;
    pending_at_end = 0;
    start_cycle = 0;
    previous_header = -1;
    since_start = 0;
    since_trailer = 0;

    step(4);
    rst_n = 1'b1;
    step(4);

    // Each run places every lane's drops against the headers in another
    // order: the cycle before, the cycle of the write, the cycle after, and a
    // cycle of a stalled header.
    for (int r = 0; r < 4; r++) begin
      order = '{AIM_BEFORE, AIM_HEADER, AIM_AFTER, AIM_STALL};
      begin_run(TS_BITS'(20'h00100 * (r + 1)), 4'hF, 4'(1 << r), 2 + r);

      hits_in_frame(3);
      for (int l = 0; l < 4; l++)
        aims[l] = order[(l + r) % 4];
      frames_ahead(4, aims, 3);

      hits_in_frame(2);
      for (int l = 0; l < 4; l++)
        aims[l] = order[(l + r + 1) % 4];
      frames_ahead(2, aims, 2);

      for (int l = 0; l < 4; l++)
        aims[l] = (order[(l + r + 2) % 4] == AIM_STALL) ? AIM_NONE : order[(l + r + 2) % 4];
      frame_by_timer(aims);

      random_drops = 1'b1;
      hits_in_frame(4);
      frames_ahead(3, '{default: AIM_NONE}, 1);
      random_drops = 1'b0;

      // drops after the last header, then a restart must not report them
      hits_in_frame(1);
      end_run(4'(1 << ((r + 2) % 4)));
      scripted = 4'(1 << ((r + 3) % 4));
      step(5);
    end

    // the first header after reset
    rst_n = 1'b0;
    since_start = 0;
    since_trailer = 0;
    step(2);
    rst_n = 1'b1;
    step(2);
    begin_run(20'h00400, 4'h0, 4'h0, 1);
    hits_in_frame(2);
    frames_ahead(2, '{AIM_HEADER, AIM_BEFORE, AIM_AFTER, AIM_HEADER}, 0);
    end_run(4'h0);
    step(4);

    for (int l = 0; l < 4; l++) begin
      $display("lane %0d: drops reported %0d before a header, %0d at a header, %0d after a header, %0d in a stall, %0d at run start, %0d in a first header",
               l, seen_before[l], seen_at[l], seen_after[l], seen_stall[l], seen_at_start[l], seen_first[l]);
      if (seen_before[l] == 0 || seen_at[l] == 0 || seen_after[l] == 0 || seen_stall[l] == 0 ||
          seen_at_start[l] == 0 || seen_first[l] == 0)
        fail($sformatf("lane %0d missed a case", l));
    end
    $display("%0d empty frames and %0d CRCs with lane drops, %0d runs ended with drops unreported",
             empty_reported, crc_reported, pending_at_end);
    if (empty_reported == 0 || crc_reported == 0 || pending_at_end == 0)
      fail("a case was not reached");
    if (errors != 0) begin
      $display("TEST FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

  // watchdog
  always @(posedge clk)
    if (cycle > 200000) begin
      $display("ERROR watchdog after %0d cycles", cycle);
      $display("TEST FAIL");
      $fatal(1, "watchdog");
    end

endmodule
