  // output receiver
  bit          receiver_on = 1'b0;
  bit          first_record;
  int          word_count;
  int          low_words;
  int          record_gap;
  longint      record_cycle;
  logic [11:0] words [4];

  // per run
  int          run_segment;
  logic [19:0] run_start;
  int          run_k;
  logic [47:0] frame_records [$];
  int          frame_gap;
  longint      frame_cycle;
  int          frames_seen;
  longint      dropped_sum;
  bit          offset_known;
  int          offset;
  logic [19:0] last_timestamp;
  bit          have_last;
  int          required_until [4];
  bit          cut_by_reset;
  int          lanes_gone;
  int          matched;
  int          late_hits;
  int          inside_gaps;
  int          frame_hits [0:255];
  longint      header_cycle [0:255];
  int          header_gap [0:255];
  int          quiet_index;
  int          disable_index;
  bit          disable_issued;
  bit          bist_started = 1'b0;
  byte         seen [logic [47:0]];

  // out_data[3:0] carry the scan outputs in test mode: 0 in RTL, the chain ends
  // in a netlist with scan, so every record taken in test mode has them cleared
  localparam logic [47:0] SCAN_HIDDEN = 48'h00F_00F_00F_00F;

  function automatic logic [47:0] visible(logic [47:0] record);
    return test_mode ? (record & ~SCAN_HIDDEN) : record;
  endfunction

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

  function automatic bit ts_before(logic [19:0] a, logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    return difference[19];
  endfunction

  function automatic logic [19:0] frame_start(int number);
    if (number == 0)
      return run_start;
    return 20'(((longint'(run_start) >> run_k) + number) << run_k);
  endfunction

  task automatic receiver_off();
    receiver_on = 1'b0;
    word_count = 0;
    low_words = 0;
  endtask

  task automatic receiver_start(int s);
    run_segment = s;
    run_start = 20'(seg[s].time_start << 8);
    run_k = seg[s].k;
    frame_records.delete();
    frames_seen = 0;
    dropped_sum = 0;
    offset_known = (seg[s].marker[0] == -1 && seg[s].marker[1] == -1 &&
                    seg[s].marker[2] == -1 && seg[s].marker[3] == -1);
    offset = 0;
    have_last = 1'b0;
    for (int l = 0; l < 4; l++)
      required_until[l] = 32'h7FFF_FFFF;
    cut_by_reset = 1'b0;
    lanes_gone = 0;
    disable_issued = 1'b0;
    matched = 0;
    late_hits = 0;
    inside_gaps = 0;
    quiet_index = 0;
    seen.delete();
    for (int i = 0; i < seg[s].hit_count; i++)
      seen[visible(hit_mem[seg[s].hit_offset + i])] = 0;
    first_record = 1'b1;
    word_count = 0;
    low_words = 0;
    receiver_on = 1'b1;
  endtask

  longint      out_clk_edges = 0;

  // Words are taken at the rising edge of out_clk, as the receiving FPGA
  // does. A record starts a frame when the low words before it count 1
  // modulo 4, and the last record before that is the trailer.
  always @(posedge out_clk) begin
    out_clk_edges++;
    if (receiver_on && rst_n) begin
      if (test_mode && $isunknown(out_data[3:0]))
        fail($sformatf("scan outputs read %04b in test mode", out_data[3:0]));
      if (out_valid === 1'b1) begin
        if (word_count == 0) begin
          record_gap = low_words;
          record_cycle = cycle_count;
        end
        words[word_count] = out_data;
        word_count++;
        low_words = 0;
        if (word_count == 4) begin
          word_count = 0;
          take_record(visible({words[0], words[1], words[2], words[3]}), record_gap, record_cycle);
        end
      end else begin
        if (out_valid !== 1'b0)
          fail("out_valid unknown");
        if (word_count != 0)
          fail($sformatf("out_valid low after %0d words of a record", word_count));
        word_count = 0;
        low_words++;
      end
    end
  end

  task automatic take_record(logic [47:0] record, int gap, longint at);
    if (first_record) begin
      first_record = 1'b0;
      open_frame(record, gap, at);
    end else if (gap % 4 == 1) begin
      close_frame(1'b0);
      open_frame(record, gap, at);
    end else if (gap % 4 == 0) begin
      if (gap > 0)
        inside_gaps++;
      frame_records.push_back(record);
    end else begin
      fail($sformatf("gap of %0d words before a record", gap));
      frame_records.push_back(record);
    end
  endtask

  task automatic open_frame(logic [47:0] header, int gap, longint at);
    frame_records.delete();
    frame_records.push_back(header);
    frame_gap = gap;
    frame_cycle = at;
  endtask

  // A hit word against the expected set of the run. Every run with hits
  // starts with a marker pulse on channel 0 of all lanes. The first hit
  // gives the frame that became S, which must lie within one frame of the
  // predicted one, and the run's other hits are compared at that offset.
  task automatic match_hit(logic [47:0] hit);
    logic [47:0] key;
    logic [19:0] relative;
    int lane;
    lane = int'(hit[7:6]);
    key = hit;
    key[0] = 1'b0;
    if (!offset_known) begin
      int learned;
      if (seg[run_segment].marker[lane] == -1 || hit[5:3] != 3'd0) begin
        fail($sformatf("first hit %012h is not a marker hit", hit));
        learned = 0;
      end else begin
        logic [19:0] difference;
        difference = hit[47:28] - run_start - 20'(seg[run_segment].marker[lane]);
        learned = int'(signed'(difference));
      end
      if (learned < -1 || learned > 1)
        fail($sformatf("sample time S is %0d frames off the predicted one", learned));
      else if ((seg[run_segment].flags & FLAG_EXACT_START) && learned != 0)
        fail($sformatf("sample time S is %0d frames off the predicted one, which the run aims at",
                       learned));
      offset = learned;
      offset_known = 1'b1;
    end
    relative = hit[47:28] - run_start - 20'(offset);
    key[47:28] = relative;
    key = visible(key);
    if (!seen.exists(key))
      fail($sformatf("unexpected hit %012h (index %0d lane %0d channel %0d fine %0d charge %0d flags %03b)",
                     hit, relative, lane, hit[5:3], hit[27:22], hit[21:8], hit[2:0]));
    else if (seen[key] != 0)
      fail($sformatf("hit %012h sent twice", hit));
    else begin
      seen[key] = 1;
      matched++;
    end
  endtask

  // complete frame, or what a reset left of one
  task automatic close_frame(bit partial);
    int count;
    logic [47:0] header;
    logic [47:0] trailer;
    logic [15:0] crc;
    logic [19:0] begin_ts;
    logic [47:0] shown;
    int length;
    int last;
    bit trailer_ok;
    count = frame_records.size();
    if (count == 0)
      return;
    header = frame_records[0];
    trailer = frame_records[count - 1];
    crc = 16'hFFFF;
    for (int i = 0; i < count - 1; i++)
      crc = crc_bits(crc, frame_records[i], 48);
    crc = crc_bits(crc, {16'h0, trailer[47:16]}, 32);
    shown = visible('1);
    trailer_ok = (count >= 2) && (trailer[15:0] == crc) && (int'(trailer[47:32]) == count - 2);
    if (partial && !trailer_ok)
      last = count;
    else
      last = count - 1;

    // header
    begin_ts = frame_start(frames_seen);
    length = (1 << run_k) - ((frames_seen == 0) ? int'(run_start) % (1 << run_k) : 0);
    if ((header[15:0] ^ 16'(frames_seen)) & shown[15:0])
      fail($sformatf("frame number %0d, expected %0d", header[15:0], frames_seen));
    if ((header[47:28] ^ begin_ts) & shown[47:28])
      fail($sformatf("frame %0d starts at %05h, expected %05h", frames_seen, header[47:28],
                     begin_ts));
    if (((header[27:24] ^ 4'(run_k - 8)) & shown[27:24]) || header[19:16] != 4'h0)
      fail($sformatf("frame %0d header %012h has a wrong k or reserved field", frames_seen,
                     header));
    // after a disable or a stopped clock, frames may open with lanes gone
    if (int'(header[23:20]) != seg[run_segment].header_lanes &&
        !((lanes_gone != 0 || disable_issued) &&
          (int'(header[23:20]) & ~seg[run_segment].header_lanes) == 0))
      fail($sformatf("frame %0d lanes %04b, expected %04b", frames_seen, header[23:20],
                     4'(seg[run_segment].header_lanes)));

    // trailer
    if (!partial) begin
      if (count < 2)
        fail($sformatf("frame %0d has no trailer", frames_seen));
      if ((trailer[47:32] ^ 16'(count - 2)) & shown[47:32])
        fail($sformatf("frame %0d trailer counts %0d hits, %0d sent", frames_seen,
                       trailer[47:32], count - 2));
      // the CRC covers bits that test mode hides
      if (!test_mode && trailer[15:0] != crc)
        fail($sformatf("frame %0d CRC %04h, computed %04h", frames_seen, trailer[15:0], crc));
    end
    if (!partial || trailer_ok)
      dropped_sum += trailer[31:16] & shown[31:16];

    // hits
    for (int i = 1; i < last; i++) begin
      logic [47:0] hit;
      logic [19:0] ts;
      hit = frame_records[i];
      ts = hit[47:28];
      if (hit[0]) begin
        late_hits++;
        if (!ts_before(ts, begin_ts))
          fail($sformatf("late hit %012h not before its frame start %05h", hit, begin_ts));
      end else begin
        if (32'(20'(ts - begin_ts)) >= length)
          fail($sformatf("hit %012h outside frame %0d from %05h", hit, frames_seen, begin_ts));
        if (have_last && ts_before(ts, last_timestamp))
          fail($sformatf("hit %012h earlier than the hit before it (%05h)", hit,
                         last_timestamp));
        last_timestamp = ts;
        have_last = 1'b1;
      end
      match_hit(hit);
    end

    // quiet runs against the model's frames
    if (seg[run_segment].flags & FLAG_QUIET) begin
      if (quiet_index + count > seg[run_segment].frame_records)
        fail($sformatf("quiet frame %0d beyond the model's frames", frames_seen));
      else
        for (int i = 0; i < count; i++)
          if (frame_records[i] != frame_mem[seg[run_segment].frame_offset + quiet_index + i])
            fail($sformatf("quiet frame %0d record %0d is %012h, model %012h", frames_seen, i,
                           frame_records[i],
                           frame_mem[seg[run_segment].frame_offset + quiet_index + i]));
      quiet_index += count;
    end

    if (frames_seen < 256) begin
      frame_hits[frames_seen] = count - 2;
      header_cycle[frames_seen] = frame_cycle;
      header_gap[frames_seen] = frame_gap;
    end
    if (!partial)
      frames_seen++;
    total_frames++;
    frame_records.delete();
  endtask

  // reset in the middle of a run: judge what arrived, require what was sent
  task automatic receiver_cut(int margin);
    int index;
    index = index_now() - margin;
    receiver_on = 1'b0;
    close_frame(1'b1);
    for (int l = 0; l < 4; l++)
      if (required_until[l] > index)
        required_until[l] = index;
    cut_by_reset = 1'b1;
    check_run();
  endtask

  // run end after the drain
  task automatic receiver_finish(int s);
    longint edges;
    #(4.0 * FRAME_PERIOD_NS);
    if (word_count != 0)
      fail("run ended inside a record");
    check(out_valid === 1'b0, "out_valid high after the drain");
    receiver_on = 1'b0;
    close_frame(1'b0);
    check_run();

    // the back-end clock gate, and with it out_clk, stops once the port is
    // idle, except in test mode, where every gate is transparent
    edges = out_clk_edges;
    #(300.0);
    if (!test_mode)
      check(out_clk_edges == edges, "out_clk runs with readout off and the port idle");
  endtask

  // hits missing from the output must be covered by the trailers' drop counts
  task automatic check_run();
    int missing;
    int required;
    int frame_end;
    frame_end = int'(20'(frame_start(frames_seen) - run_start - 20'(offset)));
    missing = 0;
    required = 0;
    for (int i = 0; i < seg[run_segment].hit_count; i++) begin
      logic [47:0] key;
      int index;
      int lane;
      key = hit_mem[seg[run_segment].hit_offset + i];
      index = int'(key[47:28]);
      lane = int'(key[7:6]);
      key = visible(key);
      if (index < required_until[lane] && (cut_by_reset || index < frame_end)) begin
        required++;
        if (seen[key] == 0) begin
          missing++;
          if (missing <= 5 && dropped_sum == 0)
            fail($sformatf("missing hit %012h (index %0d lane %0d channel %0d)", key, index,
                           lane, key[5:3]));
        end
      end
    end
    if (!bist_started)
      check(bist_done === 1'b0 && bist_fail === 1'b0, "bist pins high without a BIST run");
    if (!(seg[run_segment].flags & FLAG_CONTENDED)) begin
      if (dropped_sum != seg[run_segment].dropped)
        fail($sformatf("%0d hits dropped in an uncontended run, the model drops %0d", dropped_sum,
                       seg[run_segment].dropped));
      if (missing != 0)
        fail($sformatf("%0d hits missing in an uncontended run", missing));
      if (late_hits != 0)
        fail($sformatf("%0d late hits in an uncontended run", late_hits));
    end
    if (missing > dropped_sum)
      fail($sformatf("%0d hits missing, %0d dropped", missing, dropped_sum));
    if (!cut_by_reset && matched == 0 && seg[run_segment].hit_count != 0)
      fail("no hit arrived");

    // frames opened up to the disable, within a few sample times
    if (!cut_by_reset) begin
      int low;
      int high;
      int first;
      first = int'(run_start) % (1 << run_k);
      low = (first + disable_index - 4) / (1 << run_k) + 1;
      high = (first + disable_index + 4) / (1 << run_k) + 1;
      if (frames_seen < low || frames_seen > high)
        fail($sformatf("%0d frames up to sample time %0d, expected %0d to %0d", frames_seen,
                       disable_index, low, high));
    end
    $display("run %0d of %s: %0d frames, %0d of %0d hits, %0d required, %0d missing, %0d dropped, %0d late, offset %0d",
             run_segment, test_name, frames_seen, matched, seg[run_segment].hit_count, required,
             missing, dropped_sum, late_hits, offset);
    total_matched += matched;
    runs_checked++;
  endtask

  // frame and drop counters after a run
  task automatic check_counters();
    logic [15:0] value;
    reg_read(REG_FRAMES, value);
    if (int'(value) != frames_seen)
      fail($sformatf("FRAMES reads %0d, %0d frames received", value, frames_seen));
    reg_read(REG_DROPPED, value);
    if (longint'(value) != ((dropped_sum > 65535) ? 65535 : dropped_sum))
      fail($sformatf("DROPPED reads %0d, trailers give %0d", value, dropped_sum));
  endtask
