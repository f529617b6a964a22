diff --git a/doc/interface.rst b/doc/interface.rst
index 4839031..75b03be 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -55,9 +55,10 @@ pixels of one row, column 4c in bits 7 to 0 and column 4c + 3 in bits 31 to
 each row.
 
 The block accepts at most one beat every two cycles on each eye, and the
-eyes advance through a frame together. Outside a frame, an
-eye whose next beat carries ``tuser`` is held, and any other beat is accepted
-and discarded. A frame starts when both eyes present ``tuser``, the
+eyes advance through a frame together. Outside a frame, a beat that carries
+``tuser`` is accepted into the eye's port register and waits there for the
+frame start, so the eye is held from its next beat on. Any other beat is
+accepted and discarded. A frame starts when both eyes present ``tuser``, the
 calibration has arrived from the register file, and the previous frame's
 trailer has been passed to the result stream. An eye that starts a frame while
 the other is in the middle of one waits for the other's next frame start.
@@ -245,6 +246,15 @@ was. The snapshot is taken 15 ``clk_core`` cycles after the reset ends, and
 framing errors counted in those cycles count in ``FRAMING_ERRORS`` without
 setting the bit.
 
+A beat with ``tuser`` that waits in an eye's port register when a core reset
+is asserted is kept through the reset, and the eye stays held. After
+the reset the beat starts the next frame together with the other eye's frame
+start, so the eyes stay paired by camera frame. The port registers are emptied
+instead when the register reset, taken into ``clk_core`` by the same rule
+(from the second ``clk_core`` edge after ``rst_ahb_n`` falls to the second
+after it rises), is asserted in any ``clk_core`` cycle of the core reset.
+Both resets are asserted at power-up, so the block starts with empty ports.
+
 A register reset (``rst_ahb_n`` alone) returns the registers to their reset
 values and clears ``STATUS``. The core keeps its last calibration copy during
 the reset and receives the reset values after it, so firmware always reads
diff --git a/doc/specification.rst b/doc/specification.rst
index 9bc312a..4631ba4 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -301,6 +301,13 @@ frame then takes ``FRAME_ROWS`` x 256 beat pairs unless a pair with a wrong
 The calibration working copy is taken at each frame start, so a frame is
 processed with one set of values.
 
+The waiting ``tuser`` beat sits in the ``pix_ingress`` port register, and a
+core reset keeps it there, so that it starts the first frame after the reset
+together with the other eye's. ``pix_ingress`` empties the port register only
+when the register reset, synchronized into ``clk_core`` by a ``reset_sync`` of
+its own, is asserted during the core reset, as at power-up (interface
+specification, Resets).
+
 After the last beat of each row ``row_align`` issues one flush beat, which
 lets the census, corner and suppression pipelines finish the row's last
 column group without pixels from the next row.
@@ -629,9 +636,10 @@ because the ECO reads late arrivals where the sign-off reads the middle of
 early and late ones (run r33: 52.1 ps against 48.3 ps).
 
 Each reset is synchronized in its own domain by ``reset_sync`` and acts
-synchronously, because ASAP7 scan flops have no asynchronous reset. A reset of
-one domain alone leaves the other running. ``ahb_regs`` marks a transfer
-addressed during its reset in a flop that the reset does not clear, holds the
+synchronously, because ASAP7 scan flops have no asynchronous reset.
+``rst_ahb_n`` is also synchronized into ``clk_core``, for the pixel port
+registers alone. A reset of one domain alone leaves the other running.
+``ahb_regs`` marks a transfer addressed during its reset in a flop that the reset does not clear, holds the
 data phase until the reset ends and then answers ERROR, as the interface
 specification gives in its section Resets. Calibration moves from ``clk_ahb``
 to ``clk_core``, and status snapshots move back, through ``cdc_handshake``, a
@@ -872,7 +880,8 @@ Unit interfaces
 ---------------
 
 Inside the core every unit uses the synchronized, active-high ``core_reset``
-and every handshake is a valid and ready pair, a transfer taking place in a
+(``pix_ingress`` also the register reset synchronized into ``clk_core``), and
+every handshake is a valid and ready pair, a transfer taking place in a
 cycle where both are high. Widths are in bits.
 
 Front end to engine
diff --git a/rtl/pix_ingress.sv b/rtl/pix_ingress.sv
index c038e08..a8cf754 100644
--- a/rtl/pix_ingress.sv
+++ b/rtl/pix_ingress.sv
@@ -1,6 +1,7 @@
 module pix_ingress (
   input  logic        clk,
   input  logic        reset,
+  input  logic        register_reset,
   input  logic        scan_en,
   input  logic        cal_valid,
 
@@ -44,9 +45,11 @@ module pix_ingress (
   );
 
   always_ff @(posedge control_clk) begin
+    // a core reset alone keeps a waiting frame-start beat, so that the eyes stay paired by camera frame.
+    // the register reset, asserted with it at power-up, empties the port.
     if (reset) begin
       ready_register <= 1'b0;
-      beat_valid <= 1'b0;
+      beat_valid <= beat_valid & beat_user & ~register_reset;
     end else begin
       ready_register <= ~ready_register & tvalid & (~beat_valid | beat_take);
       beat_valid <= accept | (beat_valid & ~beat_take);
diff --git a/rtl/stereo_tracker.sv b/rtl/stereo_tracker.sv
index aa958a9..05a8d91 100644
--- a/rtl/stereo_tracker.sv
+++ b/rtl/stereo_tracker.sv
@@ -42,6 +42,7 @@ module stereo_tracker #(
   // resets
   logic core_reset;
   logic ahb_reset;
+  logic core_register_reset;
 
   reset_sync u_core_reset_sync (
     .clk        (clk_core),
@@ -55,6 +56,13 @@ module stereo_tracker #(
     .reset      (ahb_reset)
   );
 
+  // the register reset seen in clk_core, which empties the pixel port registers at power-up
+  reset_sync u_register_reset_core_sync (
+    .clk        (clk_core),
+    .reset_pin_n(rst_ahb_n),
+    .reset      (core_register_reset)
+  );
+
   // register-side calibration
   logic [7:0]  reg_fast_threshold;
   logic [6:0]  reg_match_distance;
@@ -206,37 +214,39 @@ module stereo_tracker #(
   logic         corner_frame_end;
 
   pix_ingress u_pix_ingress_l (
-    .clk       (clk_core),
-    .reset     (core_reset),
-    .scan_en   (scan_en),
-    .cal_valid (cal_valid),
-    .tdata     (pix_l_tdata),
-    .tvalid    (pix_l_tvalid),
-    .tlast     (pix_l_tlast),
-    .tuser     (pix_l_tuser),
-    .tready    (pix_l_tready),
-    .beat_valid(beat_l_valid),
-    .beat_data (beat_l_data),
-    .beat_last (beat_l_last),
-    .beat_user (beat_l_user),
-    .beat_take (beat_l_take)
+    .clk           (clk_core),
+    .reset         (core_reset),
+    .register_reset(core_register_reset),
+    .scan_en       (scan_en),
+    .cal_valid     (cal_valid),
+    .tdata         (pix_l_tdata),
+    .tvalid        (pix_l_tvalid),
+    .tlast         (pix_l_tlast),
+    .tuser         (pix_l_tuser),
+    .tready        (pix_l_tready),
+    .beat_valid    (beat_l_valid),
+    .beat_data     (beat_l_data),
+    .beat_last     (beat_l_last),
+    .beat_user     (beat_l_user),
+    .beat_take     (beat_l_take)
   );
 
   pix_ingress u_pix_ingress_r (
-    .clk       (clk_core),
-    .reset     (core_reset),
-    .scan_en   (scan_en),
-    .cal_valid (cal_valid),
-    .tdata     (pix_r_tdata),
-    .tvalid    (pix_r_tvalid),
-    .tlast     (pix_r_tlast),
-    .tuser     (pix_r_tuser),
-    .tready    (pix_r_tready),
-    .beat_valid(beat_r_valid),
-    .beat_data (beat_r_data),
-    .beat_last (beat_r_last),
-    .beat_user (beat_r_user),
-    .beat_take (beat_r_take)
+    .clk           (clk_core),
+    .reset         (core_reset),
+    .register_reset(core_register_reset),
+    .scan_en       (scan_en),
+    .cal_valid     (cal_valid),
+    .tdata         (pix_r_tdata),
+    .tvalid        (pix_r_tvalid),
+    .tlast         (pix_r_tlast),
+    .tuser         (pix_r_tuser),
+    .tready        (pix_r_tready),
+    .beat_valid    (beat_r_valid),
+    .beat_data     (beat_r_data),
+    .beat_last     (beat_r_last),
+    .beat_user     (beat_r_user),
+    .beat_take     (beat_r_take)
   );
 
   row_align u_row_align (
diff --git a/tb/stereo_tracker_tb.sv b/tb/stereo_tracker_tb.sv
index 2c7dd2c..332ccef 100644
--- a/tb/stereo_tracker_tb.sv
+++ b/tb/stereo_tracker_tb.sv
@@ -387,6 +387,9 @@ module stereo_tracker_tb;
   // trailers made by the bench instead of records.hex
   bit trailers_generated = 1'b0;
 
+  // records taken before a core reset that a test does not predict
+  bit records_unchecked = 1'b0;
+
   function automatic logic [31:0] crc_record(logic [31:0] state, logic [127:0] data);
     for (int index = 0; index < 128; index++)
       state = (state[0] ^ data[index]) ? (state >> 1) ^ 32'hEDB8_8320 : state >> 1;
@@ -454,7 +457,7 @@ module stereo_tracker_tb;
       state = crc_record(state, stream_log[index % STREAM_LOG]);
     end
     pair = {1'b1, data[71:56], ~state};
-    if (!trailers_generated && record_index < crc_records && records[record_index][127:126] == 2'b10
+    if (!trailers_generated && !records_unchecked && record_index < crc_records && records[record_index][127:126] == 2'b10
         && crc_line_of[record_index] < crc_total) begin
       line = crc_line_of[record_index];
       if (crc_words[2 * line] != {16'd0, pair[47:32]} || crc_words[2 * line + 1] != pair[31:0])
@@ -618,6 +621,8 @@ module stereo_tracker_tb;
         fail($sformatf("record %0d repeats track ID %0d within frame %0d", record_index, data[125:110], data[71:56]));
       frame_ids[data[125:110]] = 1'b1;
     end
+    if (records_unchecked)
+      return;
     if (trailers_generated) begin
       expected = {2'b10, 54'd0, 16'(record_index), 10'd0, 15'd0, 16'd0, 15'd0};
       if (data !== expected || last !== 1'b1)
@@ -1311,13 +1316,13 @@ module stereo_tracker_tb;
     $display("decoy calibration written, %0d calibration writes since the register reset", calibration_writes);
   endtask
 
-  task automatic begin_pass();
+  task automatic begin_pass(bit rewind_right = 1'b1);
     record_index = 0;
     hold_left = 0;
     long_holds = 0;
     progress_cycle = core_cycle;
     source_rewind[0] = 1'b1;
-    source_rewind[1] = 1'b1;
+    source_rewind[1] = rewind_right;
     pass_active = 1'b1;
     pass_start_ns = $realtime;
     wait_core(2);
@@ -2041,7 +2046,8 @@ module stereo_tracker_tb;
     join
     check_counters("after a core reset in mid-traffic");
 
-    // the right eye's frame start is taken before the reset, and both are offered through it
+    // the right eye's frame start is taken before the reset and waits through it, and the left eye's is offered
+    // through it
     write_case_registers(0);
     $display("%0d calibration writes before a core reset at a frame start", calibration_writes);
     record_index = 0;
@@ -2053,7 +2059,7 @@ module stereo_tracker_tb;
     source_on[0] = 1'b1;
     source_rewind[0] = 1'b1;
     wait_core(12);
-    begin_pass();
+    begin_pass(1'b0);
     core_reset_pin(1'b1);
     fork
       wait_pass("after a core reset at a frame start");
@@ -2065,9 +2071,12 @@ module stereo_tracker_tb;
     join
     check_counters("after a core reset at a frame start");
 
-    // a reset while a record waits at the port
+    // a reset while a record of the first frame waits at the port. The eyes stop before the second frame's
+    // starts until the reset acts, because a waiting frame start would be kept through the reset and then
+    // met by the rewound sources.
     source_on = '{1'b0, 1'b0};
     core_reset_idle();
+    beat_total = '{frame_beats, frame_beats};
     begin_pass();
     source_on = '{1'b1, 1'b1};
     fork
@@ -2075,10 +2084,17 @@ module stereo_tracker_tb;
       begin
         while (!held_pending && record_index < record_total)
           @(posedge clk_core);
-        if (!held_pending)
+        if (!held_pending) begin
           fail("no record waited at the port, so the reset with a record waiting did not take place");
-        else
-          core_reset_mid_traffic(1'b0);
+          beat_total = '{case_beats, case_beats};
+        end else
+          fork
+            core_reset_mid_traffic(1'b0);
+            begin
+              wait (core_in_reset);
+              beat_total = '{case_beats, case_beats};
+            end
+          join
       end
     join
     check_counters("after a core reset with a record waiting");
@@ -2529,9 +2545,84 @@ module stereo_tracker_tb;
     trailers_generated = 1'b0;
   endtask
 
+  // the case behind a camera frame 0 of its own first frame, whole on the right eye and cut after left_cut beats
+  // on the left, so that the case's first frame is camera frame 1
+  function automatic void put_camera_frame(int left_cut);
+    for (int index = case_beats - 1; index >= 0; index--) begin
+      left_beats[index + left_cut] = left_beats[index];
+      right_beats[index + frame_beats] = right_beats[index];
+    end
+    beat_total = '{case_beats + left_cut, case_beats + frame_beats};
+  endfunction
+
+  // a core reset of 2 to 10 cycles, after which the records are those of the case from its first
+  task automatic reset_before_case();
+    int cycles;
+    cycles = 2 + int'(draw(3, 9));
+    core_reset_pin(1'b0);
+    wait_core(cycles - 1);
+    core_reset_pin(1'b1);
+    if (!core_in_reset)
+      fail("the core reset of the frame start test was not seen");
+    record_index = 0;
+    records_unchecked = 1'b0;
+    $display("core reset of %0d cycles released at cycle %0d, beats %0d and %0d taken", cycles, core_cycle, next_beat[0],
+             next_beat[1]);
+  endtask
+
+  // A frame-start beat that waits at its port through a core reset must start the first frame after it, paired with
+  // the other eye's camera frame 1: first with the left camera late after frame 0, then after the left camera restarts
+  // in frame 0 and abandons it while the slow right eye discards the rest of its frame.
+  task automatic test_start_beats(string folder);
+    string labels [2];
+    int left_cut;
+    labels = '{"frame start of the right eye through a core reset", "frame start after an abandon through a core reset"};
+    case_folder = folder;
+    for (int step = 0; step < 2; step++) begin
+      source_on = '{1'b0, 1'b0};
+      source_gaps = '{0, 0};
+      sink_mode = SINK_READY;
+      load_case();
+      start_run();
+      write_case_registers();
+      left_cut = step == 0 ? frame_beats : 256 * (2 + int'(draw(3, 11))) + int'(draw(3, 256));
+      put_camera_frame(left_cut);
+      records_unchecked = 1'b1;
+      extra_framing_errors = 0;
+      if (step == 0) begin
+        beat_total = '{frame_beats, frame_beats};
+        begin_pass();
+        source_on = '{1'b1, 1'b1};
+        while (trailers_sent == 0 || !source_done(0) || !source_done(1))
+          @(posedge clk_core);
+        beat_total[1] = case_beats + frame_beats;
+        while (next_beat[1] <= frame_beats)
+          @(posedge clk_core);
+        wait_core(2 + int'(draw(3, 37)));
+        reset_before_case();
+        beat_total[0] = case_beats + frame_beats;
+      end else begin
+        source_gaps = '{0, 83};
+        framing_possible = 1'b1;
+        begin_pass();
+        source_on = '{1'b1, 1'b1};
+        while (next_beat[1] < left_cut + 2)
+          @(posedge clk_core);
+        wait_core(int'(draw(3, 41)));
+        reset_before_case();
+        source_gaps = '{0, 0};
+        extra_framing_errors = frame_beats - next_beat[1];
+      end
+      wait_pass(labels[step]);
+      check_counters(labels[step]);
+      extra_framing_errors = 0;
+    end
+  endtask
+
   // a test of release 1.2 runs after the test of release 1.1 that it extends, in a process of its own, which
   // keeps the compiled process of the run small enough to build in minutes
   string extension = "";
+  string start_case = "";
   bit extension_start = 1'b0;
   bit extension_done = 1'b0;
 
@@ -2549,6 +2640,8 @@ module stereo_tracker_tb;
       endcase
     if (error_count == 0 && (extension == "frame_wrap" || $test$plusargs("frames=")))
       test_frame_wrap();
+    if (error_count == 0 && $value$plusargs("start_case=%s", start_case))
+      test_start_beats(start_case);
     extension_done = 1'b1;
   end
 
