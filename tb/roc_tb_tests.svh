  function automatic logic [15:0] reset_value(logic [14:0] address);
    if (address == REG_ID)
      return 16'hD1F0;
    if (address == REG_LANE_EN)
      return 16'h000F;
    if (address == REG_FRAME_K)
      return 16'h0008;
    for (int l = 0; l < 4; l++) begin
      if (address == reg_cfd(l))
        return 16'h0068;
      for (int c = 0; c < 8; c++)
        if (address == reg_thr(l, c))
          return 16'h03FF;
    end
    return 16'h0000;
  endfunction

  task automatic expect_reset_values(string what);
    expect_reg(REG_READOUT, 16'h0000, what);
    expect_reg(REG_LANE_EN, 16'h000F, what);
    expect_reg(REG_FRAME_K, 16'h0008, what);
    expect_reg(REG_TIME_START, 16'h0000, what);
    expect_reg(REG_RX_RESET, 16'h0000, what);
    expect_reg(REG_STATUS, 16'h0000, what);
    expect_reg(REG_BIST_FAIL, 16'h0000, what);
    expect_reg(REG_REFUSED, 16'h0000, what);
    expect_reg(REG_DROPPED, 16'h0000, what);
    expect_reg(REG_FRAMES, 16'h0000, what);
  endtask

  task automatic plain_run(int s, real aim_ns = 0.0);
    configure(s);
    start_readout(s, aim_ns);
    wait_index(seg[s].length + 4);
    stop_readout(s);
    check_counters();
  endtask

  task automatic drain(int s);
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[1] && polls < 400);
    check(!status[1], "busy did not fall after the readout disable");
    wait_cycles(40);
    receiver_finish(s);
  endtask

  // The load phase runs at 5% channel occupancy, the fraction of samples
  // above their channel threshold, with readout on. The idle phase follows
  // with readout off and pedestal data on every ADC.
  task automatic test_workload();
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    configure(0);
    start_readout(0);
    load_start = $realtime;
    wait_index(seg[0].length + 4);
    load_end = $realtime;
    stop_readout(0);
    check_counters();
    idle_start = $realtime + 1000.0;
    #(21000.0);
    idle_end = idle_start + 20000.0;
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // Hits arrive faster than the port sends them, so frames 2 to 5 are sent
  // with hits always waiting. The measurement deducts the header, trailer and
  // gap words between frames from the cycles of those frames.
  task automatic test_saturate();
    real span;
    real deducted;
    int hits;
    real per_hit;
    plain_run(0);
    if (frames_seen < 7) begin
      fail($sformatf("saturating run gave %0d frames, 7 needed", frames_seen));
      return;
    end
    span = real'(header_cycle[6] - header_cycle[2]);
    deducted = 4 * 2 * 8;
    hits = 0;
    for (int f = 2; f < 6; f++) begin
      hits += frame_hits[f];
      deducted += 2.0 * header_gap[f + 1];
    end
    check(hits > 0, "no hits in the measured frames");
    if (hits > 0) begin
      per_hit = (span - deducted) / hits;
      $display("FIGURE cycles_per_hit %.3f", per_hit);
      $display("FIGURE frame_cycles_per_hit %.3f", span / hits);
      if (per_hit > 8.0005)
        fail($sformatf("port paused while hits waited: %.3f cycles per hit", per_hit));
    end

    // three times the port rate, until the hit buffers overflow
    plain_run(1);
    check(dropped_sum > 0, "no hit dropped at three times the port rate");
  endtask

  task automatic test_bist();
    logic [15:0] value;
    longint start_cycle;
    longint done_cycle;
    int address;
    configure(0);
    start_readout(0);
    wait_index(100);
    reg_write(REG_BIST, 16'h0001);
    expect_field(REG_STATUS, 16'h001D, 16'h0001, "BIST start during readout");
    expect_reg(REG_REFUSED, 16'h0001, "BIST start during readout");
    check(bist_done === 1'b0, "bist_done rose after a refused start");
    wait_index(seg[0].length + 4);
    stop_readout(0);
    check_counters();
    reg_write(REG_REFUSED, 16'h0000);
    expect_reg(REG_REFUSED, 16'h0000, "REFUSED after a write");

    // full run, with an enable and a template write refused on the way
    bist_started = 1'b1;
    reg_write(REG_BIST, 16'h0001);
    start_cycle = cycle_count - longint'(CS_GAP_NS / period_ns);
    address = 8'h21;
    reg_write(REG_READOUT, 16'h0001);
    reg_write(reg_template(1, address, 1), 16'h1234);
    expect_field(REG_STATUS, 16'h001D, 16'h0004, "BIST running");
    fork
      begin
        wait (bist_done === 1'b1);
        done_cycle = cycle_count;
      end
      begin
        #(60000.0 * period_ns);
        done_cycle = -1;
      end
    join_any
    disable fork;
    if (done_cycle < 0) begin
      fail("bist_done did not rise");
      return;
    end
    $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
    check(done_cycle - start_cycle <= 40000, "BIST took more than 40,000 cycles");
    check(bist_fail === 1'b0, "bist_fail high on a good chip");
    wait_cycles(4);
    expect_field(REG_STATUS, 16'h001F, 16'h0008, "BIST done");
    expect_reg(REG_BIST_FAIL, 16'h0000, "BIST done");
    expect_reg(REG_REFUSED, 16'h0002, "enable and template write during BIST");

    // the macro holds value 0 of the checkerboard, not the refused write
    value = (address % 2) ? 16'h5555 : 16'hAAAA;
    expect_reg(reg_template(1, address, 0), value, "template after BIST");
    expect_reg(reg_template(1, address, 1), value, "template after BIST");

    // templates written again, then a short run
    plain_run(1);
  endtask

  task automatic test_resets();
    logic [14:0] written [$];

    // rst_n alone in mid-traffic
    configure(0);
    start_readout(0);
    wait_index(seg[0].event_index);
    receiver_cut(16);
    chip_reset(200.0);
    expect_reg(REG_ID, 16'hD1F0, "first frame after a reset");
    expect_reset_values("reset in traffic");
    for (int i = 0; i < seg[0].write_count; i++) begin
      logic [31:0] entry;
      entry = write_mem[seg[0].write_offset + i];
      if (entry[30:16] < 15'h1000)
        expect_reg(entry[30:16], reset_value(entry[30:16]), "reset in traffic");
    end

    // minimum length together with RX_RESET, from a random state
    written.delete();
    written.push_back(REG_LANE_EN);
    reg_write(REG_LANE_EN, 16'(1 + random_below(15)));
    written.push_back(REG_FRAME_K);
    reg_write(REG_FRAME_K, 16'(9 + random_below(6)));
    written.push_back(REG_TIME_START);
    reg_write(REG_TIME_START, 16'(1 + random_below(4095)));
    for (int i = 0; i < 3; i++) begin
      int lane;
      int channel;
      lane = random_below(4);
      channel = random_below(8);
      written.push_back(reg_cfd(lane));
      reg_write(reg_cfd(lane), 16'(random_below(255) + 1));
      written.push_back(reg_ped(lane, channel));
      reg_write(reg_ped(lane, channel), 16'(random_below(1023) + 1));
      written.push_back(reg_thr(lane, channel));
      reg_write(reg_thr(lane, channel), 16'(random_below(1023)));
    end
    written.push_back(REG_RX_RESET);
    reg_write(REG_RX_RESET, 16'h000F);
    reg_write(REG_READOUT, 16'h0001);
    #(real'(random_below(2000)));
    chip_reset(100.0);
    expect_reg(REG_ID, 16'hD1F0, "first frame after a 100 ns reset");
    expect_reset_values("100 ns reset with RX_RESET");
    foreach (written[i])
      expect_reg(written[i], reset_value(written[i]), "100 ns reset with RX_RESET");

    // quiet run from the reset state, frame by frame against the model
    plain_run(1);
    check(frames_seen >= 2, "quiet run gave fewer than two frames");

    // RX_RESET at its shortest with the ADCs running
    configure(2);
    reg_write(REG_RX_RESET, 16'h000F);
    reg_write(REG_RX_RESET, 16'h0000);

    // reset edge swept over an ADC clock period during transfers
    for (int step = 0; step < 8; step++) begin
      int s;
      s = 2 + step;
      if (step > 0)
        configure(s);
      start_readout(s);
      wait_index(seg[s].event_index);
      @(posedge adc_clk[0]);
      #(real'(step) * ADC_PERIOD_NS / 8.0);
      receiver_cut(16);
      chip_reset(100.0);
    end
    plain_run(10);
  endtask

  // register value after the segments up to s, writes then reads of each
  function automatic logic [15:0] known_value(int last, logic [14:0] address);
    logic [15:0] value;
    value = 16'hxxxx;
    for (int s = 0; s <= last; s++) begin
      for (int i = 0; i < seg[s].write_count; i++)
        if (write_mem[seg[s].write_offset + i][30:16] == address)
          value = write_mem[seg[s].write_offset + i][15:0];
      for (int i = 0; i < seg[s].read_count; i++)
        if (read_mem[seg[s].read_offset + i][30:16] == address)
          value = read_mem[seg[s].read_offset + i][15:0];
    end
    return value;
  endfunction

  task automatic test_spi();
    logic [14:0] refused [$];
    int address;
    int run;

    // every register written with random data and read back
    for (int s = 0; s < segments && (seg[s].flags & FLAG_NO_RUN); s++) begin
      configure(s);
      run = s + 1;
    end
    expect_reg(REG_REFUSED, 16'h0000, "after register writes");

    // configuration writes and a template read during readout
    configure(run);
    address = -1;
    for (int i = 0; i < seg[run].write_count && address < 0; i++) begin
      logic [14:0] target;
      target = write_mem[seg[run].write_offset + i][30:16];
      if (target >= 15'h1000 && target < 15'h1200)
        address = int'(target[8:1]);
    end
    if (address < 0)
      address = 0;
    start_readout(run);
    wait_index(30);
    refused = '{REG_LANE_EN, REG_FRAME_K, REG_TIME_START, REG_RX_RESET, reg_cfd(1),
                reg_ped(2, 3), reg_thr(3, 4), reg_template(0, address, 0),
                reg_template(0, address, 1)};
    reg_write(REG_LANE_EN, 16'h0003);
    reg_write(REG_FRAME_K, 16'h0009);
    reg_write(REG_TIME_START, 16'h0123);
    reg_write(REG_RX_RESET, 16'h000F);
    reg_write(reg_cfd(1), 16'h0000);
    reg_write(reg_ped(2, 3), 16'h0155);
    reg_write(reg_thr(3, 4), 16'h02AA);
    reg_write(reg_template(0, address, 0), 16'hBEEF);
    reg_write(reg_template(0, address, 1), 16'hDEAD);
    expect_reg(reg_template(0, address, 1), 16'h0000, "template read during readout");
    expect_reg(REG_REFUSED, 16'd10, "writes during readout");
    reg_write(REG_REFUSED, 16'h5A5A);
    expect_reg(REG_REFUSED, 16'h0000, "REFUSED after a write");
    expect_field(REG_STATUS, 16'h0F03, 16'h0F01, "status during readout");
    wait_index(seg[run].length + 4);
    stop_readout(run);
    check_counters();
    foreach (refused[i])
      expect_reg(refused[i], known_value(run, refused[i]), "refused write");
  endtask

  // The warm-up end is aimed between the frame bits of two lanes in the
  // first three runs and at random in the others. The last segment serves
  // the sweep below.
  task automatic test_phases();
    int order [4];
    configure(0);
    order = '{1, 0, 3, 2};
    for (int s = 0; s < segments - 1; s++) begin
      longint frame;
      real aim;
      frame = frame_now(0) + 45;
      if (s < 3)
        aim = 0.5 * (frame_bit_time(order[s], frame) + frame_bit_time(order[s + 1], frame));
      else
        aim = frame_bit_time(order[0], frame) + real'(random_below(1000)) / 10.0;
      aim += RX_LATENCY_NS;
      start_readout(s, aim);
      wait_index(seg[s].length + 4);
      stop_readout(s);
      check_counters();
    end
    skew_sweep(segments - 1);
  endtask

  // Frame bits 39 ns apart at the pins, lane A first and lane D last, as the
  // card may send them. Lane D reads its frame bit five or six cycles after
  // the reference, depending on the phase of the frame bits to clk, and stays
  // in the sort at every phase. Each enable puts the reference's frame bit
  // into another of SKEW_BINS parts of the clk period until all are taken.
  localparam int SKEW_BINS = 24;

  task automatic skew_sweep(int s);
    bit taken [SKEW_BINS];
    foreach (taken[b])
      taken[b] = 1'b0;
    configure(s);
    for (int run = 0; run < SKEW_BINS; run++) begin
      longint frame;
      int shift;
      int bin;
      bit found;
      frame = frame_now(0) + 45;
      found = 1'b0;
      while (!found) begin
        for (int j = 0; j < 8 && !found; j++) begin
          real cycles;
          cycles = (adc_phase_ns[0] + real'(8 * frame + j) * ADC_PERIOD_NS) / period_ns - 0.5;
          bin = int'($floor((cycles - $floor(cycles)) * SKEW_BINS));
          if (!taken[bin]) begin
            found = 1'b1;
            shift = j;
          end
        end
        if (!found)
          frame++;
      end
      taken[bin] = 1'b1;
      for (int l = 0; l < 4; l++)
        adc_word_offset[l] = shift + l;
      start_readout(s, frame_bit_time(0, frame) + RX_LATENCY_NS - 50.0);
      expect_field(REG_STATUS, 16'hFF03, 16'h0F01, "frame bits 39 ns apart");
      wait_index(seg[s].length + 4);
      stop_readout(s);
    end
  endtask

  task automatic test_stopclk();
    // one ADC clock stops in mid-traffic
    configure(0);
    start_readout(0);
    wait_index(seg[0].event_index);
    adc_run[2] = 1'b0;
    required_until[2] = index_now() - seg[0].window - 4;
    lanes_gone = 4'b0100;
    wait_cycles(120);
    expect_field(REG_STATUS, 16'hFF03, 16'h4B01, "lane C stopped");
    wait_index(seg[0].length + 4);
    stop_readout(0);
    check_counters();
    adc_run[2] = 1'b1;
    #(1000.0);

    // the reference lane's clock stopped at the enable
    adc_run[0] = 1'b0;
    #(1000.0);
    configure(1);
    start_readout(1);
    wait_cycles(200);
    expect_field(REG_STATUS, 16'hFF03, 16'h1E01, "lane A stopped at the enable");
    wait_index(seg[1].length + 4);
    stop_readout(1);
    check_counters();
    adc_run[0] = 1'b1;
    #(1000.0);

    // lanes B and D enabled only
    configure(2);
    start_readout(2);
    wait_cycles(200);
    expect_field(REG_STATUS, 16'hFF03, 16'h0A01, "lanes B and D enabled");
    wait_index(seg[2].length + 4);
    stop_readout(2);
    check_counters();

    // Receiver C is reset with readout off and its ADC clock then stops, so its
    // FIFO stays empty, lane C leaves the sort as the warm-up ends, and lane D
    // takes over as the reference with its first frame bit of the run. The
    // reset is released where a FIFO that took words anyway would hold its
    // frame bit among the last of eight, which would keep lane C in the sort
    // for up to eight cycles more. Lane D's frame bit is aimed 30 ns after the
    // earliest that can count, and S must be exactly that frame.
    configure(3);
    reg_write(REG_RX_RESET, 16'h0004);
    release_receiver(2, 3);
    #(300.0);
    adc_run[2] = 1'b0;
    start_readout(3, frame_bit_time(3, frame_now(3) + 45) + RX_LATENCY_NS - 30.0);
    wait_cycles(200);
    expect_field(REG_STATUS, 16'hFF03, 16'h4801, "receiver C reset and stopped");
    wait_index(seg[3].length + 4);
    stop_readout(3);
    check_counters();
    adc_run[2] = 1'b1;
  endtask

  // RX_RESET cleared so that the write side of the receiver leaves reset at
  // the ADC edge before the one that captures the given channel. The write
  // takes effect three to four cycles after the 32nd SCLK edge, which is
  // placed so that the clear falls 2.5 to 10 ns after an ADC edge and the
  // synchronizer releases at the second edge after that one.
  task automatic release_receiver(int lane, int channel);
    longint edge_number;
    real first;
    edge_number = longint'($ceil(($realtime + 4000.0 - adc_phase_ns[lane]) / ADC_PERIOD_NS));
    while (((edge_number + 3 - adc_word_offset[lane] - adc_lag[lane]) & 7) != channel)
      edge_number++;
    first = adc_phase_ns[lane] + real'(edge_number) * ADC_PERIOD_NS;
    #(first - 19.75 - 63.0 * SCLK_HALF_NS - $realtime);
    reg_write(REG_RX_RESET, 16'h0000);
  endtask

  task automatic test_wrap();
    plain_run(0);
  endtask

  task automatic test_disable();
    logic [15:0] status;
    configure(0);
    start_readout(0);
    wait_index(seg[0].event_index);
    disable_issued = 1'b1;
    reg_write(REG_READOUT, 16'h0000);
    disable_index = index_now() - 3;
    for (int l = 0; l < 4; l++)
      required_until[l] = index_now() - 3 - seg[0].window - 3;
    reg_write(REG_READOUT, 16'h0001);
    read_status(status);
    check(status[1:0] == 2'b10, $sformatf("status %04h just after the disable", status));
    expect_reg(REG_REFUSED, 16'h0001, "enable while busy");
    drain(0);
    check_counters();
    reg_write(REG_REFUSED, 16'h0000);

    // the next run starts clean
    plain_run(1);
  endtask

  task automatic test_cfd();
    for (int s = 0; s < segments; s++)
      if (seg[s].event_index < 0)
        plain_run(s);
      else
        paused_run(s);
  endtask

  // Lane B's ADC clock pauses for eight words after its channel 6 word of
  // every sample time at which a pair's lane A window closes. The pause keeps
  // the frame bits less than 32 cycles apart, so lane B stays in the sort,
  // idle, with its hit of the pair still to come.
  task automatic paused_run(int s);
    configure(s);
    start_readout(s);
    for (int index = seg[s].event_index; index < seg[s].length - PAUSE_SPACING;
         index += PAUSE_SPACING) begin
      real at;
      at = frame_bit_time(1, stimulus_base + seg[s].head + index)
           + real'(adc_lag[1] + 6) * ADC_PERIOD_NS + 1.0;
      if (at < $realtime)
        fail($sformatf("pause at sample time %0d aimed into the past", index));
      else
        #(at - $realtime);
      adc_pause[1] = 8;
    end
    wait_index(seg[s].length + 4);
    stop_readout(s);
    check_counters();
    adc_lag[1] = 0;
  endtask

  // Test mode with scan_en low: the ADC clocks stop, and the receivers take
  // the words on clk. The second run closes eight windows of lane A, and
  // then of lane C, within about ten cycles, and the fit drops the last of
  // each.
  task automatic test_testmode();
    for (int l = 0; l < 4; l++)
      adc_run[l] = 1'b0;
    test_mode = 1'b1;
    chip_reset(200.0);
    for (int s = 0; s < segments; s++) begin
      configure(s);
      start_readout(s);
      wait_cycles(100);
      expect_field(REG_STATUS, 16'hFF03, 16'h0F01, "test mode");
      wait_index(seg[s].length + 4);
      stop_readout(s);
      check_counters();
    end
    check(seg[segments - 1].dropped > 0, "no fit queue run");
  endtask

  task automatic test_sparse();
    bit single;
    plain_run(0);
    single = 1'b0;
    for (int f = 0; f < frames_seen && f < 256; f++)
      if (frame_hits[f] == 1)
        single = 1'b1;
    check(single, "no frame with a single hit");
    check(inside_gaps > 0, "no pause inside a frame");
    check(frames_seen >= 5, "sparse run gave fewer than five frames");
  endtask
