Stereo tracker interface
========================

The block has two AXI4-Stream pixel slaves, one AXI4-Stream result master, an
AHB-Lite register slave, two clocks with their resets, and scan ports. This
document specifies what is seen at them, fully enough to verify the block
from. The arithmetic behind the records is in the stereo tracker
specification, section Arithmetic.

Ports
-----

===================== ===== === ========= ====================================================
Port                  Width Dir Clock     Meaning
===================== ===== === ========= ====================================================
``clk_core``          1     in            core clock, 1.0 GHz
``rst_core_n``        1     in            core reset, active low, asynchronous at the pin
``clk_ahb``           1     in            register clock, 400 MHz, asynchronous to the core
``rst_ahb_n``         1     in            register reset, active low, asynchronous at the pin
``pix_l_tdata``       32    in  clk_core  left pixels, column 4c in bits 7-0
``pix_l_tvalid``      1     in  clk_core
``pix_l_tlast``       1     in  clk_core  last beat of a row
``pix_l_tuser``       1     in  clk_core  first beat of a frame
``pix_l_tready``      1     out clk_core
``pix_r_*``                     clk_core  right pixels, the same set
``res_tdata``         128   out clk_core  record
``res_tvalid``        1     out clk_core
``res_tlast``         1     out clk_core  last record of a frame (the trailer)
``res_tready``        1     in  clk_core
``ahb_hsel``          1     in  clk_ahb
``ahb_haddr``         12    in  clk_ahb   byte address
``ahb_htrans``        2     in  clk_ahb
``ahb_hwrite``        1     in  clk_ahb
``ahb_hsize``         3     in  clk_ahb
``ahb_hwdata``        32    in  clk_ahb
``ahb_hready``        1     in  clk_ahb
``ahb_hrdata``        32    out clk_ahb
``ahb_hreadyout``     1     out clk_ahb
``ahb_hresp``         1     out clk_ahb   1 for ERROR
``scan_en``           1     in            scan shift enable, 0 in functional mode
``scan_in``           8     in            chain inputs
``scan_out``          8     out           chain outputs, inverted after an odd number of flops
===================== ===== === ========= ====================================================

Every stream input and output is registered at the block edge. The AHB-Lite
address-phase inputs feed the decode directly, and ``ahb_hrdata``,
``ahb_hreadyout`` and ``ahb_hresp`` are registered.

Pixel streams
-------------

A frame is ``FRAME_ROWS`` rows of 256 beats per eye. A beat carries four
pixels of one row, column 4c in bits 7 to 0 and column 4c + 3 in bits 31 to
24. ``tuser`` marks the first beat of a frame and ``tlast`` the last beat of
each row.

The block accepts at most one beat every two cycles on each eye, and the
eyes advance through a frame together. Outside a frame, an
eye whose next beat carries ``tuser`` is held, and any other beat is accepted
and discarded. A frame starts when both eyes present ``tuser``, the
calibration has arrived from the register file, and the previous frame's
trailer has been passed to the result stream. An eye that starts a frame while
the other is in the middle of one waits for the other's next frame start.
Inside a frame the beats of the two eyes are taken in pairs, and the frame
ends after ``FRAME_ROWS`` x 256 pairs.

A frame is abandoned at the first pair in which either beat carries ``tuser``
after the first beat of the frame, has ``tlast`` set on a beat other than the
256th of its row, or has ``tlast`` clear on the 256th. A beat of that pair
that carries ``tuser`` after the first beat stays at the port as the first
beat of the next frame. The other beats of the pair are accepted and
discarded, and the beats that follow are handled as outside a frame, so the
rest of a frame abandoned on a wrong ``tlast`` is discarded up to the next
``tuser``.

An abandoned frame ends with its trailer like any other and counts as a frame
for the frame number and the track IDs. It keeps the candidates found before
the cut, as the specification states under Abandoned frames, and those whose
census rows never arrived are cancelled. A cancelled candidate counts in the
trailer's candidates, is not a drop and is not searched. The next frame starts
from the same state as after a complete frame, so its results are those of
the same frame after any other.

A framing error is counted for each beat of either eye that is accepted and
discarded outside a frame, and once for each abandoned frame, so two eyes
that discard in the same cycle add two. The pair that abandons a frame
counts once, whatever its beats. Framing errors count in
``FRAMING_ERRORS`` and set ``STATUS.FRAMING_ERROR``.

The block may hold both eyes before the second beat of a row (the first is
taken into the port register) while the stereo search still needs the census
rows that the row would overwrite. It never holds a row for the candidate
queue, which drops candidates instead.

Result stream
-------------

Every record is 128 bits. Feature records of a band leave in the order of the
grid column, bands in order, and each frame ends with a trailer record with
``res_tlast`` set, so a frame with no features still sends its trailer.
``res_tvalid`` is held with its data until ``res_tready``.

Feature record:

========== ===== ============================================================
Bits       Field Meaning
========== ===== ============================================================
127-126    kind  2'b01
125-110    id    track ID
109        new   1 when the ID is new
108-99     x     column
98-89      y     row
88-80      disp  disparity in quarter pixels
79-72      score FAST score
71-56      frame frame number, counted from 0 after a core reset
55-48      dist  distance to the nearest unused previous feature in the nine
                 cells, 255 when there was none
47-32      z     Z in 1/4 mm, signed
31-16      y3    Y in 1/4 mm, signed
15-0       x3    X in 1/4 mm, signed
========== ===== ============================================================

Trailer record:

========== ========== =======================================================
Bits       Field      Meaning
========== ========== =======================================================
127-126    kind       2'b10
125-72                zero
71-56      frame      frame number
55-46      features   feature records of the frame
45-31      candidates candidates that entered the queue in the frame
30-15      drops      candidates dropped in the frame, saturating at 65,535
14-0                  zero
========== ========== =======================================================

Registers
---------

The register file is an AHB-Lite slave. A transfer is addressed to it when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at the edge that
ends the address phase. A transfer whose ``ahb_hsize`` is not 3'b010 or whose
address is not word aligned gets a two-cycle ERROR response and changes
nothing. A transfer addressed during a register reset is refused as section
Resets describes. Any other transfer gets OKAY with no wait state. A read of
an address that holds no register returns zero, and a write there or to a
read-only register changes nothing.

======= ================= ====== ============= ======================================
Address Name              Access Reset         Contents
======= ================= ====== ============= ======================================
0x000   ID                RO     0x5354_0100   block identifier
0x004   STATUS            RW1C   0             bit 0 FRAMING_ERROR, other bits zero
0x008   LANES             RO     2             bits 2-0, disparity lanes of the build
                                               (2, or 4 in the four-lane build)
0x010   FAST_THRESHOLD    RW     20            bits 7-0
0x014   MATCH_DISTANCE    RW     12            bits 6-0
0x018   FRAME_ROWS        RW     800           bits 9-0; a write's bits 9-0 are
                                               clamped to 16..800
0x01C   FOCAL             RW     500           bits 15-0, pixels
0x020   BASELINE          RW     1024          bits 15-0, 1/16 mm
0x024   CENTER_X          RW     512           bits 9-0, pixels
0x028   CENTER_Y          RW     400           bits 9-0, pixels
0x040   FRAME_COUNT       RO     0             trailers sent
0x044   CANDIDATE_COUNT   RO     0             candidates taken by the stereo search
0x048   DROP_COUNT        RO     0             candidates dropped
0x04C   LATENCY_MAX       RO     0             bits 7-0, the longest time in cycles
                                               from a candidate's dequeue to its result
0x050   LANE_BUSY         RO     0             cycles in which the lanes evaluated a step
0x054   ENGINE_BUSY       RO     0             cycles from each dequeue until the engine
                                               can take the next candidate, whether or
                                               not one waits
0x058   FEATURE_COUNT     RO     0             feature records sent
0x05C   FRAMING_ERRORS    RO     0             bits 7-0, wrapping
======= ================= ====== ============= ======================================

Bits not listed read as zero. The counters from 0x040 count in ``clk_core``
from a core reset and wrap at 2^32. They are read from a snapshot that the
core sends continuously, so a count reaches the register file within 40
``clk_core`` cycles and 10 ``clk_ahb`` cycles of the event.

``STATUS.FRAMING_ERROR`` is set when a snapshot's ``FRAMING_ERRORS`` differs
from the one before it, and cleared by writing 1. When a new difference
arrives in the cycle of the write, the bit stays set.

The average interval between candidates is ``ENGINE_BUSY`` /
``CANDIDATE_COUNT`` and the average lane time per candidate is ``LANE_BUSY``
/ ``CANDIDATE_COUNT``, which is 256 / ``LANES``.

Calibration
-----------

Writes to the registers 0x010 to 0x028 reach the core within 40 ``clk_core``
cycles and 10 ``clk_ahb`` cycles, and the core takes them at the next frame
start, so a frame is always processed with one set of values.

Resets
------

Each reset acts two cycles of its own clock after the pin falls, and lasts
until two cycles after it rises.

A core reset (``rst_core_n`` alone) clears the core: a frame in progress is
lost without a trailer, ``pix_l_tready``, ``pix_r_tready`` and ``res_tvalid``
are low, the counters, frame number and track IDs restart from zero, and the
feature table is cleared. After the reset the pixel ports stay not ready until
a calibration copy has arrived from the register file. The register file goes
on answering, with the counters frozen at the last snapshot until the core
sends a new one. The core reset is asserted in the ``clk_core`` cycles from
the second edge after the pin falls to the second edge after it rises, and
``pix_l_tready``, ``pix_r_tready`` and ``res_tvalid`` are low in those cycles.

A register reset (``rst_ahb_n`` alone) returns the registers to their reset
values and clears ``STATUS``. The core keeps its last calibration copy during
the reset and receives the reset values after it, so firmware always reads
the values that the core uses.

The register reset is asserted in the ``clk_ahb`` cycles from the second edge
after the pin falls to the second edge after it rises. While no transfer is
addressed to the block, ``ahb_hreadyout`` stays high and ``ahb_hresp`` OKAY
through these cycles. A transfer whose address phase falls in one of them is
refused and changes nothing, whatever its address, direction or size. Its data
phase holds ``ahb_hreadyout`` low with OKAY through the rest of the reset and
the first cycle after it, and then ends with the two-cycle ERROR response.
Because the refused transfer holds ``ahb_hready`` low, it is the only one
addressed to the block in that reset. A transfer addressed in the last cycle
before the reset is asserted is performed, and a write there is then
overwritten with the reset value. A transfer addressed in the first cycle
after the reset is performed as usual.

No port accepts a transfer while the logic behind it is in reset.

Requests that meet
------------------

======================================== ==================================================
Case                                     Outcome
======================================== ==================================================
A write, then a read of the same          the read returns the written value
register in the next cycle
Reads of two registers in consecutive     each returns its own register
cycles
Calibration written while a frame runs    the frame finishes with the old values, and the
                                          new ones apply from a later frame start
A drop and a status read together         the read returns the last snapshot, and the drop
                                          shows within the snapshot delay
A write of 1 to ``STATUS.FRAMING_ERROR``  the bit stays set
as a new error arrives
Result back-pressure while a band closes  the band close waits, no record is lost, new
                                          candidates wait in the queue, and pixel input
                                          stalls once the search needs the census rows
                                          that the next row would overwrite
Two eyes at different frame positions     the eye ahead is held at its frame start, the
                                          other discards beats up to its own
Both cameras restart in the middle of a   the frame is abandoned and sends its trailer,
frame (``tuser`` on both eyes)            then the two beats with ``tuser`` start the next
                                          frame
A wrong ``tlast`` on one eye              the frame is abandoned and sends its trailer,
                                          and both eyes discard beats up to their next
                                          ``tuser``
A register transfer and a register reset  performed when addressed before the reset is
                                          asserted, refused with ERROR when addressed while
                                          it is asserted, performed when addressed after it
======================================== ==================================================
