diff --git a/tb/stereo_tracker_tb.sv b/tb/stereo_tracker_tb.sv
index 34558df..2c7dd2c 100644
--- a/tb/stereo_tracker_tb.sv
+++ b/tb/stereo_tracker_tb.sv
@@ -8,6 +8,8 @@ module stereo_tracker_tb;
   localparam int IDLE_LIMIT_CYCLES = 100000;
   localparam int AHB_STALL_LIMIT = 64;
   localparam int ERROR_LIMIT = 40;
+  localparam int MAX_PAIRS = 1 << 17;
+  localparam int STREAM_LOG = 1024;
 
   // a candidate holds the lanes for 256 / LANES cycles, and its result may
   // take 48 cycles beyond that (112 at four lanes)
@@ -33,6 +35,8 @@ module stereo_tracker_tb;
   localparam logic [11:0] REG_ENGINE_BUSY     = 12'h054;
   localparam logic [11:0] REG_FEATURE_COUNT   = 12'h058;
   localparam logic [11:0] REG_FRAMING_ERRORS  = 12'h05C;
+  localparam logic [11:0] REG_FRAME_CRC       = 12'h060;
+  localparam logic [11:0] REG_CRC_FRAME       = 12'h064;
 
   // counters in register order from 0x040
   localparam int FRAME_COUNT = 0;
@@ -62,6 +66,7 @@ module stereo_tracker_tb;
   localparam int SINK_READY = 0;
   localparam int SINK_RANDOM = 1;
   localparam int SINK_HOLDS = 2;
+  localparam int SINK_OFFERS = 3;
 
   // run settings
   string test_name = "plain";
@@ -230,6 +235,12 @@ module stereo_tracker_tb;
   int last_frame_start = 0;
   logic [31:0] case_calibration [7];
 
+  // crc.hex, a frame word and a CRC word for each trailer of records.hex
+  logic [31:0] crc_words [2 * MAX_RECORDS];
+  int crc_total = 0;
+  int crc_line_of [MAX_RECORDS];
+  int crc_records = 0;
+
   // register image, as firmware should read it back
   logic [31:0] register_image [1024];
   int calibration_writes = 0;
@@ -360,6 +371,112 @@ module stereo_tracker_tb;
       counter_seen[index] = -1;
   endfunction
 
+  // frame CRC pairs {valid, frame, CRC} as the registers should show them, pushed when a trailer is
+  // taken and, as zero, when the core reset starts
+  real         pair_time [MAX_PAIRS];
+  logic [48:0] pair_value [MAX_PAIRS];
+  bit          pair_seen [MAX_PAIRS];
+  int          pair_size = 0;
+  int          pair_reads = 0;
+  int          pair_straddles = 0;
+
+  // the records taken, as firmware stores them
+  logic [127:0] stream_log [STREAM_LOG];
+  longint       stream_taken = 0;
+
+  // trailers made by the bench instead of records.hex
+  bit trailers_generated = 1'b0;
+
+  function automatic logic [31:0] crc_record(logic [31:0] state, logic [127:0] data);
+    for (int index = 0; index < 128; index++)
+      state = (state[0] ^ data[index]) ? (state >> 1) ^ 32'hEDB8_8320 : state >> 1;
+    return state;
+  endfunction
+
+  function automatic void pair_push(logic [48:0] value);
+    if (pair_size >= MAX_PAIRS) begin
+      fail("frame CRC history full");
+      return;
+    end
+    pair_time[pair_size] = $realtime;
+    pair_value[pair_size] = value;
+    pair_seen[pair_size] = 1'b0;
+    pair_size++;
+  endfunction
+
+  // field 0 compares FRAME_CRC, 1 CRC_FRAME and 2 the whole pair
+  function automatic bit pair_matches(logic [48:0] pair, int field, logic [48:0] value);
+    case (field)
+      0:       return pair[31:0] == value[31:0];
+      1:       return pair[48:32] == value[16:0] && value[48:17] == 0;
+      default: return pair == value;
+    endcase
+  endfunction
+
+  // whether the registers may show the value between two snapshot times, marking the pairs that it matches
+  function automatic bit pair_possible(int field, logic [48:0] value, real from_ns, real to_ns, bit mark);
+    bit found;
+    found = 1'b0;
+    for (int index = pair_size - 1; index >= 0; index--) begin
+      if (pair_time[index] > to_ns)
+        continue;
+      if (pair_matches(pair_value[index], field, value)) begin
+        found = 1'b1;
+        if (mark)
+          pair_seen[index] = 1'b1;
+      end
+      if (pair_time[index] <= from_ns)
+        return found;
+    end
+    return found || pair_matches(49'd0, field, value);
+  endfunction
+
+  function automatic void log_record(logic [127:0] data);
+    stream_log[stream_taken % STREAM_LOG] = data;
+    stream_taken++;
+  endfunction
+
+  // firmware's CRC of a frame covers the trailer and the feature records just before it
+  function automatic void trailer_taken(logic [127:0] data);
+    int features;
+    int line;
+    logic [31:0] state;
+    logic [48:0] pair;
+    features = int'(data[55:46]);
+    if (stream_taken < features + 1) begin
+      fail($sformatf("trailer of frame %0d counts %0d features after only %0d records", data[71:56], features, stream_taken - 1));
+      return;
+    end
+    state = 32'hFFFF_FFFF;
+    for (longint index = stream_taken - 1 - features; index < stream_taken; index++) begin
+      if (index < stream_taken - 1 && stream_log[index % STREAM_LOG][127:126] != 2'b01)
+        fail($sformatf("a record among the %0d before the trailer of frame %0d is not a feature record", features, data[71:56]));
+      state = crc_record(state, stream_log[index % STREAM_LOG]);
+    end
+    pair = {1'b1, data[71:56], ~state};
+    if (!trailers_generated && record_index < crc_records && records[record_index][127:126] == 2'b10
+        && crc_line_of[record_index] < crc_total) begin
+      line = crc_line_of[record_index];
+      if (crc_words[2 * line] != {16'd0, pair[47:32]} || crc_words[2 * line + 1] != pair[31:0])
+        fail($sformatf("crc.hex line %0d gives frame %0d CRC %08h, the records taken up to the trailer of frame %0d give %08h",
+                       line + 1, crc_words[2 * line], crc_words[2 * line + 1], pair[47:32], pair[31:0]));
+      pair = {1'b1, crc_words[2 * line][15:0], crc_words[2 * line + 1]};
+    end
+    pair_push(pair);
+    if (trailers_generated && history_size[0] > MAX_EVENTS / 2)
+      trim_history(0);
+  endfunction
+
+  // keeps the latest events of a long run, far more than the snapshot delay covers
+  function automatic void trim_history(int which);
+    localparam int KEEP = 256;
+    for (int index = 0; index < KEEP; index++) begin
+      history_time[which][index] = history_time[which][history_size[which] - KEEP + index];
+      history_value[which][index] = history_value[which][history_size[which] - KEEP + index];
+    end
+    history_size[which] = KEEP;
+  endfunction
+
   always @(posedge clk_core) begin
     if (core_in_reset)
       core_checks_on <= 1'b1;
@@ -370,6 +487,7 @@ module stereo_tracker_tb;
       frame_ids.delete();
       history_push(0, 0);
       history_push(1, 0);
+      pair_push(49'd0);
       forget_counters();
     end
     if (!core_in_reset && core_was_in_reset) begin
@@ -482,14 +600,17 @@ module stereo_tracker_tb;
   logic [127:0] held_data = '0;
   logic held_last = 1'b0;
   bit held_pending = 1'b0;
+  int offered_wait = 0;
 
   function automatic void take_record(logic [127:0] data, logic last);
     logic [127:0] expected;
     progress_cycle = core_cycle;
+    log_record(data);
     if (data[127:126] == 2'b10) begin
       trailers_sent++;
       history_push(0, trailers_sent);
       frame_ids.delete();
+      trailer_taken(data);
     end else begin
       features_sent++;
       history_push(1, features_sent);
@@ -497,6 +618,14 @@ module stereo_tracker_tb;
         fail($sformatf("record %0d repeats track ID %0d within frame %0d", record_index, data[125:110], data[71:56]));
       frame_ids[data[125:110]] = 1'b1;
     end
+    if (trailers_generated) begin
+      expected = {2'b10, 54'd0, 16'(record_index), 10'd0, 15'd0, 16'd0, 15'd0};
+      if (data !== expected || last !== 1'b1)
+        fail($sformatf("record %0d with res_tlast %0b differs: expected the trailer %032h, got %032h", record_index, last,
+                       expected, data));
+      record_index++;
+      return;
+    end
     if (record_index >= record_total) begin
       fail($sformatf("record %0d arrived beyond the %0d expected: %032h", record_index, record_total, data));
       record_index++;
@@ -528,6 +657,19 @@ module stereo_tracker_tb;
       hold_left = 20 + int'(draw(2, 200));
   endfunction
 
+  // a record offered to the sink that takes each one after its own wait, long on a trailer
+  function automatic int offer_wait(logic [127:0] data);
+    if (data[127:126] == 2'b10)
+      return 600 + int'(draw(2, 600));
+    if (core_cycle - last_record_cycle > 200)
+      return 200 + int'(draw(2, 300));
+    case (draw(2, 8))
+      0, 1:    return 200 + int'(draw(2, 300));
+      2:       return 0;
+      default: return 1 + int'(draw(2, 3));
+    endcase
+  endfunction
+
   always @(posedge clk_core) begin
     if (core_checks_on) begin
       if ($isunknown(res_tvalid))
@@ -545,6 +687,8 @@ module stereo_tracker_tb;
     else if (res_tvalid && !offered) begin
       offered = 1'b1;
       offered_cycle = core_cycle;
+      if (sink_mode == SINK_OFFERS)
+        offered_wait = offer_wait(res_tdata);
     end
     held_data = res_tdata;
     held_last = res_tlast;
@@ -557,6 +701,8 @@ module stereo_tracker_tb;
       hold_left--;
     if (!sink_on || hold_left > 0)
       res_tready <= 1'b0;
+    else if (sink_mode == SINK_OFFERS)
+      res_tready <= offered && core_cycle - offered_cycle >= offered_wait;
     else if (sink_mode == SINK_READY)
       res_tready <= 1'b1;
     else
@@ -799,6 +945,55 @@ module stereo_tracker_tb;
     return current == value;
   endfunction
 
+  // the snapshot times that a read addressed at address_ns may show, as for the counters
+  function automatic void read_window(real address_ns, output real from_ns, output real to_ns, output bit near_ahb_reset);
+    bit near_core_reset;
+    to_ns = address_ns;
+    from_ns = to_ns - snapshot_delay_ns();
+    near_core_reset = to_ns >= core_reset_start_ns - snapshot_delay_ns()
+                      && (core_reset_end_ns < core_reset_start_ns || to_ns <= core_reset_end_ns + 2.0 * snapshot_delay_ns());
+    near_ahb_reset = ahb_reset_end_ns > ahb_reset_start_ns && to_ns >= ahb_reset_start_ns
+                     && to_ns <= ahb_reset_end_ns + 2.0 * snapshot_delay_ns();
+    if (near_core_reset && core_reset_start_ns - snapshot_delay_ns() < from_ns)
+      from_ns = core_reset_start_ns - snapshot_delay_ns();
+    if (to_ns >= core_reset_start_ns && (core_reset_end_ns < core_reset_start_ns || to_ns < core_reset_end_ns))
+      to_ns = core_reset_start_ns - 0.001;
+  endfunction
+
+  // reads of the frame CRC registers are checked by one process in the same time step, because the bench
+  // compiles a copy of check_read into every AHB sequence
+  logic [11:0] crc_read_address [16];
+  logic [31:0] crc_read_value [16];
+  real         crc_read_ns [16];
+  int          crc_read_count = 0;
+
+  function automatic void check_crc_read(int slot);
+    if (crc_read_count >= 16) begin
+      fail("frame CRC reads were not checked");
+      return;
+    end
+    crc_read_address[crc_read_count] = transfers[slot].address;
+    crc_read_value[crc_read_count] = transfers[slot].read_data;
+    crc_read_ns[crc_read_count] = transfers[slot].address_ns;
+    crc_read_count++;
+  endfunction
+
+  always @(crc_read_count) begin
+    real from_ns;
+    real to_ns;
+    bit near_ahb_reset;
+    for (int index = 0; index < crc_read_count; index++) begin
+      if (crc_read_address[index] == REG_CRC_FRAME && crc_read_value[index][31:17] != 0)
+        fail($sformatf("CRC_FRAME read 0x%08h, bits 31-17 must be zero", crc_read_value[index]));
+      read_window(crc_read_ns[index], from_ns, to_ns, near_ahb_reset);
+      if (!pair_possible(crc_read_address[index] == REG_CRC_FRAME, {17'd0, crc_read_value[index]}, from_ns, to_ns, 1'b0)
+          && !(near_ahb_reset && crc_read_value[index] == 0))
+        fail($sformatf("%s read 0x%08h, which no trailer taken at the result port within the snapshot delay before %0.3f ns gives",
+                       crc_read_address[index] == REG_CRC_FRAME ? "CRC_FRAME" : "FRAME_CRC", crc_read_value[index], to_ns));
+    end
+    crc_read_count = 0;
+  end
+
   function automatic void check_read(int slot);
     logic [11:0] address;
     logic [31:0] value;
@@ -813,6 +1008,10 @@ module stereo_tracker_tb;
       fail($sformatf("read of 0x%03h returned unknown bits", address));
       return;
     end
+    if (address == REG_FRAME_CRC || address == REG_CRC_FRAME) begin
+      check_crc_read(slot);
+      return;
+    end
     if (!is_mapped(address)) begin
       if (value != 0)
         fail($sformatf("read of unmapped 0x%03h returned 0x%08h", address, value));
@@ -957,6 +1156,38 @@ module stereo_tracker_tb;
     if (counts[COUNT_RECORDS] != counts[COUNT_FRAMES] + counts[COUNT_FEATURES])
       fail("counts.hex: records are not frames plus features");
 
+    // frame CRCs, one line for each trailer
+    if (!file_exists({case_folder, "/crc.hex"})) begin
+      fail($sformatf("case file %s/crc.hex is missing", case_folder));
+      finish_run();
+    end
+    for (int index = 0; index < 2 * MAX_RECORDS; index++)
+      crc_words[index] = '1;
+    $readmemh({case_folder, "/crc.hex"}, crc_words);
+    crc_total = 0;
+    while (crc_total < MAX_RECORDS && crc_words[2 * crc_total] <= 32'hFFFF)
+      crc_total++;
+    if (crc_total != counts[COUNT_FRAMES])
+      fail($sformatf("crc.hex has %0d lines, counts.hex says %0d frames", crc_total, counts[COUNT_FRAMES]));
+    begin
+      int line;
+      logic [31:0] state;
+      line = 0;
+      state = 32'hFFFF_FFFF;
+      crc_records = record_total;
+      for (int index = 0; index < record_total; index++) begin
+        crc_line_of[index] = line;
+        state = crc_record(state, records[index]);
+        if (records[index][127:126] == 2'b10) begin
+          if (line < crc_total && (crc_words[2 * line] != {16'd0, records[index][71:56]} || crc_words[2 * line + 1] != ~state))
+            fail($sformatf("crc.hex line %0d gives frame %0d CRC %08h, records.hex gives frame %0d CRC %08h", line + 1,
+                           crc_words[2 * line], crc_words[2 * line + 1], records[index][71:56], ~state));
+          line++;
+          state = 32'hFFFF_FFFF;
+        end
+      end
+    end
+
     // calibration that the case's frames use
     reset_register_image();
     for (int index = 0; index < register_writes; index++)
@@ -1179,6 +1410,187 @@ module stereo_tracker_tb;
     settle();
   endtask
 
+  // firmware's read of a frame CRC: CRC_FRAME, FRAME_CRC and CRC_FRAME again, repeated while the two CRC_FRAME
+  // values differ. The transfer list is saved and restored, because other sequences read their results from it
+  // after they release the bus.
+  transfer_t transfers_saved [MAX_TRANSFERS];
+  int reader_spacing = 0;
+
+  task automatic read_frame_crc(output logic [48:0] pair, output bit consistent);
+    int saved_count;
+    int crc_slot;
+    int last_slot;
+    real reset_seen_ns;
+    real from_ns;
+    real to_ns;
+    bit near_ahb_reset;
+    pair = '0;
+    consistent = 1'b0;
+    for (int attempt = 0; attempt < 8 && !consistent; attempt++) begin
+      while (ahb_busy)
+        @(posedge clk_ahb);
+      ahb_busy = 1'b1;
+      transfers_saved = transfers;
+      saved_count = transfer_count;
+      transfer_count = 0;
+      reset_seen_ns = ahb_reset_start_ns;
+      ahb_read(REG_CRC_FRAME);
+      repeat (reader_spacing)
+        ahb_add(1'b0, TRANS_IDLE, 1'b0, 12'h000, 3'b010, 32'd0);
+      crc_slot = transfer_count;
+      ahb_read(REG_FRAME_CRC);
+      repeat (reader_spacing)
+        ahb_add(1'b0, TRANS_IDLE, 1'b0, 12'h000, 3'b010, 32'd0);
+      last_slot = transfer_count;
+      ahb_read(REG_CRC_FRAME);
+      ahb_run();
+
+      // a sequence that met a register reset is read again
+      if (ahb_reset_start_ns == reset_seen_ns && !ahb_in_reset && !transfers[0].in_reset && !transfers[last_slot].error) begin
+        if (transfers[0].read_data == transfers[last_slot].read_data) begin
+          consistent = 1'b1;
+          pair = {transfers[0].read_data[16:0], transfers[crc_slot].read_data};
+          pair_reads++;
+          read_window(transfers[crc_slot].address_ns, from_ns, to_ns, near_ahb_reset);
+          if (!pair_possible(2, pair, from_ns, to_ns, 1'b1) && !(near_ahb_reset && pair == 0))
+            fail($sformatf("CRC_FRAME 0x%05h and FRAME_CRC 0x%08h were read as a pair, which no trailer gives together",
+                           pair[48:32], pair[31:0]));
+        end else begin
+          pair_straddles++;
+        end
+      end
+      transfers = transfers_saved;
+      transfer_count = saved_count;
+      ahb_busy = 1'b0;
+    end
+    if (!consistent)
+      fail("eight read sequences of the frame CRC gave no two equal CRC_FRAME values");
+  endtask
+
+  // a read for a test, made by the reader process, so that the sequence exists once in the compiled bench
+  bit crc_request = 1'b0;
+  bit crc_answered = 1'b0;
+  logic [48:0] crc_answer = '0;
+  bit crc_answer_consistent = 1'b0;
+
+  task automatic request_frame_crc(output logic [48:0] pair, output bit consistent);
+    while (crc_request)
+      @(posedge clk_ahb);
+    crc_request = 1'b1;
+    crc_answered = 1'b0;
+    while (!crc_answered)
+      @(posedge clk_ahb);
+    pair = crc_answer;
+    consistent = crc_answer_consistent;
+    crc_request = 1'b0;
+  endtask
+
+  // the pair is the last one pushed, once that one has had the snapshot delay to arrive
+  task automatic check_crc_current(string label);
+    logic [48:0] pair;
+    logic [48:0] expected;
+    bit consistent;
+    real start_ns;
+    expected = pair_size == 0 ? 49'd0 : pair_value[pair_size - 1];
+    start_ns = $realtime;
+    request_frame_crc(pair, consistent);
+    if (consistent && pair != expected && (pair_size == 0 || pair_time[pair_size - 1] < start_ns - snapshot_delay_ns()))
+      fail($sformatf("%s: CRC_FRAME 0x%05h and FRAME_CRC 0x%08h, expected 0x%05h and 0x%08h", label, pair[48:32], pair[31:0],
+                     expected[48:32], expected[31:0]));
+  endtask
+
+  // every new pair is read until it is seen, from reader_offset clk_ahb cycles after its trailer. The snapshot
+  // delay after either reset ends, the pair is read once more and must be the last one pushed, unless a test
+  // holds the bus then, because a read here must not delay the traffic of the tests.
+  bit reader_on = 1'b1;
+  int reader_offset = 0;
+  int reset_reads = 0;
+
+  task automatic crc_reader();
+    int next_pair;
+    int target;
+    real start_ns;
+    bit chase;
+    bit serve;
+    bit after_reset;
+    real core_end_ns;
+    real ahb_end_ns;
+    real reset_due_ns;
+    real read_ns;
+    logic [48:0] pair;
+    bit consistent;
+    next_pair = 0;
+    target = -1;
+    start_ns = 0.0;
+    core_end_ns = -1.0e9;
+    ahb_end_ns = -1.0e9;
+    reset_due_ns = 1.0e18;
+    forever begin
+      @(posedge clk_ahb);
+      if (core_reset_end_ns > core_reset_start_ns && core_reset_end_ns != core_end_ns) begin
+        core_end_ns = core_reset_end_ns;
+        reset_due_ns = core_end_ns + snapshot_delay_ns() + 2.0 * ahb_period_ns;
+      end
+      if (ahb_reset_end_ns > ahb_reset_start_ns && ahb_reset_end_ns != ahb_end_ns) begin
+        ahb_end_ns = ahb_reset_end_ns;
+        reset_due_ns = ahb_end_ns + snapshot_delay_ns() + 2.0 * ahb_period_ns;
+      end
+      after_reset = $realtime >= reset_due_ns && !core_in_reset && !ahb_in_reset;
+      if (after_reset && ahb_busy)
+        reset_due_ns = 1.0e18;
+      after_reset = after_reset && !ahb_busy;
+      if (reader_on && next_pair < pair_size) begin
+        next_pair = pair_size;
+        target = pair_value[pair_size - 1][48] ? pair_size - 1 : -1;
+        start_ns = $realtime + reader_offset * ahb_period_ns - 0.01;
+      end
+      if (target >= 0 && (pair_seen[target] || $realtime > pair_time[target] + snapshot_delay_ns() + 40.0 * ahb_period_ns))
+        target = -1;
+      chase = reader_on && target >= 0 && $realtime >= start_ns;
+      serve = crc_request && !crc_answered;
+      if (serve || chase || after_reset) begin
+        read_ns = $realtime;
+        read_frame_crc(pair, consistent);
+        if (serve) begin
+          crc_answer = pair;
+          crc_answer_consistent = consistent;
+          crc_answered = 1'b1;
+        end
+        if (after_reset) begin
+          reset_due_ns = 1.0e18;
+          reset_reads++;
+          if (consistent && pair_size > 0 && pair != pair_value[pair_size - 1] && pair_time[pair_size - 1] < read_ns - snapshot_delay_ns())
+            fail($sformatf("CRC_FRAME 0x%05h and FRAME_CRC 0x%08h the snapshot delay after a reset, expected 0x%05h and 0x%08h",
+                           pair[48:32], pair[31:0], pair_value[pair_size - 1][48:32], pair_value[pair_size - 1][31:0]));
+        end
+      end
+    end
+  endtask
+
+  // a pair that the next trailer or core reset followed within the snapshot delay and a few reads may never show
+  task automatic check_pairs_seen();
+    int valid;
+    int excused;
+    real next_ns;
+    valid = 0;
+    excused = 0;
+    for (int index = 0; index < pair_size; index++) begin
+      if (!pair_value[index][48])
+        continue;
+      valid++;
+      if (pair_seen[index])
+        continue;
+      next_ns = index + 1 < pair_size ? pair_time[index + 1] : $realtime;
+      if (next_ns - pair_time[index] < snapshot_delay_ns() + 40.0 * ahb_period_ns)
+        excused++;
+      else
+        fail($sformatf("the CRC pair of frame %0d, whose trailer was taken at %0.3f ns, was never read", pair_value[index][47:32],
+                       pair_time[index]));
+    end
+    $display("frame CRC: %0d pairs, %0d followed too soon to be read, %0d consistent reads, %0d read sequences repeated, %0d read after resets",
+             valid, excused, pair_reads, pair_straddles, reset_reads);
+  endtask
+
   // register file
   task automatic test_register_map();
     logic [31:0] frame_rows_values [12];
@@ -1187,7 +1599,7 @@ module stereo_tracker_tb;
     logic [2:0] bad_sizes [5];
     logic [11:0] misaligned [5];
     frame_rows_values = '{32'd0, 32'd1, 32'd15, 32'd16, 32'd17, 32'd400, 32'd799, 32'd800, 32'd801, 32'd1000, 32'd1023, 32'hFFFF_FFFF};
-    unmapped = '{12'h00C, 12'h038, 12'h02C, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h00C, 12'h038, 12'h02C, 12'h030, 12'h03C, 12'h068, 12'h07C, 12'h100, 12'h800, 12'hFFC};
     mapped = '{REG_ID, REG_STATUS, REG_LANES, REG_FAST_THRESHOLD, REG_MATCH_DISTANCE, REG_FRAME_ROWS, REG_FOCAL, REG_BASELINE,
                REG_CENTER_X, REG_CENTER_Y, REG_FRAME_COUNT, REG_CANDIDATE_COUNT, REG_DROP_COUNT, REG_LATENCY_MAX,
                REG_LANE_BUSY, REG_ENGINE_BUSY, REG_FEATURE_COUNT, REG_FRAMING_ERRORS};
@@ -1773,6 +2185,373 @@ module stereo_tracker_tb;
     check_counters("frame after the late calibration");
   endtask
 
+  // held records, and reads while a trailer waits
+  int held_trailer_reads = 0;
+  int held_in_frame = 0;
+  bit watching_holds = 1'b0;
+
+  task automatic watch_held_records();
+    logic [48:0] pair;
+    bit consistent;
+    while (watching_holds) begin
+      @(posedge clk_core);
+      if (offered && res_tvalid && res_tdata[127:126] == 2'b01 && core_cycle - offered_cycle == 1 && offered_wait >= 200
+          && core_cycle - last_beat_cycle[0] < 8)
+        held_in_frame++;
+      if (offered && res_tvalid && res_tdata[127:126] == 2'b10 && core_cycle - offered_cycle == 300) begin
+        request_frame_crc(pair, consistent);
+        if (consistent && pair != pair_value[pair_size - 1])
+          fail($sformatf("CRC_FRAME 0x%05h and FRAME_CRC 0x%08h while the trailer of frame %0d waits at the port, expected 0x%05h and 0x%08h",
+                         pair[48:32], pair[31:0], res_tdata[71:56], pair_value[pair_size - 1][48:32], pair_value[pair_size - 1][31:0]));
+        held_trailer_reads++;
+      end
+    end
+  endtask
+
+  // after the plain pass: records held at the port, a trailer for longer than the snapshot delay
+  task automatic test_crc_holds();
+    core_reset_idle();
+    sink_mode = SINK_OFFERS;
+    held_trailer_reads = 0;
+    held_in_frame = 0;
+    watching_holds = 1'b1;
+    fork
+      watch_held_records();
+    join_none
+    run_pass("records held from their offer");
+    watching_holds = 1'b0;
+    check_counters("records held from their offer");
+    if (held_trailer_reads != counts[COUNT_FRAMES])
+      fail($sformatf("the frame CRC was read under %0d of %0d waiting trailers", held_trailer_reads, counts[COUNT_FRAMES]));
+    if (held_in_frame == 0)
+      fail("no feature record was held while pixels of its frame still arrived");
+    $display("%0d trailers read while waiting, %0d feature records held in mid-frame", held_trailer_reads, held_in_frame);
+    sink_mode = SINK_READY;
+  endtask
+
+  // a register reset with the bus held, so that no other read meets it
+  task automatic register_reset_begin(int cycles);
+    reader_on = 1'b0;
+    ahb_begin();
+    wait_ahb(cycles);
+    ahb_reset_pin(1'b0);
+  endtask
+
+  // the pair is read in the first cycle after the reset, before the registers can take a snapshot
+  task automatic register_reset_end();
+    wait_ahb(6);
+    ahb_reset_pin(1'b1);
+    transfer_count = 0;
+    ahb_add(1'b0, TRANS_IDLE, 1'b0, 12'h000, 3'b010, 32'd0);
+    ahb_read(REG_CRC_FRAME);
+    ahb_read(REG_FRAME_CRC);
+    ahb_run();
+    if (transfers[1].in_reset || transfers[1].address_ns != ahb_reset_end_ns)
+      fail("the frame CRC read meant for the first cycle after the register reset missed it");
+    ahb_end();
+    reader_on = 1'b1;
+  endtask
+
+  // after the plain pass: core resets that cut a frame, and resets of either domain as a new pair crosses
+  task automatic test_crc_resets();
+    string labels [4];
+    string label;
+    int straddles;
+    int offsets [];
+    bit register_reset;
+    labels = '{"after a core reset in mid-frame", "after a core reset between records of a frame",
+               "after a core reset with a feature record waiting", "after a core reset with the trailer waiting"};
+    straddles = pair_straddles;
+
+    // both registers are read-only
+    ahb_begin();
+    ahb_write(REG_FRAME_CRC, 32'hFFFF_FFFF);
+    ahb_write(REG_CRC_FRAME, 32'hFFFF_FFFF);
+    ahb_run();
+    ahb_end();
+    check_crc_current("after writes of all ones");
+
+    reader_spacing = 2;
+    sink_mode = SINK_OFFERS;
+
+    // in the pixels of a frame, after some of its records, and while a feature record or the trailer waits
+    for (int step = 0; step < 4; step++) begin
+      reader_offset = step;
+      core_reset_idle();
+      begin_pass();
+      source_on = '{1'b1, 1'b1};
+      fork
+        wait_pass(labels[step]);
+        begin
+          case (step)
+            0: while (beats_accepted[0] < frame_beats / 2)
+                 @(posedge clk_core);
+            1: while (record_index < record_total / 3)
+                 @(posedge clk_core);
+            default:
+              while (!(offered && res_tvalid && core_cycle - offered_cycle == 1 && offered_wait >= 200
+                       && (res_tdata[127:126] == 2'b10) == (step == 3)) && record_index < record_total)
+                @(posedge clk_core);
+          endcase
+          if (record_index >= record_total)
+            fail($sformatf("the pass ended before the reset %s", labels[step]));
+          else begin
+            $display("core reset after %0d records of the frame, with %0d beats of each eye taken", record_index, beats_accepted[0]);
+            core_reset_mid_traffic(1'b0);
+          end
+        end
+      join
+      check_counters(labels[step]);
+    end
+
+    // core resets from 0 to 300 cycles after the trailer is taken, register resets from 0 to 24 cycles after it,
+    // and last a register reset from the trailer's offer to 40 cycles after its take, with the bus held so that
+    // no read meets the register resets
+    offsets = '{0, 3, 6, 10, 15, 21, 28, 36, 45, 55, 66, 80, 300, 0, 2, 4, 6, 8, 11, 14, 18, 24, -1};
+    foreach (offsets[index]) begin
+      register_reset = index >= 13;
+      reader_offset = index % 5;
+      if (!register_reset)
+        label = $sformatf("core reset %0d cycles after the trailer", offsets[index]);
+      else if (offsets[index] >= 0)
+        label = $sformatf("register reset %0d cycles after the trailer", offsets[index]);
+      else
+        label = "register reset across the trailer's take";
+      if (index == 0 || register_reset)
+        core_reset_idle();
+      begin_pass();
+      source_on = '{1'b1, 1'b1};
+      if (offsets[index] < 0) begin
+        while (!(offered && res_tvalid && res_tdata[127:126] == 2'b10))
+          @(posedge clk_core);
+        register_reset_begin(0);
+        while (record_index < record_total)
+          @(posedge clk_core);
+        wait_ahb(40);
+      end
+      wait_pass(label);
+      if (!register_reset) begin
+        wait_core(offsets[index]);
+        core_reset_idle();
+      end else begin
+        if (offsets[index] >= 0)
+          register_reset_begin(offsets[index]);
+        register_reset_end();
+        settle();
+        check_crc_current(label);
+        write_case_registers();
+      end
+    end
+    if (pair_straddles == straddles)
+      fail("no read sequence of the frame CRC straddled a snapshot update");
+    $display("%0d read sequences of the frame CRC straddled a snapshot update", pair_straddles - straddles);
+
+    reader_spacing = 0;
+    reader_offset = 0;
+    sink_mode = SINK_READY;
+    core_reset_idle();
+    run_pass("after the resets");
+    check_counters("after the resets");
+  endtask
+
+  // beats without tuser after the last frame, each discarded as a framing error
+  task automatic discard_beats(int garbage);
+    int total;
+    int start;
+    total = beat_total[0];
+    start = next_beat[0];
+    for (int index = 0; index < garbage; index++)
+      left_beats[start + index] = {3'b000, draw(3, 2) == 0, 32'(draw(3, 32'hFFFF_FFFF))};
+    framing_possible = 1'b1;
+    beat_total[0] = start + garbage;
+    while (!source_done(0))
+      @(posedge clk_core);
+    beat_total[0] = total;
+    settle();
+  endtask
+
+  // after the density pass: a core reset that clears a count and a register reset that keeps one set no status bit,
+  // and every framing error after them sets it
+  task automatic test_reset_status();
+    string labels [3];
+    int garbage [3];
+    logic [31:0] expected;
+    bit resetting;
+    real periods [3];
+    labels = '{"after drops", "after framing errors", "with FRAMING_ERROR set"};
+    garbage = '{0, 100, 37};
+    for (int step = 0; step < 3; step++) begin
+      if (garbage[step] != 0) begin
+        discard_beats(garbage[step]);
+        read_registers('{REG_STATUS, REG_FRAMING_ERRORS});
+        if (transfers[0].read_data != 1 || transfers[1].read_data != garbage[step])
+          fail($sformatf("STATUS 0x%08h and FRAMING_ERRORS %0d after %0d discarded beats", transfers[0].read_data,
+                         transfers[1].read_data, garbage[step]));
+      end
+
+      // the bit is cleared before the reset, except in the last step
+      expected = step == 2;
+      if (step < 2) begin
+        ahb_begin();
+        ahb_write(REG_STATUS, 32'h0000_0001);
+        ahb_read(REG_STATUS);
+        ahb_run();
+        ahb_end();
+        if (transfers[1].read_data != 0)
+          fail($sformatf("%s: STATUS read 0x%08h after a write of 1", labels[step], transfers[1].read_data));
+      end
+
+      resetting = 1'b1;
+      fork
+        begin
+          core_reset_idle();
+          resetting = 1'b0;
+        end
+        while (resetting) begin
+          read_registers('{REG_STATUS});
+          if (transfers[0].read_data != expected)
+            fail($sformatf("%s: STATUS read 0x%08h across a core reset, expected 0x%08h", labels[step], transfers[0].read_data,
+                           expected));
+          wait_ahb(3);
+        end
+      join
+      ahb_begin();
+      ahb_read(REG_FRAMING_ERRORS);
+      ahb_read(REG_DROP_COUNT);
+      ahb_write(REG_STATUS, 32'h0000_0001);
+      ahb_read(REG_STATUS);
+      ahb_run();
+      ahb_end();
+      if (transfers[0].read_data != 0 || transfers[1].read_data != 0 || transfers[3].read_data != 0)
+        fail($sformatf("%s: FRAMING_ERRORS %0d and DROP_COUNT %0d after a core reset, STATUS 0x%08h after a write of 1", labels[step],
+                       transfers[0].read_data, transfers[1].read_data, transfers[3].read_data));
+    end
+
+    // single framing errors with the core clock slowed, so that its phase against the register clock drifts and
+    // snapshots load at every offset. Only the first snapshot after a core reset may pass a change unflagged.
+    periods = '{1.01, 1.04, 1.1};
+    foreach (periods[index]) begin
+      core_period_ns = periods[index];
+      core_reset_idle();
+      read_registers('{REG_STATUS, REG_FRAMING_ERRORS});
+      if (transfers[0].read_data != 0 || transfers[1].read_data != 0)
+        fail($sformatf("core clock of %0.2f ns: STATUS 0x%08h and FRAMING_ERRORS %0d after a core reset", core_period_ns,
+                       transfers[0].read_data, transfers[1].read_data));
+      for (int error = 1; error <= 8; error++) begin
+        wait_core(int'(draw(3, 40)));
+        discard_beats(1);
+        ahb_begin();
+        ahb_read(REG_STATUS);
+        ahb_read(REG_FRAMING_ERRORS);
+        ahb_write(REG_STATUS, 32'h0000_0001);
+        ahb_read(REG_STATUS);
+        ahb_run();
+        ahb_end();
+        if (transfers[0].read_data != 1 || transfers[1].read_data != error || transfers[3].read_data != 0)
+          fail($sformatf("core clock of %0.2f ns: STATUS 0x%08h and FRAMING_ERRORS %0d after framing error %0d, STATUS 0x%08h after a write of 1",
+                         core_period_ns, transfers[0].read_data, transfers[1].read_data, error, transfers[3].read_data));
+      end
+      $display("core clock of %0.2f ns: 8 single framing errors read back in STATUS", core_period_ns);
+    end
+    core_period_ns = 1.0;
+
+    // a register reset alone, with FRAMING_ERRORS at 8 and the bit clear
+    ahb_begin();
+    ahb_reset_pin(1'b0);
+    wait_ahb(6);
+    ahb_reset_pin(1'b1);
+    while (ahb_in_reset)
+      @(posedge clk_ahb);
+    ahb_end();
+    $display("register reset released at %0.3f ns with FRAMING_ERRORS at 8", $realtime);
+    repeat (12) begin
+      read_registers('{REG_STATUS});
+      if (transfers[0].read_data != 0)
+        fail($sformatf("STATUS read 0x%08h %0.3f ns after a register reset with FRAMING_ERRORS unchanged", transfers[0].read_data,
+                       transfers[0].address_ns - ahb_reset_end_ns));
+      wait_ahb(3);
+    end
+    discard_beats(1);
+    read_registers('{REG_STATUS, REG_FRAMING_ERRORS});
+    if (transfers[0].read_data != 1 || transfers[1].read_data != 9)
+      fail($sformatf("STATUS 0x%08h and FRAMING_ERRORS %0d after a framing error that followed a register reset", transfers[0].read_data,
+                     transfers[1].read_data));
+    write_case_registers();
+    ahb_begin();
+    ahb_write(REG_STATUS, 32'h0000_0001);
+    ahb_run();
+    ahb_end();
+    core_reset_idle();
+    status_clear_ns = $realtime;
+    framing_possible = 1'b0;
+    run_pass("after core resets that cleared drops and framing errors");
+    check_counters("after core resets that cleared drops and framing errors");
+  endtask
+
+  // after the plain pass: frames abandoned at their second beat pair send a trailer each, so the frame number
+  // wraps after 65,536 of them
+  task automatic test_frame_wrap();
+    int frames;
+    frames = 65537;
+    void'($value$plusargs("frames=%d", frames));
+    core_reset_idle();
+    for (int index = 0; index <= frames; index++) begin
+      left_beats[index] = {2'b00, 1'b1, 1'b0, 32'(index)};
+      right_beats[index] = {2'b00, 1'b1, 1'b0, ~32'(index)};
+    end
+    beat_total = '{frames + 1, frames + 1};
+    record_total = frames;
+    trailers_generated = 1'b1;
+    counts[COUNT_FRAMES] = frames;
+    counts[COUNT_CANDIDATES] = 0;
+    counts[COUNT_DROPS] = 0;
+    counts[COUNT_FEATURES] = 0;
+    counts[COUNT_FRAMING_ERRORS] = frames;
+    framing_possible = 1'b1;
+    begin_pass();
+    source_on = '{1'b1, 1'b1};
+    fork
+      wait_pass($sformatf("%0d frames of one beat pair", frames));
+      begin
+        while (record_index < frames / 2)
+          @(posedge clk_core);
+        wait_core(150);
+        register_reset_begin(0);
+        while (record_index < frames / 2 + 1)
+          @(posedge clk_core);
+        wait_ahb(34);
+        register_reset_end();
+        $display("register reset across the take of trailer %0d", frames / 2);
+      end
+    join
+    check_counters("frames of one beat pair");
+    check_crc_current("after the last frame of one beat pair");
+    trailers_generated = 1'b0;
+  endtask
+
+  // a test of release 1.2 runs after the test of release 1.1 that it extends, in a process of its own, which
+  // keeps the compiled process of the run small enough to build in minutes
+  string extension = "";
+  bit extension_start = 1'b0;
+  bit extension_done = 1'b0;
+
+  initial
+    crc_reader();
+
+  initial begin
+    wait (extension_start);
+    if (error_count == 0)
+      case (extension)
+        "crc_holds":    test_crc_holds();
+        "crc_resets":   test_crc_resets();
+        "reset_status": test_reset_status();
+        default:        ;
+      endcase
+    if (error_count == 0 && (extension == "frame_wrap" || $test$plusargs("frames=")))
+      test_frame_wrap();
+    extension_done = 1'b1;
+  end
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_folder));
@@ -1785,6 +2564,11 @@ module stereo_tracker_tb;
              gap_percent, stall_percent, core_period_ns);
     load_case();
     if (error_count == 0) begin
+      extension = test_name;
+      if (extension == "crc_holds" || extension == "crc_resets" || extension == "frame_wrap")
+        test_name = "plain";
+      else if (extension == "reset_status")
+        test_name = "density";
       case (test_name)
         "plain": begin
           source_gaps = '{gap_percent, gap_percent};
@@ -1802,6 +2586,8 @@ module stereo_tracker_tb;
         "gaps":         test_gaps();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
+      extension_start = 1'b1;
+      wait (extension_done);
 
       // a second case in the same run, after a reset of both domains
       if (error_count == 0 && $value$plusargs("then=%s", case_folder)) begin
@@ -1813,6 +2599,7 @@ module stereo_tracker_tb;
           test_plain();
       end
       wait_core(200);
+      check_pairs_seen();
     end
     finish_run();
   end
