diff --git a/doc/interface.rst b/doc/interface.rst
index 46a3155..44d97e4 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -172,16 +172,21 @@ Address Name              Access Reset         Contents
                                                not one waits
 0x058   FEATURE_COUNT     RO     0             feature records sent
 0x05C   FRAMING_ERRORS    RO     0             bits 7-0, wrapping
+0x060   FRAME_CRC         RO     0             CRC-32 of the records of the last
+                                               frame whose trailer was taken
+0x064   CRC_FRAME         RO     0             bits 15-0 frame number of that trailer,
+                                               bit 16 valid, other bits zero
 ======= ================= ====== ============= ======================================
 
-Bits not listed read as zero. The counters from 0x040 count in ``clk_core``
+Bits not listed read as zero. The counters 0x040 to 0x05C count in ``clk_core``
 from a core reset and wrap at 2^32. They are read from a snapshot that the
 core sends continuously, so a count reaches the register file within 40
 ``clk_core`` cycles and 10 ``clk_ahb`` cycles of the event.
 
 ``STATUS.FRAMING_ERROR`` is set when a snapshot's ``FRAMING_ERRORS`` differs
-from the one before it, and cleared by writing 1. When a new difference
-arrives in the cycle of the write, the bit stays set.
+from the one before it, except for the first snapshot after a core reset
+(section Resets), and cleared by writing 1. When a new difference arrives in
+the cycle of the write, the bit stays set.
 
 The average interval between candidates is ``ENGINE_BUSY`` /
 ``CANDIDATE_COUNT`` and the average lane time per candidate is ``LANE_BUSY``
@@ -194,6 +199,35 @@ Writes to the registers 0x010 to 0x028 reach the core within 40 ``clk_core``
 cycles and 10 ``clk_ahb`` cycles, and the core takes them at the next frame
 start, so a frame is always processed with one set of values.
 
+Frame CRC
+---------
+
+The block computes a CRC-32 of each frame's records as the result port takes
+them, with the convention and the worked example that the stereo tracker
+specification gives in its section Frame CRC. A trailer's CRC covers the
+trailer and the ``features`` feature records just before it, each as 16
+bytes with byte 0 taken from ``res_tdata[7:0]``. A record is counted once,
+when it is taken, however long ``res_tready`` held it. Records taken before a
+core reset belong to a frame that the reset cut short, and no CRC covers
+them.
+
+When the port takes a trailer, its CRC and frame field are captured together
+and ``CRC_FRAME`` bit 16 is set. Both registers are read from the status
+snapshot, so they change in the same ``clk_ahb`` cycle, and a trailer's CRC
+reaches them within the counters' bound, counted from the cycle in which the
+trailer is taken. The CRC is captured in the cycle in which ``FRAME_COUNT``
+counts the trailer, so a snapshot that shows a new ``CRC_FRAME`` also counts
+its trailer in ``FRAME_COUNT``. From the first snapshot
+after a core reset until the next trailer's CRC arrives, both registers read
+zero.
+
+Firmware reads ``CRC_FRAME``, ``FRAME_CRC`` and ``CRC_FRAME`` again, and
+repeats the three reads when the two ``CRC_FRAME`` values differ. When they
+are equal and bit 16 is set, ``FRAME_CRC`` is the CRC of that frame, because
+every new CRC comes with a new frame number. A pair can be wrong only when a
+reset of either domain, or 65,536 trailers, fall between the two reads of
+``CRC_FRAME``.
+
 Resets
 ------
 
@@ -206,14 +240,24 @@ are low, the counters, frame number and track IDs restart from zero, and the
 feature table is cleared. After the reset the pixel ports stay not ready until
 a calibration copy has arrived from the register file. The register file goes
 on answering, with the counters frozen at the last snapshot until the core
-sends a new one. The core reset is asserted in the ``clk_core`` cycles from
-the second edge after the pin falls to the second edge after it rises, and
-``pix_l_tready``, ``pix_r_tready`` and ``res_tvalid`` are low in those cycles.
+sends a new one. ``FRAME_CRC`` and ``CRC_FRAME`` are frozen in the same way,
+and the first snapshot after the reset returns them to zero. The core reset is
+asserted in the ``clk_core`` cycles from the second edge after the pin falls
+to the second edge after it rises, and ``pix_l_tready``, ``pix_r_tready`` and
+``res_tvalid`` are low in those cycles.
+
+That snapshot only becomes the reference for ``STATUS.FRAMING_ERROR``, so a
+core reset that clears a nonzero ``FRAMING_ERRORS`` leaves the bit as it
+was. The snapshot is taken 15 ``clk_core`` cycles after the reset ends, and
+framing errors counted in those cycles count in ``FRAMING_ERRORS`` without
+setting the bit.
 
 A register reset (``rst_ahb_n`` alone) returns the registers to their reset
 values and clears ``STATUS``. The core keeps its last calibration copy during
 the reset and receives the reset values after it, so firmware always reads
-the values that the core uses.
+the values that the core uses. ``FRAME_CRC`` and ``CRC_FRAME`` read zero
+until the first snapshot after the reset, which carries the core's last
+captured CRC and frame number again, as it carries the counts.
 
 The register reset is asserted in the ``clk_ahb`` cycles from the second edge
 after the pin falls to the second edge after it rises. While no transfer is
@@ -261,4 +305,12 @@ A wrong ``tlast`` on one eye              the frame is abandoned and sends its t
 A register transfer and a register reset  performed when addressed before the reset is
                                           asserted, refused with ERROR when addressed while
                                           it is asserted, performed when addressed after it
+A trailer's CRC arriving between          the two values differ, and firmware repeats the
+firmware's two reads of ``CRC_FRAME``     three reads
+A record offered for several cycles       counted once by the CRC, in the cycle in which it
+before ``res_tready`` rises               is taken
+A core reset while a frame's records      records taken before the reset are covered by no
+leave                                     CRC, a record not yet taken is lost, and the next
+                                          trailer's CRC covers only records taken after the
+                                          reset
 ======================================== ==================================================
diff --git a/doc/specification.rst b/doc/specification.rst
index 804b4cb..9bc312a 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -204,6 +204,49 @@ where >>> is an arithmetic shift (rounding toward minus infinity) and sat16
 saturates to -32,768 and 32,767. X, Y and Z are in units of 1/4 mm, so r x 2^-12
 is the true B/d in units of 1/4 mm per pixel. The range is +-8.19 m.
 
+Frame CRC
+~~~~~~~~~
+
+Each frame's records carry a CRC-32 as in IEEE 802.3: polynomial 0x04C11DB7,
+reflected input and output, initial value 0xFFFF_FFFF and final inversion. A
+record enters as its 16 bytes in order, byte 0 being ``res_tdata[7:0]`` and
+byte 15 ``res_tdata[127:120]``, each byte from its bit 0, so the 128 bits of
+the record enter from bit 0 to bit 127. This is the standard routine over the
+records as firmware stores them in a little-endian memory.
+
+The CRC covers a frame's feature records and its trailer, in the order in
+which the result port takes them. The running CRC is set to all ones by the
+core reset and again after each trailer, so a trailer's CRC covers the
+trailer and the feature records taken since the previous trailer or core
+reset. These are the trailer and the ``features`` records just before it
+(trailer bits 55-46), which is how firmware finds them in the stream. Records
+taken before a core reset belong to a frame that the reset cut short, and no
+CRC covers them. An abandoned frame ends with its trailer, so its CRC covers
+it like any other.
+
+The first frame of the bench case ``tracks`` has three features and gives:
+
+====== ===================== ============================================ =============
+Record Contents              ``res_tdata``                                CRC register
+                                                                          after it
+====== ===================== ============================================ =============
+1      feature, ID 0,        0x4000_2A50_3250_FF00_00FF_18FF_ED40_F6E6    0xE97D_8CC4
+       x 330, y 25
+2      feature, ID 1,        0x4000_6C40_3250_FF00_00FF_18FF_ED40_FA00    0x74B6_0699
+       x 392, y 25
+3      feature, ID 2,        0x4000_B450_7450_FF00_00FF_18FF_EEE6_06E6    0x76B2_659C
+       x 650, y 58
+4      trailer, frame 0,     0x8000_0000_0000_0000_0000_C001_8000_0000    0xC845_F140
+       3 features
+====== ===================== ============================================ =============
+
+Record 1 enters as the bytes E6 F6 40 ED FF 18 FF 00 00 FF 50 32 50 2A 00 40.
+The frame's CRC is the inverse of the last register value, 0x37BA_0EBF, which
+is the standard CRC-32 of the 64 bytes. ``FRAME_CRC`` then reads 0x37BA_0EBF
+and ``CRC_FRAME`` 0x0001_0000. A frame without features sends only its
+trailer, and the second frame of the case ``empty_band`` (trailer
+0x8000_0000_0000_0000_0100_0000_0000_0000, frame 1) has the CRC 0x1678_DC36.
+
 Data flow and units
 -------------------
 
@@ -231,6 +274,8 @@ cost_compare                                     10-bit compare and select
 feature_tracker     4 x 256x128                  best feature per cell, descriptor match, IDs
 triangulate                                      reciprocal of the disparity and three products
 result_egress                                    128-bit record stream with a skid buffer
+result_crc                                       running CRC-32 of the records taken at the
+                                                 result port, captured at each trailer
 ahb_regs                                         AHB-Lite slave, calibration, status, counters
 =================== ============================ ================================================
 
@@ -459,6 +504,29 @@ band, and the engine waits for room in the tracker meanwhile, so neither is on
 a critical path and no candidate's latency grows. ``result_egress``
 registers the stream at the block edge with a two-entry skid buffer.
 
+``result_crc`` reads each record from the egress port register and folds it
+into a candidate CRC in every cycle, from the CRC of the records taken before
+it. The egress's own registered take (``sent``, which counts the records a
+cycle after the port takes them) tells it in the next cycle whether the
+record was taken and whether it was the trailer, so a record held by
+``res_tready`` low is counted once and ``res_tready`` reaches no register of
+the CRC. The candidate then becomes the running CRC, at most one record a
+cycle. Each bit of the next candidate is the exclusive or of 70 to 89 of the
+160 CRC and record bits, about 2,500 two-input gates before synthesis shares
+terms, seven levels deep. The record bits are taken behind the port register
+through buffers of their own, so no port register drives more than one more
+input. A cycle after the trailer is taken, the inverted candidate
+(``frame_crc``) and the trailer's frame field (``crc_frame``, bits 71-56,
+held from the port in a register of its own) are registered together and
+``crc_valid`` is set, and the running CRC returns to all ones. The core reset
+clears all three and sets the running CRC to all ones. The capture falls in
+the cycle in which ``result_egress`` counts the trailer in ``FRAME_COUNT``.
+
+The change adds 230 flops. ``result_crc`` holds 129 and the restart mark one,
+all on ``clk_core``, and the status channel of ``cdc_handshake`` grows by 50
+bits in its ``clk_core`` hold register and 50 in its ``clk_ahb`` destination
+register.
+
 Memories
 --------
 
@@ -480,8 +548,8 @@ estimate.
 Clocks and resets
 -----------------
 
-``clk_core`` (1.0 ns) clocks about 13,600 flops and all 23 macros at two lanes.
-``clk_ahb`` (2.5 ns) clocks the register file, about 440 flops, and is
+``clk_core`` (1.0 ns) clocks about 13,700 flops and all 23 macros at two lanes.
+``clk_ahb`` (2.5 ns) clocks the register file, about 490 flops, and is
 asynchronous to ``clk_core``. In scan shift both run at 10 ns.
 
 Each unit's registers sit behind a ``clock_gate`` (an ICG cell with its test
@@ -572,6 +640,41 @@ data and captures only on a rising request. Both channels cycle continuously,
 so a reset of either side is followed by a fresh transfer within about 20
 cycles. Each crossing path is bounded by 1.0 ns.
 
+The status channel loads its next snapshot as soon as the previous one has
+been acknowledged and its request has fallen. From one load to the next, the
+request rises one ``clk_core`` cycle after the load and reaches the capture
+in the destination within one crossing path and three ``clk_ahb`` cycles (two
+``sync_2ff`` stages and the capture edge, which also raises the acknowledge).
+The acknowledge lowers the request within one path and three ``clk_core``
+cycles, the falling request lowers the acknowledge within one path and three
+``clk_ahb`` cycles, and the source loads again within one path and three
+``clk_core`` cycles. With paths of at most 1.0 ns the round trip is at most
+7 x 1.0 + 6 x 2.5 + 4 x 1.0 = 26 ns. A value registered in ``clk_core`` at
+the edge of a load misses it and goes with the next load, which reaches the
+register file one ``clk_core`` cycle, one path and three ``clk_ahb`` cycles
+later (9.5 ns), so the value arrives within 35.5 ns. A trailer's CRC,
+registered a cycle after the port takes the trailer, as ``FRAME_COUNT`` is,
+therefore reaches ``FRAME_CRC``, ``CRC_FRAME`` and ``FRAME_COUNT`` within
+36.5 ns, inside the interface specification's bound of 40 ``clk_core``
+and 10 ``clk_ahb`` cycles (65 ns). The crossing is unchanged apart from its
+width of 258 bits. The capture comes at least one ``clk_core`` and two
+``clk_ahb`` cycles (6 ns) after the load of the held data, which stay until
+the next load, so the 50 new data paths need only the same bound of
+1.0 ns.
+
+The core marks the first snapshot after a core reset. ``status_restarted`` is
+set by the core reset and cleared once the status channel is busy (request
+or load), so the first load after the reset carries it and every later load
+does not. That load comes once the channel's settle count has ended, at least
+15 ``clk_core`` cycles after the reset. ``ahb_regs`` takes a marked snapshot's
+``FRAMING_ERRORS`` as the reference for the next comparison without comparing
+it, as it takes the first snapshot after a register reset. A core reset
+restarts ``FRAMING_ERRORS`` from zero, which would otherwise set
+``STATUS.FRAMING_ERROR`` whenever the last count before the reset was not
+zero. Framing errors counted between the end of the reset and the marked
+load are part of its reference, so they count in ``FRAMING_ERRORS`` without
+setting the bit.
+
 Scan
 ----
 
@@ -851,8 +954,9 @@ The calibration bundle (``cal_fast_threshold`` 8, ``cal_match_distance`` 7,
 ``cal_center_x`` 10, ``cal_center_y`` 10) crosses to the core through
 ``cdc_handshake``, which also gives ``cal_valid`` once a copy has arrived
 after a core reset. ``row_align`` takes the working copy at each frame start.
-The status snapshot (the counters of the register map) crosses back the same
-way.
+The status snapshot crosses back the same way, 258 bits from bit 0: the eight
+counters of the register map (208 bits), ``frame_crc`` (32), ``crc_frame``
+(16), ``crc_valid`` and ``status_restarted``.
 
 ``cost_compare``
 ~~~~~~~~~~~~~~~~
diff --git a/model/make_cases.py b/model/make_cases.py
index bd03f5d..095a3c8 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1027,6 +1027,7 @@ def build(case, folder, prefer_larger_on_tie=False):
     write_hex(folder / "regs.hex", [line for address, data in case.registers
                                     for line in (f"{address:03x}", f"{data:08x}")])
     write_hex(folder / "counts.hex", [f"{value:08x}" for value in counts])
+    write_hex(folder / "crc.hex", [f"{frame:04x} {crc:08x}" for frame, crc in model.frame_crcs(records)])
 
     summary = {
         "name": case.name, "purpose": case.purpose, "frame_rows": frame_rows,
@@ -1087,8 +1088,16 @@ def write_readme(folder, summaries, prefer_larger_on_tie):
         "counts.hex   beats per eye, records, frames, candidates searched,",
         "             candidates dropped, feature records, framing errors and",
         "             FRAME_ROWS, 8 digits each",
+        "crc.hex      one line per trailer in the order of records.hex: the",
+        "             trailer's frame field, 4 digits, and the CRC-32 of the frame's",
+        "             feature records and trailer, 8 digits",
         "============ ===============================================================",
         "",
+        "The CRC is CRC-32 as in IEEE 802.3 over the 16 bytes of each record, byte",
+        "0 being bits 7-0, as the stereo tracker specification gives in its",
+        "section Frame CRC. ``$readmemh`` reads a line of crc.hex as two words, the",
+        "frame field and then the CRC.",
+        "",
         "The cycle figure is an estimate of the core cycles that a case takes at",
         f"one beat pair every two cycles and one candidate every {DEQUEUE_INTERVAL} cycles at",
         f"{model.LANES} lanes.",
diff --git a/model/stereo_model.py b/model/stereo_model.py
index b18c73d..068cbd6 100644
--- a/model/stereo_model.py
+++ b/model/stereo_model.py
@@ -451,6 +451,60 @@ def neighbour_cells(cell):
                 yield GRID_COLUMNS * (gy + b) + gx + a
 
 
+# frame crc
+
+CRC_POLYNOMIAL = 0x04C11DB7
+CRC_START = 0xFFFFFFFF
+RECORD_BITS = 128
+TRAILER_KIND = 2
+
+
+def reflect(value, bits):
+    return int(f"{value:0{bits}b}"[::-1], 2)
+
+
+CRC_POLYNOMIAL_REFLECTED = reflect(CRC_POLYNOMIAL, 32)
+
+
+def crc_update(crc, value, bits):
+    """Shift the bits of value into the CRC register from bit 0 up, so that a
+    128-bit record enters as its bytes 0 to 15, each from its bit 0."""
+    for bit in range(bits):
+        feedback = (crc ^ (value >> bit)) & 1
+        crc = (crc >> 1) ^ (CRC_POLYNOMIAL_REFLECTED if feedback else 0)
+    return crc
+
+
+def crc32(data):
+    value = int.from_bytes(data, "little")
+    return crc_update(CRC_START, value, 8 * len(data)) ^ 0xFFFFFFFF
+
+
+def record_bytes(record):
+    return record.to_bytes(RECORD_BITS // 8, "little")
+
+
+def frame_crc(records):
+    crc = CRC_START
+    for record in records:
+        crc = crc_update(crc, record, RECORD_BITS)
+    return crc ^ 0xFFFFFFFF
+
+
+def frame_crcs(records):
+    """The frame field and CRC of every trailer in a record stream. The
+    running CRC restarts after each trailer, so a trailer's CRC covers the
+    feature records since the previous trailer and the trailer itself."""
+    crcs = []
+    crc = CRC_START
+    for record in records:
+        crc = crc_update(crc, record, RECORD_BITS)
+        if record >> 126 == TRAILER_KIND:
+            crcs.append(((record >> 56) & 0xFFFF, crc ^ 0xFFFFFFFF))
+            crc = CRC_START
+    return crcs
+
+
 # pixel streams
 
 @dataclass
@@ -717,6 +771,7 @@ def main():
 
     for record in result.records:
         print(f"{record:032x} {decode_record(record)}")
+    print(f"frame crc {frame_crc(result.records):08x}")
     return 0
 
 
diff --git a/model/test_model.py b/model/test_model.py
index dc4bbf9..bcd334f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,6 +1,7 @@
 """Self-checks of the reference model. Run with python3 or pytest."""
 
 import sys
+import zlib
 from pathlib import Path
 
 import numpy as np
@@ -465,11 +466,65 @@ def test_track_id_carried_once():
         assert_ids_once_per_frame(frame.records)
 
 
-def test_cases_match_model():
+def case_folders():
     cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
     folders = sorted(folder for folder in cases.iterdir() if folder.is_dir() and folder.name != "mutants")
     assert folders, f"no cases in {cases}"
-    for folder in folders:
+    return folders
+
+
+def split_frames_at_trailers(records):
+    frames = [[]]
+    for record in records:
+        frames[-1].append(record)
+        if model.decode_record(record)["kind"] == "trailer":
+            frames.append([])
+    assert frames[-1] == [], "records after the last trailer"
+    return frames[:-1]
+
+
+def test_crc_check_value():
+    assert model.crc32(b"123456789") == 0xCBF43926
+    assert model.crc32(b"") == 0
+    assert model.CRC_POLYNOMIAL_REFLECTED == 0xEDB88320
+
+
+def test_crc_record_byte_order():
+    record = model.trailer_record(0x1234, 3, 7, 1)
+    data = model.record_bytes(record)
+    assert data[0] == record & 0xFF and data[15] == record >> 120
+    assert data[7:9] == bytes([0x34, 0x12])
+    assert model.frame_crc([record]) == model.crc32(data)
+
+
+def test_crc_against_zlib():
+    for folder in case_folders():
+        records = model.read_hex(folder / "records.hex")
+        frames = split_frames_at_trailers(records)
+        expected = []
+        for frame in frames:
+            data = b"".join(model.record_bytes(record) for record in frame)
+            assert model.frame_crc(frame) == zlib.crc32(data), folder.name
+            trailer = model.decode_record(frame[-1])
+            assert len(frame) == trailer["features"] + 1, (folder.name, trailer["frame"])
+            expected.append((trailer["frame"], zlib.crc32(data)))
+        assert model.frame_crcs(records) == expected, folder.name
+
+
+def test_crc_files():
+    for folder in case_folders():
+        lines = (folder / "crc.hex").read_text().splitlines()
+        assert lines[0] == "// generated by model/make_cases.py", folder.name
+        frames = split_frames_at_trailers(model.read_hex(folder / "records.hex"))
+        expected = []
+        for frame in frames:
+            data = b"".join(model.record_bytes(record) for record in frame)
+            expected.append(f"{model.decode_record(frame[-1])['frame']:04x} {zlib.crc32(data):08x}")
+        assert lines[1:] == expected, folder.name
+
+
+def test_cases_match_model():
+    for folder in case_folders():
         tracker, frames = model.run_case(folder)
         records = [record for frame in frames for record in frame.records]
         assert records == model.read_hex(folder / "records.hex"), folder.name
diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index 056c3ee..c5af65c 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -26,7 +26,7 @@ module ahb_regs #(
 
   input  logic         status_capture,
   input  logic         status_valid,
-  input  logic [207:0] status_snapshot
+  input  logic [257:0] status_snapshot
 );
 
   // word addresses
@@ -48,6 +48,8 @@ module ahb_regs #(
   localparam logic [9:0] ADDRESS_ENGINE_BUSY     = 10'h015;
   localparam logic [9:0] ADDRESS_FEATURE_COUNT   = 10'h016;
   localparam logic [9:0] ADDRESS_FRAMING_ERRORS  = 10'h017;
+  localparam logic [9:0] ADDRESS_FRAME_CRC       = 10'h018;
+  localparam logic [9:0] ADDRESS_CRC_FRAME       = 10'h019;
 
   localparam logic [31:0] BLOCK_ID = 32'h5354_0100;
 
@@ -170,7 +172,7 @@ module ahb_regs #(
   end
 
   // snapshot fields
-  logic [207:0] counters;
+  logic [257:0] counters;
   logic [31:0]  frame_count;
   logic [31:0]  candidate_count;
   logic [31:0]  drop_count;
@@ -179,8 +181,12 @@ module ahb_regs #(
   logic [31:0]  engine_busy;
   logic [31:0]  feature_count;
   logic [7:0]   framing_errors;
+  logic [31:0]  frame_crc;
+  logic [15:0]  crc_frame;
+  logic         crc_valid;
+  logic         snapshot_restarted;
 
-  assign counters = status_valid ? status_snapshot : 208'b0;
+  assign counters = status_valid ? status_snapshot : 258'b0;
   assign frame_count = counters[31:0];
   assign candidate_count = counters[63:32];
   assign drop_count = counters[95:64];
@@ -189,8 +195,12 @@ module ahb_regs #(
   assign engine_busy = counters[167:136];
   assign feature_count = counters[199:168];
   assign framing_errors = counters[207:200];
+  assign frame_crc = counters[239:208];
+  assign crc_frame = counters[255:240];
+  assign crc_valid = counters[256];
+  assign snapshot_restarted = counters[257];
 
-  // change of a counter between two snapshots
+  // change of a counter between two snapshots, where the first snapshot after either reset only loads
   logic       snapshot_seen;
   logic [7:0] framing_errors_previous;
   logic       framing_errors_changed;
@@ -209,7 +219,7 @@ module ahb_regs #(
     end
   end
 
-  assign framing_errors_changed = status_capture & snapshot_seen & (framing_errors != framing_errors_previous);
+  assign framing_errors_changed = status_capture & snapshot_seen & ~snapshot_restarted & (framing_errors != framing_errors_previous);
 
   // sticky status, a new change wins over a clear in the same cycle
   localparam int STATUS_BITS = 1;
@@ -254,6 +264,8 @@ module ahb_regs #(
       ADDRESS_ENGINE_BUSY:     read_value = engine_busy;
       ADDRESS_FEATURE_COUNT:   read_value = feature_count;
       ADDRESS_FRAMING_ERRORS:  read_value = 32'(framing_errors);
+      ADDRESS_FRAME_CRC:       read_value = frame_crc;
+      ADDRESS_CRC_FRAME:       read_value = {15'b0, crc_valid, crc_frame};
       default:                 read_value = 32'b0;
     endcase
   end
diff --git a/rtl/cdc_handshake.sv b/rtl/cdc_handshake.sv
index 4d0c7fb..10fe635 100644
--- a/rtl/cdc_handshake.sv
+++ b/rtl/cdc_handshake.sv
@@ -12,7 +12,9 @@ module cdc_handshake #(
   input  logic             dst_reset,
   output logic [WIDTH-1:0] dst_data,
   output logic             dst_valid,
-  output logic             dst_capture
+  output logic             dst_capture,
+
+  output logic             src_busy
 );
 
   localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
@@ -53,6 +55,8 @@ module cdc_handshake #(
     end
   end
 
+  assign src_busy = request | loaded;
+
   logic hold_clk;
 
   clock_gate u_hold_gate (
diff --git a/rtl/result_crc.sv b/rtl/result_crc.sv
new file mode 100644
index 0000000..93e41fb
--- /dev/null
+++ b/rtl/result_crc.sv
@@ -0,0 +1,105 @@
+// The module keeps its own hierarchy in synthesis, so that each synthesis of the block builds the same 32 parity
+// trees from it, whatever changes elsewhere, and a later stepping's resynthesis meets the trees of its layout.
+(* keep_hierarchy *)
+module result_crc (
+  input  logic         clk,
+  input  logic         reset,
+
+  input  logic [127:0] record_data,
+  input  logic         taken_feature,
+  input  logic         taken_trailer,
+
+  output logic [31:0]  frame_crc,
+  output logic [15:0]  crc_frame,
+  output logic         crc_valid
+);
+
+  localparam logic [31:0] CRC_START = 32'hFFFF_FFFF;
+  localparam logic [31:0] CRC_POLYNOMIAL_REFLECTED = 32'hEDB8_8320;
+
+  // crc-32 of ieee 802.3 over one record, bit 0 of byte 0 first
+  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [127:0] data);
+    logic [31:0] value;
+    value = crc;
+    for (int i = 0; i < 128; i++) begin
+      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLYNOMIAL_REFLECTED : 32'h0);
+    end
+    return value;
+  endfunction
+
+  // the update is linear, so each result bit is the parity of fixed state and record bits,
+  // which gives shallow trees in place of a chain of 128 steps
+  function automatic logic [31:0] state_taps(input int bit_index);
+    logic [31:0] taps;
+    logic [31:0] value;
+    for (int k = 0; k < 32; k++) begin
+      value = crc_update(32'd1 << k, 128'd0);
+      taps[k] = value[bit_index];
+    end
+    return taps;
+  endfunction
+
+  function automatic logic [127:0] record_taps(input int bit_index);
+    logic [127:0] taps;
+    logic [31:0] value;
+    for (int k = 0; k < 128; k++) begin
+      value = crc_update(32'd0, 128'd1 << k);
+      taps[k] = value[bit_index];
+    end
+    return taps;
+  endfunction
+
+  // the record on the port is folded into a candidate every cycle, from the crc of the
+  // records taken before it, and the egress tells a cycle later whether it was taken, so
+  // that res_tready reaches no register here
+  logic [31:0] running;
+  logic [31:0] candidate;
+  logic [31:0] before_port;
+  logic [31:0] candidate_next;
+  logic [15:0] port_frame;
+
+  always_comb begin
+    if (taken_trailer) begin
+      before_port = CRC_START;
+    end else if (taken_feature) begin
+      before_port = candidate;
+    end else begin
+      before_port = running;
+    end
+  end
+
+  for (genvar j = 0; j < 32; j++) begin : g_parity
+    localparam logic [31:0] STATE_TAPS = state_taps(j);
+    localparam logic [127:0] RECORD_TAPS = record_taps(j);
+
+    assign candidate_next[j] = ^(before_port & STATE_TAPS) ^ ^(record_data & RECORD_TAPS);
+  end
+
+  // running crc of the frame, cleared by the reset and after each trailer
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      running <= CRC_START;
+    end else begin
+      running <= before_port;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    candidate <= candidate_next;
+    port_frame <= record_data[71:56];
+  end
+
+  // the crc and frame number of the last trailer, taken together
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      frame_crc <= 32'd0;
+      crc_frame <= 16'd0;
+      crc_valid <= 1'b0;
+    end else if (taken_trailer) begin
+      frame_crc <= ~candidate;
+      crc_frame <= port_frame;
+      crc_valid <= 1'b1;
+    end
+  end
+
+endmodule
diff --git a/rtl/result_egress.sv b/rtl/result_egress.sv
index 1f700ff..feef069 100644
--- a/rtl/result_egress.sv
+++ b/rtl/result_egress.sv
@@ -13,7 +13,10 @@ module result_egress (
   input  logic         res_tready,
 
   output logic [31:0]  frame_count,
-  output logic [31:0]  feature_count
+  output logic [31:0]  feature_count,
+
+  output logic         taken_feature,
+  output logic         taken_trailer
 );
 
   logic         port_valid;
@@ -74,6 +77,10 @@ module result_egress (
     end
   end
 
+  // the record that the port took in the previous cycle
+  assign taken_feature = sent & ~sent_last;
+  assign taken_trailer = sent & sent_last;
+
   // valid is cut by the reset after its register, so nothing is offered in the cycle reset asserts
   assign res_tvalid = port_valid & ~reset;
   assign res_tdata = port_data;
diff --git a/rtl/stereo_tracker.sv b/rtl/stereo_tracker.sv
index 9374f9f..aa958a9 100644
--- a/rtl/stereo_tracker.sv
+++ b/rtl/stereo_tracker.sv
@@ -147,10 +147,19 @@ module stereo_tracker #(
   logic [31:0] frame_count;
   logic [31:0] feature_count;
 
+  // frame crc and the first snapshot after a core reset
+  logic         taken_feature;
+  logic         taken_trailer;
+  logic [31:0]  frame_crc;
+  logic [15:0]  crc_frame;
+  logic         crc_valid;
+  logic         status_busy;
+  logic         status_restarted;
+
   // status snapshot, register side
   logic         status_capture;
   logic         status_valid;
-  logic [207:0] status_snapshot;
+  logic [257:0] status_snapshot;
 
   // front end
   logic         beat_l_valid;
@@ -525,7 +534,20 @@ module stereo_tracker #(
     .res_tlast (res_tlast),
     .res_tready(res_tready),
     .frame_count   (frame_count),
-    .feature_count (feature_count)
+    .feature_count (feature_count),
+    .taken_feature (taken_feature),
+    .taken_trailer (taken_trailer)
+  );
+
+  result_crc u_result_crc (
+    .clk          (clk_core),
+    .reset        (core_reset),
+    .record_data  (res_tdata),
+    .taken_feature(taken_feature),
+    .taken_trailer(taken_trailer),
+    .frame_crc    (frame_crc),
+    .crc_frame    (crc_frame),
+    .crc_valid    (crc_valid)
   );
 
   // register file
@@ -569,21 +591,32 @@ module stereo_tracker #(
     .dst_reset  (core_reset),
     .dst_data   ({cal_fast_threshold, cal_match_distance, cal_frame_rows, cal_focal, cal_baseline, cal_center_x, cal_center_y}),
     .dst_valid  (cal_valid),
-    .dst_capture(cal_capture)
+    .dst_capture(cal_capture),
+    .src_busy   ()
   );
 
+  // marks the first snapshot loaded after a core reset
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      status_restarted <= 1'b1;
+    end else if (status_busy) begin
+      status_restarted <= 1'b0;
+    end
+  end
+
   cdc_handshake #(
-    .WIDTH(208)
+    .WIDTH(258)
   ) u_status_cdc (
     .scan_en    (scan_en),
     .src_clk    (clk_core),
     .src_reset  (core_reset),
-    .src_data   ({framing_errors, feature_count, engine_busy, lane_busy, latency_max, drop_count, candidate_count, frame_count}),
+    .src_data   ({status_restarted, crc_valid, crc_frame, frame_crc, framing_errors, feature_count, engine_busy, lane_busy, latency_max, drop_count, candidate_count, frame_count}),
     .dst_clk    (clk_ahb),
     .dst_reset  (ahb_reset),
     .dst_data   (status_snapshot),
     .dst_valid  (status_valid),
-    .dst_capture(status_capture)
+    .dst_capture(status_capture),
+    .src_busy   (status_busy)
   );
 
   // chains are stitched in the layout
