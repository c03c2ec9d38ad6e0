--- a/tb/roc_tb.sv
+++ b/tb/roc_tb.sv
@@ -84,6 +84,7 @@
     string name;
     errors = 0;
     random_state = 64'h2545_F491_4F6C_DD1D;
+    flip_drop_bit = $test$plusargs("flip_drop_bit");
     if (!$value$plusargs("test=%s", name))
       name = "workload";
     test_name = name;
--- a/tb/roc_tb_check.svh
+++ b/tb/roc_tb_check.svh
@@ -35,6 +35,25 @@
   bit          bist_started = 1'b0;
   byte         seen [logic [47:0]];
 
+  // Lane drop bits. A scenario may narrow the lanes of a run and give the
+  // drops that it expects, before the run starts.
+  logic [3:0]  run_lanes = 4'hF;
+  int          plan_dropped = -1;
+  int          plan_union = -1;
+  bit          exact_start = 1'b0;
+  bit          late_expected = 1'b0;
+  int          run_header_lanes;
+  int          run_dropped;
+  int          run_union;
+  logic [3:0]  drop_lanes;
+  logic [3:0]  drop_union;
+  logic [3:0]  header_drops [0:255];
+  longint      trailer_drops [0:255];
+  int          headers_seen;
+  int          empty_flagged;
+  bit          flip_drop_bit = 1'b0;
+  bit          flipped = 1'b0;
+
   // out_data[3:0] carry the scan outputs in test mode: 0 in RTL, the chain ends
   // in a netlist with scan, so every record taken in test mode has them cleared
   localparam logic [47:0] SCAN_HIDDEN = 48'h00F_00F_00F_00F;
@@ -94,7 +113,19 @@
     quiet_index = 0;
     seen.delete();
     for (int i = 0; i < seg[s].hit_count; i++)
-      seen[visible(hit_mem[seg[s].hit_offset + i])] = 0;
+      if (run_lanes[hit_mem[seg[s].hit_offset + i][7:6]])
+        seen[visible(hit_mem[seg[s].hit_offset + i])] = 0;
+
+    // a lane can drop only with hits to drop, and never in a run that the model runs clean
+    run_header_lanes = seg[s].header_lanes & run_lanes;
+    run_dropped = (plan_dropped >= 0) ? plan_dropped : seg[s].dropped;
+    run_union = plan_union;
+    drop_lanes = 4'(seg[s].lane_en & seg[s].hit_lanes) & run_lanes;
+    if (!(seg[s].flags & FLAG_CONTENDED) && run_dropped == 0)
+      drop_lanes = 4'h0;
+    drop_union = 4'h0;
+    headers_seen = 0;
+    empty_flagged = 0;
     first_record = 1'b1;
     word_count = 0;
     low_words = 0;
@@ -179,11 +210,13 @@
         difference = hit[47:28] - run_start - 20'(seg[run_segment].marker[lane]);
         learned = int'(signed'(difference));
       end
-      if (learned < -1 || learned > 1)
-        fail($sformatf("sample time S is %0d frames off the predicted one", learned));
-      else if ((seg[run_segment].flags & FLAG_EXACT_START) && learned != 0)
+      if (learned - stimulus_shift < -1 || learned - stimulus_shift > 1)
+        fail($sformatf("sample time S is %0d frames off the predicted one",
+                       learned - stimulus_shift));
+      else if (((seg[run_segment].flags & FLAG_EXACT_START) || exact_start) &&
+               learned != stimulus_shift)
         fail($sformatf("sample time S is %0d frames off the predicted one, which the run aims at",
-                       learned));
+                       learned - stimulus_shift));
       offset = learned;
       offset_known = 1'b1;
     end
@@ -215,6 +248,12 @@
     count = frame_records.size();
     if (count == 0)
       return;
+
+    // negative case: the chip's CRC no longer matches the header
+    if (flip_drop_bit && !flipped && frame_records[0][19:16] != 4'h0) begin
+      frame_records[0][16] = ~frame_records[0][16];
+      flipped = 1'b1;
+    end
     header = frame_records[0];
     trailer = frame_records[count - 1];
     crc = 16'hFFFF;
@@ -236,15 +275,28 @@
     if ((header[47:28] ^ begin_ts) & shown[47:28])
       fail($sformatf("frame %0d starts at %05h, expected %05h", frames_seen, header[47:28],
                      begin_ts));
-    if (((header[27:24] ^ 4'(run_k - 8)) & shown[27:24]) || header[19:16] != 4'h0)
-      fail($sformatf("frame %0d header %012h has a wrong k or reserved field", frames_seen,
-                     header));
+    if ((header[27:24] ^ 4'(run_k - 8)) & shown[27:24])
+      fail($sformatf("frame %0d header %012h has a wrong k", frames_seen, header));
     // after a disable or a stopped clock, frames may open with lanes gone
-    if (int'(header[23:20]) != seg[run_segment].header_lanes &&
+    if (int'(header[23:20]) != run_header_lanes &&
         !((lanes_gone != 0 || disable_issued) &&
-          (int'(header[23:20]) & ~seg[run_segment].header_lanes) == 0))
+          (int'(header[23:20]) & ~run_header_lanes) == 0))
       fail($sformatf("frame %0d lanes %04b, expected %04b", frames_seen, header[23:20],
-                     4'(seg[run_segment].header_lanes)));
+                     4'(run_header_lanes)));
+
+    // No hit exists before the first header of a run, so it reports no drop.
+    // The others are held against the trailers when the run ends.
+    if (header[19:16] & ~drop_lanes)
+      fail($sformatf("frame %0d header %012h reports drops of lanes %04b, which have none to drop",
+                     frames_seen, header, header[19:16] & ~drop_lanes));
+    if (frames_seen == 0 && header[19:16] != 4'h0)
+      fail($sformatf("first header %012h of the run reports drops", header));
+    if (frames_seen < 256)
+      header_drops[frames_seen] = header[19:16];
+    headers_seen = frames_seen + 1;
+    drop_union |= header[19:16];
+    if (!partial && count == 2 && header[19:16] != 4'h0)
+      empty_flagged++;
 
     // trailer
     if (!partial) begin
@@ -259,6 +311,8 @@
     end
     if (!partial || trailer_ok)
       dropped_sum += trailer[31:16] & shown[31:16];
+    if (!partial && frames_seen < 256)
+      trailer_drops[frames_seen] = trailer[31:16] & shown[31:16];
 
     // hits
     for (int i = 1; i < last; i++) begin
@@ -266,7 +320,8 @@
       logic [19:0] ts;
       hit = frame_records[i];
       ts = hit[47:28];
-      if (hit[0]) begin
+      // test mode hides the late flag, so there a hit before the frame start counts as late
+      if (hit[0] || (test_mode && ts_before(ts, begin_ts))) begin
         late_hits++;
         if (!ts_before(ts, begin_ts))
           fail($sformatf("late hit %012h not before its frame start %05h", hit, begin_ts));
@@ -354,7 +409,8 @@
       index = int'(key[47:28]);
       lane = int'(key[7:6]);
       key = visible(key);
-      if (index < required_until[lane] && (cut_by_reset || index < frame_end)) begin
+      if (run_lanes[lane] && index < required_until[lane] &&
+          (cut_by_reset || index < frame_end)) begin
         required++;
         if (seen[key] == 0) begin
           missing++;
@@ -367,38 +423,67 @@
     if (!bist_started)
       check(bist_done === 1'b0 && bist_fail === 1'b0, "bist pins high without a BIST run");
     if (!(seg[run_segment].flags & FLAG_CONTENDED)) begin
-      if (dropped_sum != seg[run_segment].dropped)
+      if (dropped_sum != run_dropped)
         fail($sformatf("%0d hits dropped in an uncontended run, the model drops %0d", dropped_sum,
-                       seg[run_segment].dropped));
+                       run_dropped));
       if (missing != 0)
         fail($sformatf("%0d hits missing in an uncontended run", missing));
-      if (late_hits != 0)
+      if (late_hits != 0 && !late_expected)
         fail($sformatf("%0d late hits in an uncontended run", late_hits));
     end
     if (missing > dropped_sum)
       fail($sformatf("%0d hits missing, %0d dropped", missing, dropped_sum));
     if (!cut_by_reset && matched == 0 && seg[run_segment].hit_count != 0)
       fail("no hit arrived");
+    check_drop_bits();
 
     // frames opened up to the disable, within a few sample times
     if (!cut_by_reset) begin
       int low;
       int high;
       int first;
-      first = int'(run_start) % (1 << run_k);
+      first = int'(run_start) % (1 << run_k) + stimulus_shift;
       low = (first + disable_index - 4) / (1 << run_k) + 1;
       high = (first + disable_index + 4) / (1 << run_k) + 1;
       if (frames_seen < low || frames_seen > high)
         fail($sformatf("%0d frames up to sample time %0d, expected %0d to %0d", frames_seen,
                        disable_index, low, high));
     end
-    $display("run %0d of %s: %0d frames, %0d of %0d hits, %0d required, %0d missing, %0d dropped, %0d late, offset %0d",
+    $display("run %0d of %s: %0d frames, %0d of %0d hits, %0d required, %0d missing, %0d dropped, %0d late, offset %0d, lanes dropped %04b",
              run_segment, test_name, frames_seen, matched, seg[run_segment].hit_count, required,
-             missing, dropped_sum, late_hits, offset);
+             missing, dropped_sum, late_hits, offset, drop_union);
     total_matched += matched;
     runs_checked++;
   endtask
 
+  // A header bit stands for a drop of its lane after the header before, so
+  // the headers up to a frame report no more drops than the trailers up to
+  // it count. A drop that a trailer counts falls after the header before the
+  // frame's own and before the header after the trailer, so one of the two
+  // headers next to the trailer reports it.
+  task automatic check_drop_bits();
+    longint reported;
+    longint counted;
+    reported = 0;
+    counted = 0;
+    for (int f = 0; f < frames_seen && f < 256; f++) begin
+      reported += $countones(header_drops[f]);
+      counted += trailer_drops[f];
+      if (reported > counted) begin
+        fail($sformatf("headers up to frame %0d report %0d lane drops, the trailers count %0d", f,
+                       reported, counted));
+        break;
+      end
+    end
+    for (int f = 0; f + 1 < headers_seen && f < 255; f++)
+      if (trailer_drops[f] != 0 && header_drops[f] == 4'h0 && header_drops[f + 1] == 4'h0)
+        fail($sformatf("frame %0d trailer counts %0d drops, and neither header next to it reports one",
+                       f, trailer_drops[f]));
+    if (run_union >= 0 && drop_union != 4'(run_union))
+      fail($sformatf("headers report drops of lanes %04b, expected %04b", drop_union,
+                     4'(run_union)));
+  endtask
+
   // frame and drop counters after a run
   task automatic check_counters();
     logic [15:0] value;
--- a/tb/roc_tb_drive.svh
+++ b/tb/roc_tb_drive.svh
@@ -41,9 +41,11 @@
     end
   end
 
-  // in test mode clk replaces the ADC clocks, so the words follow clk, one a
-  // cycle, with the frame bits of all four lanes in the same cycle
+  // In test mode clk replaces the ADC clocks, so the words follow clk, one a
+  // cycle, with the frame bits of all four lanes in the same cycle unless a
+  // lane lags.
   longint clk_words = 0;
+  int test_lag [4] = '{0, 0, 0, 0};
 
   always @(posedge clk) begin
     if (test_mode) begin
@@ -52,15 +54,33 @@
       clk_words++;
       #(ADC_DATA_DELAY_NS);
       for (int l = 0; l < 4; l++) begin
-        adc_frame[l] = ((word & 7) == 0);
-        adc_data[l] = adc_sample(l, word >>> 3, int'(word & 7));
+        longint lagged;
+        lagged = word - test_lag[l];
+        adc_frame[l] = ((lagged & 7) == 0);
+        adc_data[l] = adc_sample(l, lagged >>> 3, int'(lagged & 7));
       end
     end
   end
 
-  // stimulus of the current segment, held at its first and last frame outside
+  // A lane falls a cycle further behind at each of its channel 7 words that
+  // it reads again, and takes the word as channel 7 once more. Added after
+  // the alignment, the lag leaves the lane's sample times as they were.
+  task automatic lag_lane(int lane, int cycles);
+    while (cycles > 0) begin
+      @(posedge clk);
+      #(ADC_DATA_DELAY_NS + 1.0);
+      if (((clk_words - 1 - test_lag[lane]) & 7) == 7) begin
+        test_lag[lane]++;
+        cycles--;
+      end
+    end
+  endtask
+
+  // Stimulus of the current segment, held at its first and last frame
+  // outside. A shift moves the segment that many sample times after S.
   int  active = 0;
   longint stimulus_base = 64'sd1 << 40;
+  int  stimulus_shift = 0;
 
   function automatic logic [9:0] adc_sample(int lane, longint frame, int channel);
     longint index;
@@ -223,7 +243,7 @@
       predicted = longint'($ceil(((warm_end_ns - RX_LATENCY_NS - $realtime) / period_ns
                                   + real'(clk_words) - 2.0) / 8.0));
     active = s;
-    stimulus_base = predicted - seg[s].head;
+    stimulus_base = predicted - seg[s].head + stimulus_shift;
     receiver_start(s);
     reg_write(REG_READOUT, 16'h0001);
   endtask
--- a/tb/roc_tb_tests.svh
+++ b/tb/roc_tb_tests.svh
@@ -102,8 +102,10 @@
         fail($sformatf("port paused while hits waited: %.3f cycles per hit", per_hit));
     end
 
-    // three times the port rate, until the hit buffers overflow
+    // three times the port rate, until the hit buffers of every lane overflow
+    plan_union = 4'hF;
     plain_run(1);
+    plan_union = -1;
     check(dropped_sum > 0, "no hit dropped at three times the port rate");
   endtask
 
@@ -520,6 +522,109 @@
       check_counters();
     end
     check(seg[segments - 1].dropped > 0, "no fit queue run");
+    drop_runs(segments - 1);
+  endtask
+
+  // The fit queue run above stops with its two drops after its only header,
+  // and the runs below restart from there. Each goes on into a later frame, so
+  // that a header reports the drops made before it.
+  task automatic drop_runs(int s);
+    drop_run(s, 4'hF, 4'b0101, 2, 0, 0, 2);
+    check(empty_flagged > 0, "no empty frame reported the drops");
+    drop_run(s, 4'h1, 4'b0001, 1, 0, 0, 2);
+    drop_run(s, 4'h4, 4'b0100, 1, 0, 0, 2);
+    drop_sweep(s);
+    reg_write(REG_LANE_EN, 16'h000F);
+  endtask
+
+  // Test mode has a frame bit every eight words, one a cycle. The end of the
+  // warm-up is aimed at word 7.5 of a frame, as counted below, so that the
+  // write latency of the enable cannot move S. Measured once on the RTL by
+  // sweeping the aim over a frame: words 6 to 1 gave S exactly, 2 to 5 a
+  // frame late.
+  localparam real TEST_AIM_WORD = 7.5;
+
+  function automatic real test_aim(real earliest_ns);
+    real word;
+    real aim;
+    word = (earliest_ns - RX_LATENCY_NS - $realtime) / period_ns + real'(clk_words);
+    aim = earliest_ns + (TEST_AIM_WORD - (word - 8.0 * $floor(word / 8.0))) * period_ns;
+    if (aim < earliest_ns)
+      aim += 8.0 * period_ns;
+    return aim;
+  endfunction
+
+  // A run of the given lanes that lasts until the given number of headers
+  // has been sent, with the drops that it must report.
+  task automatic drop_run(int s, logic [3:0] lanes, logic [3:0] reported, int dropped, int shift,
+                          int lag, int headers);
+    int last;
+    run_lanes = lanes;
+    plan_union = reported;
+    plan_dropped = dropped;
+    stimulus_shift = shift;
+    exact_start = 1'b1;
+    reg_write(REG_LANE_EN, 16'(lanes));
+    start_readout(s, test_aim($realtime + 5000.0));
+    wait_cycles(100);
+    expect_field(REG_STATUS, 16'hFF03, {4'h0, lanes, 8'h01}, "lane drop run");
+    lag_lane(3, lag);
+    last = (headers - 1) * (1 << seg[s].k) + 12 - shift;
+    wait_index((last > seg[s].length + 4) ? last : seg[s].length + 4);
+    stop_readout(s);
+    check_counters();
+    run_lanes = 4'hF;
+    plan_union = -1;
+    plan_dropped = -1;
+    stimulus_shift = 0;
+    exact_start = 1'b0;
+    test_lag[3] = 0;
+  endtask
+
+  // The shift places lane A's drop just after the second header, which the
+  // first frame's close timer writes. Lane D, made the last lane to read the
+  // frame's boundary, then falls behind a cycle at a time, and the header
+  // with it. The lags from 1 to 4 put the drop in the cycle after the
+  // header, in the header's cycle, in the first trailer's cycle and in the
+  // cycle before (the lag of 1 was measured to leave the header in place).
+  // The drop must show in the third header, the third again, then in the
+  // second header but not the first trailer, and then in both. Lane C stays
+  // off, as its hits would fall in the second frame, whose timestamps test
+  // mode shows only in part. Lane A's last hits of the first frame are still
+  // in its fit when the frame closes, and are sent late.
+  localparam int SWEEP_SHIFT = 212;
+  localparam int SWEEP_LAGS = 4;
+
+  task automatic drop_sweep(int s);
+    int outcome [SWEEP_LAGS];
+    int in_trailer_cycle;
+    string list;
+    in_trailer_cycle = 0;
+    list = "";
+    late_expected = 1'b1;
+    for (int lag = 0; lag < SWEEP_LAGS; lag++) begin
+      drop_run(s, 4'b1011, 4'b0001, 1, SWEEP_SHIFT, lag + 1, 3);
+      if (frames_seen < 3)
+        outcome[lag] = -1;
+      else if (header_drops[2][0] && !header_drops[1][0])
+        outcome[lag] = 0;
+      else if (header_drops[1][0] && !header_drops[2][0])
+        outcome[lag] = (trailer_drops[0] == 0) ? 1 : 2;
+      else
+        outcome[lag] = -1;
+      if (outcome[lag] < 0)
+        fail($sformatf("lag %0d: lane A drop not reported by exactly one of the second and third headers",
+                       lag + 1));
+      if (outcome[lag] == 1)
+        in_trailer_cycle++;
+      if (lag > 0 && outcome[lag] < outcome[lag - 1])
+        fail($sformatf("lag %0d: lane A drop reported earlier than with less lag", lag + 1));
+      list = {list, $sformatf(" %0d", outcome[lag])};
+    end
+    late_expected = 1'b0;
+    $display("lane A drop against the second header, lags 1 to %0d:%s", SWEEP_LAGS, list);
+    check(outcome[0] == 0 && outcome[SWEEP_LAGS - 1] == 2 && in_trailer_cycle == 1,
+          "lane A drop not taken across the second header with one lag in the trailer's cycle");
   endtask
 
   task automatic test_sparse();
