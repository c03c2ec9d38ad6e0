  // adc clocks on one time grid, so that a stopped clock restarts in step
  bit adc_run [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  // A paused clock skips edges but its ADC keeps its place in the word
  // sequence, so that the lane falls behind in time and loses no word.
  int adc_pause [4] = '{0, 0, 0, 0};
  longint adc_lag [4] = '{0, 0, 0, 0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_adc
    initial begin
      adc_clk[lane] = 1'b0;
      #(adc_phase_ns[lane]);
      forever begin
        if (adc_pause[lane] > 0) begin
          adc_pause[lane]--;
          adc_lag[lane]++;
        end else if (adc_run[lane])
          adc_clk[lane] = 1'b1;
        #(ADC_PERIOD_NS / 2.0);
        adc_clk[lane] = 1'b0;
        #(ADC_PERIOD_NS / 2.0);
      end
    end

    // word v is captured at edge v and valid from 5 ns after edge v - 1
    always @(posedge adc_clk[lane]) begin
      longint edge_number;
      longint word;
      longint frame;
      int channel;
      edge_number = longint'(($realtime - adc_phase_ns[lane]) / ADC_PERIOD_NS + 0.5);
      word = edge_number + 1 - adc_word_offset[lane] - adc_lag[lane];
      frame = word >>> 3;
      channel = int'(word & 7);
      #(ADC_HOLD_NS);
      adc_frame[lane] = ~adc_frame[lane];
      adc_data[lane] = ~adc_data[lane];
      #(ADC_SETUP_NS - ADC_HOLD_NS);
      adc_frame[lane] = (channel == 0);
      adc_data[lane] = adc_sample(lane, frame, channel);
    end
  end

  // in test mode clk replaces the ADC clocks, so the words follow clk, one a
  // cycle, with the frame bits of all four lanes in the same cycle
  longint clk_words = 0;

  always @(posedge clk) begin
    if (test_mode) begin
      longint word;
      word = clk_words;
      clk_words++;
      #(ADC_DATA_DELAY_NS);
      for (int l = 0; l < 4; l++) begin
        adc_frame[l] = ((word & 7) == 0);
        adc_data[l] = adc_sample(l, word >>> 3, int'(word & 7));
      end
    end
  end

  // stimulus of the current segment, held at its first and last frame outside
  int  active = 0;
  longint stimulus_base = 64'sd1 << 40;

  function automatic logic [9:0] adc_sample(int lane, longint frame, int channel);
    longint index;
    logic [79:0] line;
    index = frame - stimulus_base;
    if (index < 0)
      index = 0;
    if (index >= seg[active].adc_frames)
      index = seg[active].adc_frames - 1;
    line = adc_mem[seg[active].adc_offset + 4 * int'(index) + lane];
    return line[10 * channel +: 10];
  endfunction

  // capture time of the frame bit of frame g on a lane
  function automatic real frame_bit_time(int lane, longint frame);
    return adc_phase_ns[lane] + real'(8 * frame + adc_word_offset[lane]) * ADC_PERIOD_NS;
  endfunction

  function automatic longint frame_now(int lane);
    if (test_mode)
      return clk_words >>> 3;
    return longint'($floor(($realtime - adc_phase_ns[lane]
                            - adc_word_offset[lane] * ADC_PERIOD_NS) / FRAME_PERIOD_NS));
  endfunction

  // sample time index of the current segment whose frame bit last reached lane A
  function automatic int index_now();
    return int'(frame_now(0) - stimulus_base - seg[active].head);
  endfunction

  task automatic wait_index(int index);
    while (index_now() < index)
      #(FRAME_PERIOD_NS);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // spi master, mode 0
  task automatic spi_frame(input int bits, input logic [39:0] data, output logic [15:0] read);
    read = 16'h0;
    check(spi_miso === 1'b0, "spi_miso not low between frames");
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = data[bits - 1 - i];
      #(SCLK_HALF_NS);
      spi_sclk = 1'b1;
      if (bits == 40 && i >= 24)
        read = {read[14:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso high in bit %0d of a %0d-bit frame", i, bits));
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SCLK_HALF_NS);
    spi_cs_n = 1'b1;
    #(CS_GAP_NS);
  endtask

  task automatic reg_write(logic [14:0] address, logic [15:0] data);
    logic [15:0] unused;
    spi_frame(32, {8'h0, 1'b1, address, data}, unused);
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [15:0] data);
    spi_frame(40, {1'b0, address, 8'h00, 16'h0000}, data);
  endtask

  task automatic expect_reg(logic [14:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%04h reads 0x%04h, expected 0x%04h", what, address,
                     value, expected));
  endtask

  task automatic expect_field(logic [14:0] address, logic [15:0] mask, logic [15:0] expected,
                              string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: register 0x%04h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     what, address, value, expected, mask));
  endtask

  task automatic read_status(output logic [15:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // segment configuration and read-back list
  task automatic configure(int s);
    for (int i = 0; i < seg[s].write_count; i++) begin
      logic [31:0] entry;
      entry = write_mem[seg[s].write_offset + i];
      reg_write(entry[30:16], entry[15:0]);
    end
    for (int i = 0; i < seg[s].read_count; i++) begin
      logic [31:0] entry;
      entry = read_mem[seg[s].read_offset + i];
      expect_reg(entry[30:16], entry[15:0], "read-back");
    end
  endtask

  // last value that the segment writes to an address
  function automatic logic [15:0] written_value(int s, logic [14:0] address);
    logic [15:0] value;
    value = 16'hxxxx;
    for (int i = 0; i < seg[s].write_count; i++) begin
      logic [31:0] entry;
      entry = write_mem[seg[s].write_offset + i];
      if (entry[30:16] == address)
        value = entry[15:0];
    end
    return value;
  endfunction

  // chip reset with rst_n alone; the next spi frame may start 20 cycles after
  task automatic chip_reset(real length_ns);
    receiver_off();
    rst_n = 1'b0;
    #(length_ns);
    check(out_valid === 1'b0 && out_data === 12'h000, "output port not idle in reset");
    check(spi_miso === 1'b0, "spi_miso not low in reset");
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist pins not low in reset");
    rst_n = 1'b1;
    #(20.0 * period_ns);
  endtask

  // Readout enable. The start frame is predicted from the enable write, the
  // warm-up and the receiver latency, and the stimulus is placed so that
  // index 0 of the segment lands on it. aim_ns moves the end of the warm-up
  // to a given time, 0 starts at once.
  task automatic start_readout(int s, real aim_ns = 0.0);
    real start_ns;
    real warm_end_ns;
    int reference;
    longint predicted;
    start_ns = $realtime + 1.0;
    if (aim_ns > 0.0) begin
      start_ns = aim_ns - (WRITE_LATENCY_CYCLES + WARMUP_CYCLES) * period_ns
                 - (2.0 * 31.0 + 1.0) * SCLK_HALF_NS;
      if (start_ns < $realtime)
        fail("enable aimed into the past");
      else
        #(start_ns - $realtime);
    end
    warm_end_ns = start_ns + (2.0 * 31.0 + 1.0) * SCLK_HALF_NS
                  + (WRITE_LATENCY_CYCLES + WARMUP_CYCLES) * period_ns;
    reference = -1;
    for (int l = 3; l >= 0; l--)
      if (seg[s].lane_en[l] && adc_run[l])
        reference = l;
    if (reference < 0)
      reference = 0;
    predicted = longint'($ceil((warm_end_ns - RX_LATENCY_NS - frame_bit_time(reference, 0))
                               / FRAME_PERIOD_NS));
    if (test_mode)
      predicted = longint'($ceil(((warm_end_ns - RX_LATENCY_NS - $realtime) / period_ns
                                  + real'(clk_words) - 2.0) / 8.0));
    active = s;
    stimulus_base = predicted - seg[s].head;
    receiver_start(s);
    reg_write(REG_READOUT, 16'h0001);
  endtask

  // readout disable and drain, then the end-of-run checks
  task automatic stop_readout(int s);
    logic [15:0] status;
    int polls;
    disable_issued = 1'b1;
    reg_write(REG_READOUT, 16'h0000);
    disable_index = index_now() - 3;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[1] && polls < 400);
    check(!status[1], "busy did not fall after the readout disable");
    check(status[0] == 1'b0, "readout still on after the disable");
    wait_cycles(40);
    receiver_finish(s);
  endtask
