diff --git a/doc/interface.rst b/doc/interface.rst
index 44d97e4..85732f0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -55,20 +55,23 @@ pixels of one row, column 4c in bits 7 to 0 and column 4c + 3 in bits 31 to
 each row.
 
 The block accepts at most one beat every two cycles on each eye, and the
-eyes advance through a frame together. Outside a frame, an
-eye whose next beat carries ``tuser`` is held, and any other beat is accepted
-and discarded. A frame starts when both eyes present ``tuser``, the
-calibration has arrived from the register file, and the previous frame's
-trailer has been passed to the result stream. An eye that starts a frame while
-the other is in the middle of one waits for the other's next frame start.
+eyes advance through a frame together. Outside a frame, an eye whose next
+beat carries ``tuser`` is held: that beat is not accepted, and the eye's
+``tready`` stays low, until both eyes present ``tuser``, the calibration has
+arrived from the register file, and the previous frame's trailer has been
+passed to the result stream. The two beats with ``tuser`` are then accepted in
+one cycle, at the earliest the second after the later of them is presented,
+and start the frame. Any other beat outside a frame is accepted and discarded.
+An eye that starts a frame while the other is in the middle of one waits for
+the other's next frame start.
 Inside a frame the beats of the two eyes are taken in pairs, and the frame
 ends after ``FRAME_ROWS`` x 256 pairs.
 
 A frame is abandoned at the first pair in which either beat carries ``tuser``
 after the first beat of the frame, has ``tlast`` set on a beat other than the
 256th of its row, or has ``tlast`` clear on the 256th. A beat of that pair
-that carries ``tuser`` after the first beat stays at the port as the first
-beat of the next frame. The other beats of the pair are accepted and
+that carries ``tuser`` after the first beat is not accepted and stays at the
+port as the first beat of the next frame. The other beats of the pair are accepted and
 discarded, and the beats that follow are handled as outside a frame, so the
 rest of a frame abandoned on a wrong ``tlast`` is discarded up to the next
 ``tuser``.
@@ -252,6 +255,15 @@ was. The snapshot is taken 15 ``clk_core`` cycles after the reset ends, and
 framing errors counted in those cycles count in ``FRAMING_ERRORS`` without
 setting the bit.
 
+A beat with ``tuser`` that waits for its frame start has not been accepted,
+so no reset of either domain, or of both, loses it. It stays at the port, and
+after the resets it starts the first frame together with the other eye's
+frame start, so the eyes stay paired by camera frame. The two beats with
+``tuser`` of a frame start, once accepted, belong to the frame in progress.
+A core reset empties both port registers. Both resets are asserted at
+power-up, so the block starts with empty ports whatever the state its
+registers power up in.
+
 A register reset (``rst_ahb_n`` alone) returns the registers to their reset
 values and clears ``STATUS``. The core keeps its last calibration copy during
 the reset and receives the reset values after it, so firmware always reads
@@ -296,6 +308,9 @@ Result back-pressure while a band closes  the band close waits, no record is los
                                           that the next row would overwrite
 Two eyes at different frame positions     the eye ahead is held at its frame start, the
                                           other discards beats up to its own
+A reset of either domain or of both       the waiting beat was not accepted and stays at
+while one eye's frame start waits         the port, and it starts the first frame after
+                                          the resets with the other eye's frame start
 Both cameras restart in the middle of a   the frame is abandoned and sends its trailer,
 frame (``tuser`` on both eyes)            then the two beats with ``tuser`` start the next
                                           frame
diff --git a/doc/specification.rst b/doc/specification.rst
index 9bc312a..7c4a05f 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -293,9 +293,17 @@ because the line buffers are single-port and each beat costs a read and a
 write of the same word. That is 20 times the camera rate (1,024 x 800 x 120 /
 4 = 24.6 million beats per second per eye).
 
-Outside a frame, an eye whose next beat carries ``tuser`` waits, and an eye
-whose next beat does not is discarded beat by beat. A frame starts when both
-eyes present ``tuser`` and the previous frame has fully left the tracker. The
+Outside a frame, an eye whose next beat carries ``tuser`` waits at its port,
+and an eye whose next beat does not is discarded beat by beat. A frame starts
+when both eyes present ``tuser`` and the previous frame has fully left the
+tracker. ``pix_ingress`` raises its ready for a beat with ``tuser`` only when
+``row_align`` opens the frame start (both eyes' ``tuser`` beats waiting with
+their port registers empty, calibration valid and no trailer pending), so
+both are taken in one cycle and nothing waits inside the block for a reset to
+lose. ``pix_ingress`` shows a waiting ``tuser`` beat to ``row_align`` a cycle
+late, from a flop of the port's ``tvalid`` and ``tuser``, so no port input
+reaches ``row_align`` without a register. Inside a frame such a beat with an
+empty port register abandons the frame like a beat with ``tuser`` in a pair. The
 frame then takes ``FRAME_ROWS`` x 256 beat pairs unless a pair with a wrong
 ``tuser`` or ``tlast`` abandons it (interface specification, Pixel streams).
 The calibration working copy is taken at each frame start, so a frame is
diff --git a/rtl/pix_ingress.sv b/rtl/pix_ingress.sv
index c038e08..5c6f5a5 100644
--- a/rtl/pix_ingress.sv
+++ b/rtl/pix_ingress.sv
@@ -3,6 +3,7 @@ module pix_ingress (
   input  logic        reset,
   input  logic        scan_en,
   input  logic        cal_valid,
+  input  logic        start_open,
 
   input  logic [31:0] tdata,
   input  logic        tvalid,
@@ -14,6 +15,7 @@ module pix_ingress (
   output logic [31:0] beat_data,
   output logic        beat_last,
   output logic        beat_user,
+  output logic        beat_wait,
   input  logic        beat_take
 );
 
@@ -27,7 +29,7 @@ module pix_ingress (
   assign tready = ready_register & ~reset & cal_valid;
   assign accept = tvalid & tready;
 
-  assign control_enable = reset | ready_register | beat_take | (tvalid & ~beat_valid);
+  assign control_enable = reset | ready_register | beat_take | (tvalid & ~beat_valid) | beat_wait;
 
   clock_gate u_control_gate (
     .clk        (clk),
@@ -47,9 +49,13 @@ module pix_ingress (
     if (reset) begin
       ready_register <= 1'b0;
       beat_valid <= 1'b0;
+      beat_wait <= 1'b0;
     end else begin
-      ready_register <= ~ready_register & tvalid & (~beat_valid | beat_take);
+      // a beat with tuser is transferred only when row_align opens the frame start, so until then it waits at the
+      // port, where no reset can lose it; beat_wait, a cycle late, shows it waiting
+      ready_register <= ~ready_register & tvalid & (~beat_valid | beat_take) & (~tuser | start_open);
       beat_valid <= accept | (beat_valid & ~beat_take);
+      beat_wait <= tvalid & tuser & ~accept;
     end
   end
 
diff --git a/rtl/row_align.sv b/rtl/row_align.sv
index 783c3e0..3e36c64 100644
--- a/rtl/row_align.sv
+++ b/rtl/row_align.sv
@@ -8,11 +8,14 @@ module row_align (
   input  logic        left_last,
   input  logic        left_user,
   output logic        left_take,
+  input  logic        left_wait,
   input  logic        right_valid,
   input  logic [31:0] right_data,
   input  logic        right_last,
   input  logic        right_user,
   output logic        right_take,
+  input  logic        right_wait,
+  output logic        start_open,
 
   input  logic        cal_valid,
   input  logic [7:0]  cal_fast_threshold,
@@ -110,8 +113,18 @@ module row_align (
   logic issue_slot;
   logic discard_left;
   logic discard_right;
-
+  logic left_waits;
+  logic right_waits;
+  logic both_present;
+
+  // A beat with tuser stays at its port until both eyes present one and the frame can start, and the ports then
+  // transfer both in one cycle. An eye whose port register is empty while its tuser beat waits presents that beat,
+  // so that inside a frame it abandons the frame there.
+  assign left_waits = left_wait & ~left_valid;
+  assign right_waits = right_wait & ~right_valid;
+  assign start_open = ~in_frame & left_waits & right_waits & cal_valid & ~trailer_pending;
   assign both_valid = left_valid & right_valid;
+  assign both_present = (left_valid | left_waits) & (right_valid | right_waits);
   assign frame_start = ~in_frame & both_valid & left_user & right_user & cal_valid & ~trailer_pending;
 
   // pixel row p writes census row p - 3 over row p - 9, which candidates up to row p - 7 still read
@@ -119,7 +132,7 @@ module row_align (
                   && ((cand_valid && !cand_end && cand_row <= row_floor) || (engine_row_valid && engine_row <= row_floor));
 
   assign issue_flush = in_frame & flush_pending & ~slot_valid;
-  assign pair_step = in_frame & ~flush_pending & ~slot_valid & both_valid & ~ring_hold;
+  assign pair_step = in_frame & ~flush_pending & ~slot_valid & both_present & ~ring_hold;
   assign take_pair = pair_step & ~pair_error;
   assign abandon = pair_step & pair_error;
   assign issue_slot = take_pair | issue_flush;
@@ -127,13 +140,14 @@ module row_align (
   assign discard_right = ~in_frame & right_valid & ~right_user;
 
   // an abandoning beat with tuser stays at the port as the first beat of the next frame
-  assign left_take = take_pair | discard_left | (abandon & ~(left_user & ~first_beat));
-  assign right_take = take_pair | discard_right | (abandon & ~(right_user & ~first_beat));
+  assign left_take = take_pair | discard_left | (abandon & left_valid & ~(left_user & ~first_beat));
+  assign right_take = take_pair | discard_right | (abandon & right_valid & ~(right_user & ~first_beat));
 
   // framing checks
   assign row_end = column == 8'd255;
   assign first_beat = row == 10'd0 && column == 8'd0;
-  assign pair_error = ((left_user | right_user) & ~first_beat) | (left_last ^ row_end) | (right_last ^ row_end);
+  assign pair_error = left_waits | right_waits | ((left_user | right_user) & ~first_beat) | (left_last ^ row_end)
+                    | (right_last ^ row_end);
 
   // slot tags, the flush after a cut writing no census word and finding no corner
   always_comb begin
diff --git a/rtl/stereo_tracker.sv b/rtl/stereo_tracker.sv
index aa958a9..39fad81 100644
--- a/rtl/stereo_tracker.sv
+++ b/rtl/stereo_tracker.sv
@@ -167,11 +167,14 @@ module stereo_tracker #(
   logic         beat_l_last;
   logic         beat_l_user;
   logic         beat_l_take;
+  logic         beat_l_wait;
   logic         beat_r_valid;
   logic [31:0]  beat_r_data;
   logic         beat_r_last;
   logic         beat_r_user;
   logic         beat_r_take;
+  logic         beat_r_wait;
+  logic         start_open;
   logic [7:0]   frame_fast_threshold;
   logic         slot_valid;
   logic         slot_flush;
@@ -210,6 +213,7 @@ module stereo_tracker #(
     .reset     (core_reset),
     .scan_en   (scan_en),
     .cal_valid (cal_valid),
+    .start_open(start_open),
     .tdata     (pix_l_tdata),
     .tvalid    (pix_l_tvalid),
     .tlast     (pix_l_tlast),
@@ -219,6 +223,7 @@ module stereo_tracker #(
     .beat_data (beat_l_data),
     .beat_last (beat_l_last),
     .beat_user (beat_l_user),
+    .beat_wait (beat_l_wait),
     .beat_take (beat_l_take)
   );
 
@@ -227,6 +232,7 @@ module stereo_tracker #(
     .reset     (core_reset),
     .scan_en   (scan_en),
     .cal_valid (cal_valid),
+    .start_open(start_open),
     .tdata     (pix_r_tdata),
     .tvalid    (pix_r_tvalid),
     .tlast     (pix_r_tlast),
@@ -236,6 +242,7 @@ module stereo_tracker #(
     .beat_data (beat_r_data),
     .beat_last (beat_r_last),
     .beat_user (beat_r_user),
+    .beat_wait (beat_r_wait),
     .beat_take (beat_r_take)
   );
 
@@ -248,11 +255,14 @@ module stereo_tracker #(
     .left_last           (beat_l_last),
     .left_user           (beat_l_user),
     .left_take           (beat_l_take),
+    .left_wait           (beat_l_wait),
     .right_valid         (beat_r_valid),
     .right_data          (beat_r_data),
     .right_last          (beat_r_last),
     .right_user          (beat_r_user),
     .right_take          (beat_r_take),
+    .right_wait          (beat_r_wait),
+    .start_open          (start_open),
     .cal_valid           (cal_valid),
     .cal_fast_threshold  (cal_fast_threshold),
     .cal_match_distance  (cal_match_distance),
diff --git a/tb/stereo_tracker_tb.sv b/tb/stereo_tracker_tb.sv
index 2c7dd2c..fa52f9c 100644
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
+    // the right eye's frame start waits at its port before and through the reset, the left eye's is offered through
+    // it, and the right source is not rewound, so a frame start lost in the block would show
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
@@ -2529,9 +2535,128 @@ module stereo_tracker_tb;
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
+  // a register reset of 8 clk_ahb cycles and, from 1 to 4 clk_core cycles after its pin falls, a core reset of 2 to
+  // 10 cycles inside it; the calibration, which the register reset returned to its reset values, is written again
+  task automatic resets_before_case();
+    int cycles;
+    bit together;
+    cycles = 2 + int'(draw(3, 9));
+    together = 1'b0;
+    fork
+      begin
+        ahb_reset_pin(1'b0);
+        wait_ahb(8);
+        ahb_reset_pin(1'b1);
+      end
+      begin
+        wait (rst_ahb_n === 1'b0);
+        wait_core(int'(draw(3, 4)));
+        core_reset_pin(1'b0);
+        wait_core(cycles - 1);
+        core_reset_pin(1'b1);
+        while (core_in_reset) begin
+          together |= ahb_in_reset;
+          @(posedge clk_core);
+        end
+      end
+    join
+    // both resets act in at least one clk_core cycle
+    if (!together)
+      fail("the register reset and core reset of the frame start test were not seen together");
+    while (core_in_reset || ahb_in_reset)
+      @(posedge clk_core);
+    write_case_registers();
+    settle();
+    record_index = 0;
+    records_unchecked = 1'b0;
+    $display("core reset of %0d cycles inside a register reset, released at cycle %0d, beats %0d and %0d taken", cycles,
+             core_cycle, next_beat[0], next_beat[1]);
+  endtask
+
+  // A frame-start beat that waits at its port through a reset must start the first frame after it, paired with the
+  // other eye's camera frame 1: first with the left camera late after frame 0, then after the left camera restarts
+  // in frame 0 and abandons it while the slow right eye discards the rest of its frame, then with the left camera
+  // late and a register reset around the core reset.
+  task automatic test_start_beats(string folder);
+    string labels [3];
+    int left_cut;
+    labels = '{"frame start of the right eye through a core reset", "frame start after an abandon through a core reset",
+               "frame start of the right eye through a register reset and a core reset"};
+    case_folder = folder;
+    for (int step = 0; step < 3; step++) begin
+      source_on = '{1'b0, 1'b0};
+      source_gaps = '{0, 0};
+      sink_mode = SINK_READY;
+      load_case();
+      start_run();
+      write_case_registers();
+      left_cut = step != 1 ? frame_beats : 256 * (2 + int'(draw(3, 11))) + int'(draw(3, 256));
+      put_camera_frame(left_cut);
+      records_unchecked = 1'b1;
+      extra_framing_errors = 0;
+      if (step != 1) begin
+        beat_total = '{frame_beats, frame_beats};
+        begin_pass();
+        source_on = '{1'b1, 1'b1};
+        while (trailers_sent == 0 || !source_done(0) || !source_done(1))
+          @(posedge clk_core);
+        // the right eye presents its frame start, which waits for the late left eye's
+        beat_total[1] = case_beats + frame_beats;
+        while (next_beat[1] < frame_beats || (next_beat[1] == frame_beats && !source_valid[1]))
+          @(posedge clk_core);
+        wait_core(4 + int'(draw(3, 37)));
+        if (step == 0)
+          reset_before_case();
+        else
+          resets_before_case();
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
 
@@ -2549,6 +2674,8 @@ module stereo_tracker_tb;
       endcase
     if (error_count == 0 && (extension == "frame_wrap" || $test$plusargs("frames=")))
       test_frame_wrap();
+    if (error_count == 0 && $value$plusargs("start_case=%s", start_case))
+      test_start_beats(start_case);
     extension_done = 1'b1;
   end
 
