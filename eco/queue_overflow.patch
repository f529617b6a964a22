diff --git a/doc/interface.rst b/doc/interface.rst
index a20e9a1..c124bc1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -153,7 +153,8 @@ read-only register changes nothing.
 Address Name              Access Reset         Contents
 ======= ================= ====== ============= ======================================
 0x000   ID                RO     0x5354_0100   block identifier
-0x004   STATUS            RW1C   0             bit 0 FRAMING_ERROR, other bits zero
+0x004   STATUS            RW1C   0             bit 0 FRAMING_ERROR, bit 1 QUEUE_OVERFLOW,
+                                               other bits zero
 0x008   LANES             RO     2             bits 2-0, disparity lanes of the build
                                                (2, or 4 in the four-lane build)
 0x010   FAST_THRESHOLD    RW     20            bits 7-0
@@ -187,9 +188,15 @@ core sends continuously, so a count reaches the register file within 40
 ``clk_core`` cycles and 10 ``clk_ahb`` cycles of the event.
 
 ``STATUS.FRAMING_ERROR`` is set when a snapshot's ``FRAMING_ERRORS`` differs
-from the one before it, except for the first snapshot after a core reset
-(section Resets), and cleared by writing 1. When a new difference arrives in
-the cycle of the write, the bit stays set.
+from the one before it. ``STATUS.QUEUE_OVERFLOW`` is set when the low five bits
+of a snapshot's ``DROP_COUNT`` differ from those of the one before it. Fewer
+than 32 candidates can be dropped between two snapshots, so the bit is set
+exactly when a candidate has been dropped since the previous snapshot. The
+first snapshot after a core reset sets neither bit (section Resets). Both
+bits stay set across frames until firmware writes 1 to them, and each is
+cleared on its own, so a write of 1 to one bit leaves the other as it is. A
+write of 0 changes nothing. When a new difference arrives in the cycle of the
+write, the bit stays set.
 
 The average interval between candidates is ``ENGINE_BUSY`` /
 ``CANDIDATE_COUNT`` and the average lane time per candidate is ``LANE_BUSY``
@@ -249,11 +256,13 @@ asserted in the ``clk_core`` cycles from the second edge after the pin falls
 to the second edge after it rises, and ``pix_l_tready``, ``pix_r_tready`` and
 ``res_tvalid`` are low in those cycles.
 
-That snapshot only becomes the reference for ``STATUS.FRAMING_ERROR``, so a
-core reset that clears a nonzero ``FRAMING_ERRORS`` leaves the bit as it
-was. The snapshot is taken 15 ``clk_core`` cycles after the reset ends, and
-framing errors counted in those cycles count in ``FRAMING_ERRORS`` without
-setting the bit.
+``STATUS`` keeps its bits through a core reset. The first snapshot after the
+reset only becomes the reference for ``STATUS.FRAMING_ERROR`` and
+``STATUS.QUEUE_OVERFLOW``, so a core reset that clears a nonzero
+``FRAMING_ERRORS`` or ``DROP_COUNT`` leaves both bits as they were. The
+snapshot is taken 15 ``clk_core`` cycles after the reset ends, and framing
+errors counted in those cycles count in ``FRAMING_ERRORS`` without setting the
+bit. No candidate can be dropped in those cycles.
 
 A beat with ``tuser`` that waits for its frame start has not been accepted,
 so no reset of either domain, or of both, loses it. It stays at the port, and
@@ -269,7 +278,10 @@ values and clears ``STATUS``. The core keeps its last calibration copy during
 the reset and receives the reset values after it, so firmware always reads
 the values that the core uses. ``FRAME_CRC`` and ``CRC_FRAME`` read zero
 until the first snapshot after the reset, which carries the core's last
-captured CRC and frame number again, as it carries the counts.
+captured CRC and frame number again, as it carries the counts. That snapshot
+only becomes the reference for later comparisons. Drops and framing errors
+counted before it therefore leave ``STATUS`` clear, and a read of ``STATUS``
+in the first cycle after the reset returns zero.
 
 The register reset is asserted in the ``clk_ahb`` cycles from the second edge
 after the pin falls to the second edge after it rises. While no transfer is
@@ -297,8 +309,12 @@ Calibration written while a frame runs    the frame finishes with the old values
                                           new ones apply from a later frame start
 A drop and a status read together         the read returns the last snapshot, and the drop
                                           shows within the snapshot delay
-A write of 1 to ``STATUS.FRAMING_ERROR``  the bit stays set
-as a new error arrives
+A write of 1 to a ``STATUS`` bit in the    the bit stays set
+cycle in which a new difference arrives
+for it
+A drop in the cycle of a write of 1 to    the bit is cleared, and the snapshot that
+``STATUS.QUEUE_OVERFLOW``                 carries the drop sets it again within the
+                                          snapshot delay
 Result back-pressure while a band closes  the band close waits, no record is lost, new
                                           candidates wait in the queue, and pixel input
                                           stalls once the search needs the census rows
diff --git a/doc/specification.rst b/doc/specification.rst
index bb5d2dc..0225036 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -865,9 +865,9 @@ tied through a low tie cell in each group. The A1 stepping changes only V1 and
 above, and each change uses at most 30 spare gates.
 
 The grid is supplemented where the two late changes need more spares than it
-gives. The sticky overflow bit with its core-reset rule maps onto nine
-``clk_ahb`` flops beside the status register, so at least four groups with
-both flops on ``clk_ahb`` must lie within 25 um of the register file's cells.
+gives. The spares of the sticky overflow bit were sized for nine ``clk_ahb``
+flops beside the status register, so at least four groups with both flops on
+``clk_ahb`` must lie within 25 um of the register file's cells.
 Six are placed within 15 um of them after global placement, because
 legalization and repair move the register file's cells by several
 micrometres, and because a group whose nearest register is on ``clk_core``
@@ -967,6 +967,32 @@ The status snapshot crosses back the same way, 258 bits from bit 0: the eight
 counters of the register map (208 bits), ``frame_crc`` (32), ``crc_frame``
 (16), ``crc_valid`` and ``status_restarted``.
 
+Status bits
+~~~~~~~~~~~
+
+``ahb_regs`` sets a ``STATUS`` bit when a snapshot's counter differs from the
+previous snapshot's, so no event of the core is ever sampled by a ``clk_ahb``
+flop. ``FRAMING_ERROR`` compares all eight bits of ``FRAMING_ERRORS``.
+``QUEUE_OVERFLOW`` compares only the low five bits of ``DROP_COUNT``, which is
+exact while fewer than 32 candidates are dropped between two snapshots. The
+status channel loads a new snapshot within 26 ns of the previous one (section
+Clocks and resets), which is 26 ``clk_core`` cycles, and the queue takes at
+most one corner a cycle, so at most 26 candidates are dropped between two
+snapshots and any drop changes the low five bits of the count.
+
+``ahb_regs`` keeps those five bits of the current snapshot in a copy that is
+loaded every cycle. The snapshot changes only at a capture, so the copy
+differs from it only in the cycle after one, and that difference sets the bit
+unless the snapshot is the first after a register reset (``snapshot_seen``
+low) or carries the restart mark of a core reset. ``snapshot_seen`` rises
+only after a capture has set ``status_valid``, so the mark is read from the
+snapshot register without it, which saves spare gates in A1. The marked
+snapshot is loaded at least 15 ``clk_core`` cycles after the reset, and the
+first candidate of a frame is found while pixel row 9 arrives, at least 2,304
+beats after the frame start, so that snapshot always carries a zero
+``DROP_COUNT`` and no drop is lost. A clear by a write of 1 and a new
+difference in the same cycle leave the bit set.
+
 ``cost_compare``
 ~~~~~~~~~~~~~~~~
 
diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index c79794c..811b018 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -221,15 +221,28 @@ module ahb_regs #(
 
   assign framing_errors_changed = status_capture & snapshot_seen & ~snapshot_restarted & (framing_errors != framing_errors_previous);
 
+  // at most 26 candidates are dropped between two snapshots, so the low five bits of the count show
+  // every change. the copy follows the snapshot each cycle and differs from it only in a capture cycle.
+  logic [4:0] drops_previous;
+  logic       drops_changed;
+
+  always_ff @(posedge clk) begin
+    drops_previous <= drop_count[4:0];
+  end
+
+  // snapshot_seen rises only after a capture has set status_valid, so the restart mark is read from the snapshot
+  // register without it
+  assign drops_changed = snapshot_seen & ~status_snapshot[257] & (drop_count[4:0] != drops_previous);
+
   // sticky status, a new change wins over a clear in the same cycle
-  localparam int STATUS_BITS = 1;
+  localparam int STATUS_BITS = 2;
 
   logic [STATUS_BITS-1:0] status;
   logic [STATUS_BITS-1:0] status_set;
   logic [STATUS_BITS-1:0] status_clear;
   logic [STATUS_BITS-1:0] status_next;
 
-  assign status_set = framing_errors_changed;
+  assign status_set = {drops_changed, framing_errors_changed};
   assign status_clear = write_status ? hwdata[STATUS_BITS-1:0] : '0;
   assign status_next = status_set | (status & ~status_clear);
 
diff --git a/tb/stereo_tracker_tb.sv b/tb/stereo_tracker_tb.sv
index c0c37e8..f47508a 100644
--- a/tb/stereo_tracker_tb.sv
+++ b/tb/stereo_tracker_tb.sv
@@ -249,6 +249,17 @@ module stereo_tracker_tb;
   int extra_frames = 0;
   real status_clear_ns = -1.0e9;
 
+  // STATUS.QUEUE_OVERFLOW as reads show it. A DROP_COUNT read that differs from the first one after a clear
+  // proves a drop after the clear, and one equal to the last before the clear proves none since.
+  bit overflow_possible = 1'b0;
+  real overflow_clear_ns = -1.0e9;
+  real overflow_clear_address_ns = -1.0e9;
+  bit overflow_seen = 1'b0;
+  bit overflow_due = 1'b0;
+  longint drops_last_read = -1;
+  longint drops_before_clear = -1;
+  longint drops_after_clear = -1;
+
   function automatic bit is_calibration(logic [11:0] address);
     return address >= REG_FAST_THRESHOLD && address <= REG_CENTER_Y && address[1:0] == 2'b00;
   endfunction
@@ -507,6 +518,7 @@ module stereo_tracker_tb;
       ahb_reset_start_ns = $realtime;
       reset_register_image();
       forget_counters();
+      forget_overflow(1'b0, 0.0);
     end
     if (!ahb_in_reset && ahb_was_in_reset)
       ahb_reset_end_ns = $realtime;
@@ -918,15 +930,55 @@ module stereo_tracker_tb;
     if (transfers[slot].error || in_reset)
       return;
     if (transfers[slot].write)
-      apply_write(transfers[slot].address, transfers[slot].data);
+      apply_write(transfers[slot].address, transfers[slot].data, transfers[slot].address_ns);
     else
       check_read(slot);
   endfunction
 
-  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
+  function automatic void forget_overflow(bit cleared, real address_ns);
+    if (cleared) begin
+      overflow_clear_ns = $realtime;
+      overflow_clear_address_ns = address_ns;
+    end
+    overflow_seen = 1'b0;
+    overflow_due = 1'b0;
+    drops_before_clear = cleared ? drops_last_read : -1;
+    drops_after_clear = -1;
+  endfunction
+
+  function automatic void check_overflow(int slot, bit counter_read, logic [31:0] value, bit near_reset);
+    if (counter_read) begin
+      if (near_reset) begin
+        drops_before_clear = -1;
+        drops_after_clear = -1;
+        drops_last_read = -1;
+        return;
+      end
+      drops_last_read = longint'(value);
+      if (drops_after_clear < 0 && transfers[slot].address_ns > overflow_clear_address_ns)
+        drops_after_clear = longint'(value);
+      else if (drops_after_clear >= 0 && longint'(value) != drops_after_clear)
+        overflow_due = 1'b1;
+      if (longint'(value) == drops_before_clear && overflow_seen)
+        fail($sformatf("STATUS.QUEUE_OVERFLOW was set after its clear while DROP_COUNT stayed at %0d", value));
+      return;
+    end
+    if (!overflow_possible && value[1])
+      fail("STATUS.QUEUE_OVERFLOW is set in a run without drops");
+    if (overflow_due && !value[1])
+      fail($sformatf("STATUS.QUEUE_OVERFLOW is clear although DROP_COUNT moved from %0d after its clear", drops_after_clear));
+    if (overflow_seen && !value[1])
+      fail("STATUS.QUEUE_OVERFLOW was cleared without a write of 1 or a register reset");
+    if (value[1])
+      overflow_seen = 1'b1;
+  endfunction
+
+  function automatic void apply_write(logic [11:0] address, logic [31:0] data, real address_ns);
     if (address == REG_STATUS) begin
       if (data[0])
         status_clear_ns = $realtime;
+      if (data[1])
+        forget_overflow(1'b1, address_ns);
     end else if (is_calibration(address)) begin
       register_image[address[11:2]] = written_value(address, data);
       calibration_writes++;
@@ -1036,13 +1088,6 @@ module stereo_tracker_tb;
         lanes = int'(value);
       return;
     end
-    if (address == REG_STATUS) begin
-      if (value[31:1] != 0)
-        fail($sformatf("STATUS read 0x%08h, bits 31-1 must be zero", value));
-      if (!framing_possible && value[0])
-        fail("STATUS.FRAMING_ERROR is set in a run without framing errors");
-      return;
-    end
     counter = int'((address - REG_FRAME_COUNT) >> 2);
     if ((counter == LATENCY_MAX || counter == FRAMING_ERRORS) && value[31:8] != 0)
       fail($sformatf("counter 0x%03h read 0x%08h, bits 31-8 must be zero", address, value));
@@ -1056,6 +1101,16 @@ module stereo_tracker_tb;
                      && to_ns <= ahb_reset_end_ns + 2.0 * snapshot_delay_ns();
     if (near_core_reset && core_reset_start_ns - snapshot_delay_ns() < from_ns)
       from_ns = core_reset_start_ns - snapshot_delay_ns();
+    if (address == REG_STATUS) begin
+      if (value[31:2] != 0)
+        fail($sformatf("STATUS read 0x%08h, bits 31-2 must be zero", value));
+      if (!framing_possible && value[0])
+        fail("STATUS.FRAMING_ERROR is set in a run without framing errors");
+      check_overflow(slot, 1'b0, value, near_core_reset || near_ahb_reset);
+      return;
+    end
+    if (counter == DROP_COUNT)
+      check_overflow(slot, 1'b1, value, near_core_reset || near_ahb_reset);
 
     // while the core reset acts, the registers hold the last snapshot taken before it
     if (to_ns >= core_reset_start_ns && (core_reset_end_ns < core_reset_start_ns || to_ns < core_reset_end_ns))
@@ -1208,6 +1263,7 @@ module stereo_tracker_tb;
       if (left_beats[index][33])
         last_frame_start = index;
     framing_possible = counts[COUNT_FRAMING_ERRORS] != 0;
+    overflow_possible = counts[COUNT_DROPS] != 0;
     $display("case %s: %0d beats per eye, %0d records, %0d frames of %0d rows, %0d candidates, %0d drops, %0d framing errors",
              case_folder, case_beats, record_total, counts[COUNT_FRAMES], counts[COUNT_FRAME_ROWS], counts[COUNT_CANDIDATES],
              counts[COUNT_DROPS], counts[COUNT_FRAMING_ERRORS]);
@@ -1366,9 +1422,12 @@ module stereo_tracker_tb;
     if (final_counter[FRAMING_ERRORS] != (counts[COUNT_FRAMING_ERRORS] + extra_framing_errors) % 256)
       fail($sformatf("%s: FRAMING_ERRORS %0d, expected %0d", label, final_counter[FRAMING_ERRORS],
                      (counts[COUNT_FRAMING_ERRORS] + extra_framing_errors) % 256));
-    if (transfers[8].read_data != ((counts[COUNT_FRAMING_ERRORS] + extra_framing_errors) != 0 && status_clear_ns < pass_start_ns))
+    if (transfers[8].read_data[0] != ((counts[COUNT_FRAMING_ERRORS] + extra_framing_errors) != 0 && status_clear_ns < pass_start_ns))
       fail($sformatf("%s: STATUS 0x%08h with %0d framing errors", label, transfers[8].read_data,
                      counts[COUNT_FRAMING_ERRORS] + extra_framing_errors));
+    if (overflow_clear_ns < pass_start_ns && ahb_reset_start_ns < pass_start_ns
+        && transfers[8].read_data[1] != (counts[COUNT_DROPS] != 0))
+      fail($sformatf("%s: STATUS 0x%08h with %0d drops", label, transfers[8].read_data, counts[COUNT_DROPS]));
     if ((counts[COUNT_CANDIDATES] != 0) != (final_counter[LATENCY_MAX] != 0))
       fail($sformatf("%s: LATENCY_MAX %0d with %0d candidates", label, final_counter[LATENCY_MAX], counts[COUNT_CANDIDATES]));
     if (final_counter[LATENCY_MAX] > lane_cycles + LATENCY_BEYOND_LANES)
@@ -2128,6 +2187,147 @@ module stereo_tracker_tb;
     sweep_in_traffic();
   endtask
 
+  // STATUS.QUEUE_OVERFLOW
+  function automatic int first_frame_drops();
+    for (int index = 0; index < record_total; index++)
+      if (records[index][127:126] == 2'b10)
+        return int'(records[index][30:15]);
+    return -1;
+  endfunction
+
+  task automatic read_status_expect(bit expected, string when);
+    read_registers('{REG_STATUS, REG_DROP_COUNT});
+    if (transfers[0].read_data[1] != expected)
+      fail($sformatf("STATUS 0x%08h %s, QUEUE_OVERFLOW should be %0b (DROP_COUNT %0d)", transfers[0].read_data, when,
+                     expected, transfers[1].read_data));
+  endtask
+
+  task automatic clear_overflow();
+    ahb_begin();
+    ahb_write(REG_STATUS, 32'h0000_0002);
+    ahb_read(REG_STATUS);
+    ahb_run();
+    ahb_end();
+    if (transfers[1].read_data[1])
+      fail("a write of 1 to STATUS.QUEUE_OVERFLOW did not clear it with no drop arriving");
+  endtask
+
+  task automatic wait_drops();
+    do begin
+      read_registers('{REG_DROP_COUNT});
+    end while (transfers[0].read_data == 0);
+  endtask
+
+  // clears and reads while drops arrive, each checked against the DROP_COUNT reads around it
+  task automatic poll_overflow(int interval);
+    poller_running = 1'b1;
+    while (polling) begin
+      ahb_begin();
+      if (draw(3, 4) == 0)
+        ahb_write(REG_STATUS, 32'h0000_0002);
+      ahb_read(REG_DROP_COUNT);
+      ahb_read(REG_STATUS);
+      ahb_read(REG_DROP_COUNT);
+      ahb_read(REG_STATUS);
+      ahb_run();
+      ahb_end();
+      wait_ahb(int'(draw(3, interval)));
+    end
+    poller_running = 1'b0;
+  endtask
+
+  task automatic test_overflow();
+    start_run();
+    check_reset_values();
+    write_case_registers();
+    read_back_calibration();
+
+    // set by the first frame's drops and held into the second frame until its own drops start
+    polling = 1'b1;
+    fork
+      poll_counters(20);
+    join_none
+    begin_pass();
+    source_on = '{1'b1, 1'b1};
+    fork
+      wait_pass("drops");
+      begin
+        while (trailers_sent == 0)
+          @(posedge clk_core);
+        wait_core(200);
+        read_status_expect(1'b1, "after the first frame");
+        if (transfers[1].read_data != first_frame_drops())
+          fail($sformatf("DROP_COUNT %0d in the second frame before its drops, expected %0d", transfers[1].read_data,
+                         first_frame_drops()));
+      end
+    join
+    stop_polling();
+    check_counters("drops");
+
+    // a write of 0 keeps the bit and a write of 1 clears it
+    ahb_begin();
+    ahb_write(REG_STATUS, 32'hFFFF_FFFD);
+    ahb_read(REG_STATUS);
+    ahb_run();
+    ahb_end();
+    if (!transfers[1].read_data[1])
+      fail("a write of 0 to STATUS.QUEUE_OVERFLOW cleared it");
+    clear_overflow();
+
+    // a core reset of one cycle alone leaves the bit clear, although the restarted DROP_COUNT differs in its low bits
+    core_reset_pin(1'b0);
+    core_reset_pin(1'b1);
+    while (core_in_reset)
+      @(posedge clk_core);
+    read_status_expect(1'b0, "in the first cycle after a core reset");
+    settle();
+    if (counts[COUNT_DROPS] % 32 == 0)
+      fail($sformatf("case %s drops %0d candidates, a multiple of 32, so a core reset cannot test STATUS.QUEUE_OVERFLOW",
+                     case_folder, counts[COUNT_DROPS]));
+    read_status_expect(1'b0, "once the core reset's first snapshot has arrived");
+
+    // a core reset alone while drops arrive, with clears in the traffic
+    polling = 1'b1;
+    fork
+      poll_overflow(12);
+    join_none
+    begin_pass();
+    source_on = '{1'b1, 1'b1};
+    fork
+      wait_pass("after a core reset among drops");
+      begin
+        wait_drops();
+        core_reset_mid_traffic(1'b0);
+      end
+    join
+    stop_polling();
+    check_counters("after a core reset among drops");
+    read_registers('{REG_DROP_COUNT, REG_STATUS, REG_DROP_COUNT});
+
+    // a longer idle core reset after the drops of the whole case, then a register reset alone while drops arrive
+    source_on = '{1'b0, 1'b0};
+    clear_overflow();
+    core_reset_idle();
+    read_status_expect(1'b0, "after an idle core reset of twelve cycles");
+    begin_pass();
+    source_on = '{1'b1, 1'b1};
+    fork
+      wait_pass("after a register reset among drops");
+      begin
+        wait_drops();
+        ahb_reset_pin(1'b0);
+        wait_ahb(8);
+        ahb_reset_pin(1'b1);
+        while (ahb_in_reset)
+          @(posedge clk_ahb);
+        read_status_expect(1'b0, "in the first cycle after a register reset");
+        write_case_calibration();
+      end
+    join
+    check_counters("after a register reset among drops");
+    read_status_expect(1'b1, "after the drops of the second frame");
+  endtask
+
   // calibration written while the last frame runs applies from the next frame start. A threshold of 255
   // leaves that frame without corners, so its trailer is known without the model.
   task automatic write_late_calibration();
@@ -2379,8 +2579,8 @@ module stereo_tracker_tb;
     settle();
   endtask
 
-  // after the density pass: a core reset that clears a count and a register reset that keeps one set no status bit,
-  // and every framing error after them sets it
+  // after the overflow pass, which repeats the density pass's checks: a core reset that clears a count and a register
+  // reset that keeps one set no status bit, and every framing error after them sets it
   task automatic test_reset_status();
     string labels [3];
     int garbage [3];
@@ -2398,11 +2598,12 @@ module stereo_tracker_tb;
                          transfers[1].read_data, garbage[step]));
       end
 
-      // the bit is cleared before the reset, except in the last step
+      // both bits are cleared before the reset, except FRAMING_ERROR in the last step, so the first reset, which
+      // clears the drops, must leave QUEUE_OVERFLOW clear as well
       expected = step == 2;
       if (step < 2) begin
         ahb_begin();
-        ahb_write(REG_STATUS, 32'h0000_0001);
+        ahb_write(REG_STATUS, 32'h0000_0003);
         ahb_read(REG_STATUS);
         ahb_run();
         ahb_end();
@@ -2695,7 +2896,7 @@ module stereo_tracker_tb;
       if (extension == "crc_holds" || extension == "crc_resets" || extension == "frame_wrap")
         test_name = "plain";
       else if (extension == "reset_status")
-        test_name = "density";
+        test_name = "overflow";
       case (test_name)
         "plain": begin
           source_gaps = '{gap_percent, gap_percent};
@@ -2706,6 +2907,7 @@ module stereo_tracker_tb;
         "workload":     test_workload();
         "registers":    test_registers();
         "density":      test_density();
+        "overflow":     test_overflow();
         "backpressure": test_backpressure();
         "reset_core":   test_reset_core();
         "reset_ahb":    test_reset_ahb();
