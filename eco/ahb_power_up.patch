diff --git a/doc/design_review.rst b/doc/design_review.rst
index 8e2f13e..e287442 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -305,10 +305,9 @@ engine. Each case was then run on the design as it stood.
        write addressed to the register file during its reset completes OKAY
        and changes nothing, and a read completes OKAY with reset data, so a
        port accepts a transfer while its logic is in reset.
-     - A transfer addressed while the synchronized reset is asserted is held
-       with ``hreadyout`` low until the reset ends and then gets the two-cycle
-       ERROR response. With nothing addressed, ``hreadyout`` stays high in
-       reset.
+     - A transfer addressed while the synchronized reset is asserted gets the
+       two-cycle ERROR response at once. With nothing addressed, ``hreadyout``
+       stays high in reset.
      - Bench: the ``reset_ahb`` run addresses a write and a read in every
        cycle of a register reset and in the cycles around it, during a frame.
        The design as it stood failed it.
diff --git a/doc/interface.rst b/doc/interface.rst
index 85732f0..a20e9a1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -274,15 +274,12 @@ captured CRC and frame number again, as it carries the counts.
 The register reset is asserted in the ``clk_ahb`` cycles from the second edge
 after the pin falls to the second edge after it rises. While no transfer is
 addressed to the block, ``ahb_hreadyout`` stays high and ``ahb_hresp`` OKAY
-through these cycles. A transfer whose address phase falls in one of them is
-refused and changes nothing, whatever its address, direction or size. Its data
-phase holds ``ahb_hreadyout`` low with OKAY through the rest of the reset and
-the first cycle after it, and then ends with the two-cycle ERROR response.
-Because the refused transfer holds ``ahb_hready`` low, it is the only one
-addressed to the block in that reset. A transfer addressed in the last cycle
-before the reset is asserted is performed, and a write there is then
-overwritten with the reset value. A transfer addressed in the first cycle
-after the reset is performed as usual.
+through these cycles. A transfer whose address phase falls in one of them
+gets the two-cycle ERROR response at once and changes nothing, whatever its
+address, direction or size. A transfer addressed in the last cycle before the
+reset is asserted is performed, and a write there is then overwritten with the
+reset value. A transfer addressed in the first cycle after the reset is
+performed as usual.
 
 No port accepts a transfer while the logic behind it is in reset.
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 7c4a05f..bb5d2dc 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -638,10 +638,11 @@ early and late ones (run r33: 52.1 ps against 48.3 ps).
 
 Each reset is synchronized in its own domain by ``reset_sync`` and acts
 synchronously, because ASAP7 scan flops have no asynchronous reset. A reset of
-one domain alone leaves the other running. ``ahb_regs`` marks a transfer
-addressed during its reset in a flop that the reset does not clear, holds the
-data phase until the reset ends and then answers ERROR, as the interface
-specification gives in its section Resets. Calibration moves from ``clk_ahb``
+one domain alone leaves the other running. ``ahb_regs`` answers a transfer
+addressed during its reset with ERROR at once, as the interface specification
+gives in its section Resets. Its two response flops take no reset, and from any
+power-up state they return to ready and OKAY by the second ``clk_ahb`` edge
+while no transfer is addressed. Calibration moves from ``clk_ahb``
 to ``clk_core``, and status snapshots move back, through ``cdc_handshake``, a
 four-phase request and acknowledge through ``sync_2ff`` that qualifies held
 data and captures only on a rising request. Both channels cycle continuously,
diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index c5af65c..c79794c 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -271,24 +271,19 @@ module ahb_regs #(
   end
 
   // response
-  logic        held;
-  logic        held_next;
   logic        error_start;
   logic [31:0] read_data;
   logic        ready_register;
   logic        error_register;
 
-  // a transfer addressed during reset is held with hreadyout low until the reset ends and then gets ERROR,
-  // so the hold flop takes no reset. while it holds, and in the first ERROR cycle, hready is this slave's
-  // own low hreadyout, so a hold or ERROR seen with hready high belongs to no transfer and is dropped.
-  // that also clears both after power-up.
-  assign held_next = reset & (transfer | (held & ~hready));
-  assign error_start = held & ~reset;
+  // a transfer addressed during reset gets ERROR at once, so the response flops take no reset and clear
+  // themselves within two cycles of power-up. in the first ERROR cycle hready is this slave's own low
+  // hreadyout, so an ERROR seen there with hready high belongs to no transfer and is dropped.
+  assign error_start = transfer & (bad_transfer | reset);
 
   always_ff @(posedge clk) begin
-    held <= held_next;
-    ready_register <= ~((transfer & bad_transfer & ~reset) | held_next | error_start);
-    error_register <= (transfer & bad_transfer & ~reset) | error_start | (error_register & ~ready_register & ~hready);
+    ready_register <= ~error_start;
+    error_register <= error_start | (error_register & ~ready_register & ~hready);
   end
 
   always_ff @(posedge clk) begin
diff --git a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
index 93c3375..a19886c 100644
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -43,6 +43,8 @@ module reset_x_tb;
   int           checks [PHASES][OUTPUTS];
   int           unknowns [PHASES][OUTPUTS];
   realtime      first_unknown [PHASES][OUTPUTS];
+  int           wrong [PHASES][OUTPUTS];
+  realtime      first_wrong [PHASES][OUTPUTS];
 
   // clk_ahb is offset by 0.37 ns, so that none of its edges meets one of clk_core
   always #0.5 clk_core = ~clk_core;
@@ -53,7 +55,8 @@ module reset_x_tb;
   end
 
   // idle inputs. res_tready is held low, so that a port register without a reset keeps
-  // its unknown value instead of reloading every cycle.
+  // its unknown value instead of reloading every cycle. ahb_hready is the block's own
+  // ahb_hreadyout, as on a layer with this block as its only slave.
   stereo_tracker dut (
     .clk_core     (clk_core),
     .rst_core_n   (rst_core_n),
@@ -79,7 +82,7 @@ module reset_x_tb;
     .ahb_hwrite   (1'b0),
     .ahb_hsize    (3'b010),
     .ahb_hwdata   (32'd0),
-    .ahb_hready   (1'b1),
+    .ahb_hready   (ahb_hreadyout),
     .ahb_hrdata   (ahb_hrdata),
     .ahb_hreadyout(ahb_hreadyout),
     .ahb_hresp    (ahb_hresp),
@@ -100,6 +103,17 @@ module reset_x_tb;
     end
   endtask
 
+  // the AHB outputs must also read ready and OKAY, since no transfer is ever addressed
+  task automatic sample_value(input int output_index, input logic value, input logic expected);
+    sample(output_index, value);
+    if (^value !== 1'bx && value !== expected) begin
+      if (wrong[phase][output_index] == 0) begin
+        first_wrong[phase][output_index] = $realtime;
+      end
+      wrong[phase][output_index]++;
+    end
+  endtask
+
   // how unknown the start is, for the record
   int start_unknowns = 0;
 
@@ -124,22 +138,21 @@ module reset_x_tb;
 
   always @(negedge clk_ahb) begin
     if (ahb_checking) begin
-      sample(AHB_HREADYOUT, ahb_hreadyout);
-      sample(AHB_HRESP, ahb_hresp);
+      sample_value(AHB_HREADYOUT, ahb_hreadyout, 1'b1);
+      sample_value(AHB_HRESP, ahb_hresp, 1'b0);
     end
   end
 
+  // the register reset acts from the second clk_ahb edge, and the AHB outputs are checked
+  // from there on through the power-up reset
+  initial begin
+    repeat (2) @(posedge clk_ahb);
+    ahb_checking = 1'b1;
+  end
+
   task automatic settle_then_check();
-    fork
-      begin
-        repeat (SETTLE_CYCLES) @(posedge clk_core);
-        core_checking = 1'b1;
-      end
-      begin
-        repeat (SETTLE_CYCLES) @(posedge clk_ahb);
-        ahb_checking = 1'b1;
-      end
-    join
+    repeat (SETTLE_CYCLES) @(posedge clk_core);
+    core_checking = 1'b1;
   endtask
 
   // reset schedule. Both pins fall at time 0 and rise together. Each pin then falls alone,
@@ -174,8 +187,9 @@ module reset_x_tb;
 
   task automatic report();
     $timeformat(-9, 2, " ns", 0);
-    $display("note: power-up checks start %0d cycles of each clock after both pins rise, later ones at the pin's fall,",
+    $display("note: power-up checks start %0d clk_core cycles after both pins rise, and at the second clk_ahb edge",
              SETTLE_CYCLES);
+    $display("note: of the register reset for ahb_hreadyout (must be 1) and ahb_hresp (must be 0), later ones at the pin's fall,");
     $display("note: and each phase lasts at least %0d clk_ahb cycles after the rise", WINDOW_CYCLES);
     $display("note: %0d of %0d outputs were unknown at the first falling edge of their clock", start_unknowns, OUTPUTS);
     $display("note: scan_out is not checked, as the chains are stitched only in the layout");
@@ -183,14 +197,23 @@ module reset_x_tb;
       for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
         int total;
         int unknown;
+        int misses;
         total = checks[phase_index][output_index];
         unknown = unknowns[phase_index][output_index];
-        if (unknown == 0) begin
-          $display("%s %s %s: 0 or 1 at %0d of %0d checks", total > 0 ? "PASS" : "FAIL", phase_names[phase_index],
-                   output_names[output_index], total, total);
-        end else begin
+        misses = wrong[phase_index][output_index];
+        if (unknown != 0) begin
           $display("FAIL %s %s: unknown at %0d of %0d checks, first at %t", phase_names[phase_index],
                    output_names[output_index], unknown, total, first_unknown[phase_index][output_index]);
+        end else if (misses != 0) begin
+          $display("FAIL %s %s: %0d at %0d of %0d checks, first at %t", phase_names[phase_index],
+                   output_names[output_index], output_index == AHB_HREADYOUT ? 0 : 1, misses, total,
+                   first_wrong[phase_index][output_index]);
+        end else if (output_index == AHB_HREADYOUT || output_index == AHB_HRESP) begin
+          $display("%s %s %s: %0d at %0d of %0d checks", total > 0 ? "PASS" : "FAIL", phase_names[phase_index],
+                   output_names[output_index], output_index == AHB_HREADYOUT ? 1 : 0, total, total);
+        end else begin
+          $display("%s %s %s: 0 or 1 at %0d of %0d checks", total > 0 ? "PASS" : "FAIL", phase_names[phase_index],
+                   output_names[output_index], total, total);
         end
       end
     end
diff --git a/tb/stereo_tracker_tb.sv b/tb/stereo_tracker_tb.sv
index d28f923..c0c37e8 100644
--- a/tb/stereo_tracker_tb.sv
+++ b/tb/stereo_tracker_tb.sv
@@ -1836,6 +1836,7 @@ module stereo_tracker_tb;
         logic [31:0] value;
         int position;
         bit first_after;
+        transfer_t swept;
         value = 32'h0000_4000 + 32'(17 * delay + write);
         ahb_begin();
         ahb_write(REG_BASELINE, 32'h0000_0BEE);
@@ -1859,6 +1860,8 @@ module stereo_tracker_tb;
             ahb_run();
           end
         join
+        // the transfer list is the next master's once the bus is released
+        swept = transfers[1];
         ahb_end();
 
         // the reset's end is recorded at the edge after the synchronized reset falls
@@ -1869,22 +1872,22 @@ module stereo_tracker_tb;
           reset_cycles = int'((ahb_reset_end_ns - ahb_reset_start_ns) / ahb_period_ns);
 
         // position 0 is the cycle in which the synchronized reset asserts, and the cast rounds
-        position = int'((transfers[1].address_ns - ahb_reset_start_ns) / ahb_period_ns);
-        first_after = !transfers[1].in_reset && transfers[1].address_ns == ahb_reset_end_ns;
-        if (transfers[1].in_reset) begin
+        position = int'((swept.address_ns - ahb_reset_start_ns) / ahb_period_ns);
+        first_after = !swept.in_reset && swept.address_ns == ahb_reset_end_ns;
+        if (swept.in_reset) begin
           covered[write] |= 1 << position;
-          if (transfers[1].done_ns - ahb_reset_end_ns < 2.0 * ahb_period_ns - 0.01
-              || transfers[1].done_ns - ahb_reset_end_ns > 2.0 * ahb_period_ns + 0.01)
-            fail($sformatf("%s addressed in reset cycle %0d ended %0.3f ns after the reset, not after two ERROR cycles",
-                           write ? "write" : "read", position, transfers[1].done_ns - ahb_reset_end_ns));
+          if (swept.done_ns - swept.address_ns < 2.0 * ahb_period_ns - 0.01
+              || swept.done_ns - swept.address_ns > 2.0 * ahb_period_ns + 0.01)
+            fail($sformatf("%s addressed in reset cycle %0d ended %0.3f ns after its address phase, not after two ERROR cycles",
+                           write ? "write" : "read", position, swept.done_ns - swept.address_ns));
         end else if (position == -1) begin
           seen_before[write] = 1'b1;
-          if (transfers[1].error || (!write && transfers[1].read_data != 32'h0000_0BEE))
+          if (swept.error || (!write && swept.read_data != 32'h0000_0BEE))
             fail($sformatf("%s in the last cycle before the register reset gave %s with 0x%08h", write ? "write" : "read",
-                           transfers[1].error ? "ERROR" : "OKAY", transfers[1].read_data));
+                           swept.error ? "ERROR" : "OKAY", swept.read_data));
         end else if (first_after) begin
           seen_after[write] = 1'b1;
-          if (transfers[1].error)
+          if (swept.error)
             fail($sformatf("%s in the first cycle after the register reset gave ERROR", write ? "write" : "read"));
         end
 
