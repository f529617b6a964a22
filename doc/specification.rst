Stereo tracker specification
============================

The stereo tracker takes two rectified 8-bit camera streams, finds corners in
the left image, matches each corner against the right image by census Hamming
cost over 128 disparities, checks the match right to left, triangulates it to
a 16-bit fixed-point 3D point and keeps the best feature of each grid cell from
frame to frame with a track ID. It is one flat block, ``stereo_tracker``, on
ASAP7, closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Two copies
sit in the SoC, one per tracking-camera pair.

What the block shows at its ports and registers is in the interface
specification (``doc/interface.rst``). This document describes the units, the
arithmetic that the reference model (``model/``) reproduces bit for bit, the
memories, clocks, floorplan and budgets.

Image and frame
---------------

An image is 1,024 columns wide. The height is ``FRAME_ROWS`` rows (800 by
default, 16 to 800), so that a frame is ``FRAME_ROWS`` x 256 beats per eye.
Pixel coordinates are (x, y) with x the column from the left and y the row
from the top. Rows of a frame are numbered from 0. A pixel outside the image
does not exist. Where a formula below reads one, its contribution is stated.

Corners are taken only where the 5x5 census window of the search lies inside
the image: rows 5 to ``FRAME_ROWS`` - 6 and columns 5 to 1018. No candidate
therefore waits on a row that never comes.

Arithmetic
----------

Census
~~~~~~

The census of pixel p at (x, y) has 32 bits. Its sample points are the 24
points of the square ring at distance 3 and the 8 points of the ring at
distance 1, taken in raster order (dy from -3 to 3, and within a row dx from
-3 to 3). Bit i is set when the i-th sample point exists and its value is
strictly less than p. The order of the offsets (dx, dy) is:

=====  =========================================================================
Bits   Offsets
=====  =========================================================================
0-6    (-3,-3) (-2,-3) (-1,-3) (0,-3) (1,-3) (2,-3) (3,-3)
7-8    (-3,-2) (3,-2)
9-13   (-3,-1) (-1,-1) (0,-1) (1,-1) (3,-1)
14-17  (-3,0) (-1,0) (1,0) (3,0)
18-22  (-3,1) (-1,1) (0,1) (1,1) (3,1)
23-24  (-3,2) (3,2)
25-31  (-3,3) (-2,3) (-1,3) (0,3) (1,3) (2,3) (3,3)
=====  =========================================================================

Census values are computed for rows 3 to ``FRAME_ROWS`` - 4 and all 1,024
columns. Only columns 3 to 1,020 have all 32 sample points, and no other
column enters a cost that the search can select (see Matching cost).

FAST score
~~~~~~~~~~

The segment test uses threshold t (``FAST_THRESHOLD``) and the 16 points
c0 to c15 of the radius-3 circle, in this order of (dx, dy):

(0,-3) (1,-3) (2,-2) (3,-1) (3,0) (3,1) (2,2) (1,3) (0,3) (-1,3) (-2,2)
(-3,1) (-3,0) (-3,-1) (-2,-2) (-1,-3)

A point is brighter when ci > p + t and darker when ci < p - t, in full
integer arithmetic. The pixel is a corner when at least 9 cyclically
contiguous points are all brighter, or all darker. The score of a corner is
min(255, E >> 2), where E is the sum over all 16 points of
max(0, \|ci - p\| - t). Since every corner has at least nine points with an
excess of at least 1, every corner scores at least 2. A pixel that is not a
corner, or whose 7x7 window leaves the image (x < 3, x > 1020, y < 3,
y > ``FRAME_ROWS`` - 4), scores 0.

Non-maximum suppression
~~~~~~~~~~~~~~~~~~~~~~~

Pixel (x, y) is a candidate when it lies in the candidate region, its score s
is above zero, s is strictly greater than the scores at (x-1, y-1), (x, y-1),
(x+1, y-1) and (x-1, y), and s is at least the scores at (x+1, y), (x-1, y+1),
(x, y+1) and (x+1, y+1). Of two equal neighbours the first in raster order is
kept. Candidates are produced in raster order.

Candidate queue
~~~~~~~~~~~~~~~

Candidates enter a 128-entry queue in raster order. A candidate is dropped
when the queue is full or when 16,384 candidates of the frame have already
entered it. Dropped candidates are counted per frame and in ``DROP_COUNT``.

Whether the queue is full can depend on how fast the engine empties it. When
a candidate of row y arrives, the ring stall has removed every candidate of
rows up to y - 3, and no candidate of rows y - 1 and y can have been
dequeued, because census row y + 1 is completed only by the flush of the row
being taken. A candidate in columns 1,008 and above can arrive after that
flush and may find one candidate of row y - 1 gone. With E(r) the candidates
of row r that entered before it, the candidate therefore finds at least
E(y - 1) + E(y), less one in those columns when E(y - 1) > 0, and at most
E(y - 2) + E(y - 1) + E(y) entries. It is dropped when the lower figure is 128
and enters when the upper one is below 128. Otherwise the outcome depends on
the engine's timing, and the reference model reports the case instead of
predicting it.

Matching cost
~~~~~~~~~~~~~

Let L(x, y) and R(x, y) be the left and right census. For a candidate at
(x, y) the left-to-right cost of disparity d (0 to 127) is

    C(d) = sum over i, j in -2..2 of popcount(L(x+i, y+j) xor R(x+i-d, y+j))

which lies between 0 and 800 (10 bits). A disparity is outside when its
window leaves census columns 3 to 1,020, which is when x - d - 2 < 3. The cost
of an outside disparity is 1,023 (all ones in 10 bits), above any real cost,
so it never wins. Without this rule a window beyond the image edge, or over
the partial census of the three edge columns, could cost little against a
flat region and give a false but consistent match. Since
candidates lie in columns 5 to 1,018, d = 0 is always inside.

The search takes d_lr, the d of the lowest cost. On equal cost the smaller
disparity wins. The hardware applies this rule twice, in the lane minimum
within a step and in the running best cost across steps, and both give the
same d_lr.

The right-to-left search starts from the right pixel x_r = x - d_lr:

    C'(e) = sum over i, j in -2..2 of popcount(R(x_r+i, y+j) xor L(x_r+i+e, y+j))

for e from 0 to 127, and takes d_rl, the e of the lowest cost, with the same
tie rule. Here e is outside when x_r + e + 2 > 1,020, and C'(e) is then
1,023. Because d_lr <= x - 5, x_r is at least 5, so e = 0 is always inside
and the window never leaves column 3. The match is consistent when
\|d_lr - d_rl\| <= 1.

Sub-pixel fit
~~~~~~~~~~~~~

With c0 = C(d_lr - 1), c1 = C(d_lr) and c2 = C(d_lr + 1), n = c0 - c2 and
m = c0 - 2 c1 + c2, the quarter-pixel offset q is 0 when d_lr is 0 or 127,
when d_lr + 1 is outside (c2 is then 1,023), or when m is 0. Otherwise, since
\|n\| <= m, q = sign(n) x k where k is 2 when 4 \|n\| >= 3 m, 1 when
4 \|n\| >= m, and 0 otherwise (round half away from zero of 2n/m). The
disparity in quarter pixels is dq = 4 d_lr + q (9 bits).

A stereo result is valid when the match is consistent and dq is at least 1.

Descriptor
~~~~~~~~~~

The descriptor of a candidate is the 64-bit value {L(x, y), L(x+1, y)}, with
L(x, y) in bits 63 to 32. The distance between two descriptors is the
popcount of their exclusive or (0 to 64).

Grid and tracking
~~~~~~~~~~~~~~~~~

The image is divided into 32 x 16 cells of 32 columns by 50 rows. Cell
k = 32 gy + gx, with gx = x / 32 and gy = y / 50. A band is one row of cells.

For each valid stereo result the tracker keeps, in cell k of the current
frame, the result with the highest score. On an equal score the earlier
result stays.

A band closes when a result of a later band arrives or the frame ends. The
cells of the band are then taken in order of gx. For each kept feature the
tracker searches the previous frame's kept features in the nine cells
(gx + a, gy + b) for b and a in -1, 0, 1 (b in the outer loop), skipping cells
outside the grid and previous features that are already used. The nearest
descriptor wins, and on an equal distance the first in that order. If the
nearest distance is at most ``MATCH_DISTANCE`` the feature takes that
feature's track ID, and the previous feature is used from then on. Otherwise
it takes the next new ID, from a 16-bit counter that starts at 0 after a core
reset and wraps. The tracker then emits the feature's record and stores its
ID for the next frame. The record's distance is that of the nearest previous
feature that was not used, or 255 when there was none.

Features are therefore matched in the order of their records, band by band
and in order of gx within a band. Of two features that find the same previous
feature nearest, the first in that order takes its ID, even when the second is
nearer, and the second falls back to its nearest unused previous feature or a
new ID. A previous cell is a neighbour of current cells in up to three bands,
so a previous feature stays used until the end of the frame. Each track ID is
thus carried by at most one feature of a frame. A new ID can only equal a
carried one after the counter has wrapped onto a track that has lived through
65,536 new IDs.

Triangulation
~~~~~~~~~~~~~

Calibration gives the baseline B (``BASELINE``, in 1/16 mm), the focal length
f (``FOCAL``, in pixels) and the principal point (``CENTER_X``,
``CENTER_Y``, in pixels). For a feature with quarter-pixel disparity dq:

    r = floor(B x 4096 / dq)                      (unsigned, 28 bits)

    X = sat16((x - CENTER_X) x r >>> 12)

    Y = sat16((y - CENTER_Y) x r >>> 12)

    Z = sat16(f x r >>> 12)

where >>> is an arithmetic shift (rounding toward minus infinity) and sat16
saturates to -32,768 and 32,767. X, Y and Z are in units of 1/4 mm, so r x 2^-12
is the true B/d in units of 1/4 mm per pixel. The range is +-8.19 m.

Data flow and units
-------------------

Pixels enter from the west, stereo matching sits in the middle under the
thermal sensor keep-out, and tracked features leave to the east. Every unit
runs on ``clk_core`` but the register file.

=================== ============================ ================================================
Unit                Memories                     Work
=================== ============================ ================================================
pix_ingress (x2)                                 AXI4-Stream slave, port register, ready gating
row_align                                        frame start of both eyes, beat pairing, row and
                                                 column counters, framing errors, ring stall
line_buffer (x2)    3 x 256x64 per eye           six previous rows, two rows per word
census_7x7 (x2)                                  four census values per beat
census_ring (x2)    6 x 256x128 per eye          one census row per macro, registered read data
fast_corner                                      four segment tests and scores per beat
corner_nms          1 x 256x64                   two stored score rows, 3x3 suppression
candidate_queue                                  128 entries, frame cap, drops, frame-end token
disparity_engine                                 ring reads, row rotation, windows, lane minimum,
                                                 running best cost, sub-pixel fit, consistency
disparity_lane                                   25 Hamming units and a 25-input adder tree,
                                                 one per lane
cost_compare                                     10-bit compare and select
feature_tracker     4 x 256x128                  best feature per cell, descriptor match, IDs
triangulate                                      reciprocal of the disparity and three products
result_egress                                    128-bit record stream with a skid buffer
ahb_regs                                         AHB-Lite slave, calibration, status, counters
=================== ============================ ================================================

Every macro, clock gate and synchronizer is instantiated only through the
wrappers ``sram_256x64``, ``sram_256x128``, ``clock_gate``, ``sync_2ff``,
``reset_sync`` and ``cdc_handshake``.

Front end
~~~~~~~~~

Each ``pix_ingress`` registers its stream at the block edge and passes beats
to ``row_align``. ``row_align`` pairs the eyes beat by beat, so both eyes
enter every row together, and passes at most one beat pair every two cycles,
because the line buffers are single-port and each beat costs a read and a
write of the same word. That is 20 times the camera rate (1,024 x 800 x 120 /
4 = 24.6 million beats per second per eye).

Outside a frame, an eye whose next beat carries ``tuser`` waits, and an eye
whose next beat does not is discarded beat by beat. A frame starts when both
eyes present ``tuser`` and the previous frame has fully left the tracker. The
frame then takes ``FRAME_ROWS`` x 256 beat pairs unless a pair with a wrong
``tuser`` or ``tlast`` abandons it (interface specification, Pixel streams).
The calibration working copy is taken at each frame start, so a frame is
processed with one set of values.

After the last beat of each row ``row_align`` issues one flush beat, which
lets the census, corner and suppression pipelines finish the row's last
column group without pixels from the next row.

``line_buffer`` keeps the six previous pixel rows in three 256x64 macros, two
rows per word (4 pixels x 8 bits x 2 rows). Row y lives in macro (y / 2) mod 3,
in the low half when y is even. Each beat reads word c of all three macros and
writes the new pixels over row y - 6 in the macro that held it, keeping the
other half. It passes on a 7-row by 4-column block per beat.

``census_7x7`` keeps a 7 x 9 pixel window that moves two columns a cycle,
and the left eye's window also feeds ``fast_corner``, so the compares are
shared between the two cycles of a beat. When beat c of pixel row p arrives,
they produce the census and scores of row p - 3 for columns 4c - 4 to
4c - 1. Census words go to ``census_ring`` (row r in
macro r mod 6, word c holding columns 4c to 4c + 3, column 4c in bits 31 to
0). ``corner_nms`` keeps two score rows in one 256x64 macro and emits the
candidates of score row p - 4, at most two per beat.

Candidate timing and the ring stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate of row y is found while pixel row y + 4 arrives. Its window needs
census rows y - 2 to y + 2, and census row y + 2 is complete at the end of
pixel row y + 5 (with its flush beat). Census row y + 4, written during pixel
row y + 7, overwrites census row y - 2 in the same macro. Every candidate
therefore waits through one more row, and must be finished before pixel row
y + 7 starts. The queue holds two whole rows and part of a third. At 128
entries it keeps every candidate up to about 40 per row in every row, twice
the average of a frame at its cap (16,384 over 800 rows). Because of the
stall, every queued candidate lies between row p - 7 and row p - 4, so an
entry holds only its row modulo 4 with the column and score, and the full row
is rebuilt at the head from the current pixel row.

``row_align`` holds the first beat of pixel row p while the queue head or the
candidate in the engine has a row of p - 7 or less. The queue never stalls
ingress: a candidate that finds the queue full is dropped, since a full queue
would otherwise wait on rows that cannot arrive.

Abandoned frames
~~~~~~~~~~~~~~~~

``row_align`` abandons a frame in place of taking the faulty beat pair, and
then issues a cut flush. The cut flush is a flush beat that writes no census
word, finds no corner and carries the frame end, so the census and score
windows are left as at the end of any row. The row counters and the row floor
keep their values, because the queue rebuilds the rows of its entries from
them. The frame end then reaches the queue behind every candidate found
before the cut.

Suppression decides columns 4b - 2 to 4b + 1 of score row p - 4 from block b
of row p - 3, so a candidate at (x, y) is found once the beat holding pixel
(x + 6, y + 4) has been taken. A frame abandoned after 256 r + k beat pairs
(k from 0 to 255) therefore has the candidates of rows up to r - 5 and those
of row r - 4 with (x + 6) / 4 < k. Its census rows are complete up to r - 4,
so only candidates of rows up to r - 6 can be searched. They are the first in
the queue, and the engine searches them as usual. Once the frame end has
arrived, the queue cancels a head candidate whose census rows are not
complete, together with every entry behind it, and presents the frame-end
token. The candidate in the engine has complete rows, because it was
dequeued, and finishes. Nothing is written to the rings until the next frame
starts, which waits for the trailer.

The next frame finds no state of the abandoned one that it uses. Its census
and score rows are written before they are read, as in any frame, the queue
is empty, the frame counts restart at the token, and the tracker has closed
its band and sent the trailer.

Disparity engine
~~~~~~~~~~~~~~~~

The engine has ``LANES`` disparity lanes, a parameter of ``stereo_tracker``
that is passed to ``disparity_engine``. A0 is built at two lanes, and the
four-lane engine is kept and simulated against the same cases. Three lanes
are not supported, because a step of three columns meets the four-column ring
words at a new offset every step. No result depends on ``LANES``, and the
register ``LANES`` reads the value of the build.

A search step shifts the search window by ``LANES`` columns, and lane j of
step s evaluates disparity ``LANES`` x s + j, so a search takes 128 /
``LANES`` steps. Words are read one 128-bit word (four census values) from
each of the five window rows, 640 bits, through a 6-to-5 row rotation and an
eye select. The cost is a sum over rows, so the rotation only has to select
the five macros of the window, in any order, and the macro that is not read
takes the sixth slot. The 800-bit reference window is broadcast to all lanes.
Each lane holds 25 Hamming units of 32 bits and a 25-input adder tree giving
a 10-bit cost.

The search window holds three words of each row, the newest in columns 0 to
3. In every step a four-way select takes ``LANES`` + 5 columns from an offset
a of 0 to 3, and lane j takes the five columns from a + ``LANES`` - j. With
v = x + 6 - ``LANES``, the left-to-right search reads its words downward from
word v / 4 (rounded down). The first two fill the window, the third enters for
the first step, and the first offset is v mod 4. At four lanes every step
reads the next word, so the offset stays the same through the search. At two
lanes a step lowers the offset by two, modulo 4, and reads the next word only
when the offset wraps to 2 or 3, which is every second step. The reference
window is taken from word (x + 2) / 4 and the word below it at offset
(x + 2) mod 4, in the cycle when the second of them enters. In the
right-to-left search the words are read in rising order and the left-ring
words enter the window column-reversed, so the same offsets hold on mirrored
columns and the lanes keep their slices.

The lane minimum takes the lowest cost of the step, and the running best-cost
loop keeps the lowest cost over the search with its disparity and the costs of
its two neighbours, which the sub-pixel fit needs. Both use ``cost_compare``
instances, each with the cost of the smaller disparity as ``low_cost`` and
its own ``tie_carry`` net, so that on equal cost the smaller disparity wins
in the lane minimum and in the best-cost loop alike.

========= ==================================================== ============
Lanes     Lane minimum                                         Levels
========= ==================================================== ============
2         ``u_lane_min_0`` compares lanes 0 and 1              1
4         ``u_lane_min_0`` compares lanes 0 and 1,             2
          ``u_lane_min_1`` lanes 2 and 3, ``u_lane_min_2``
          the two pair winners
========= ==================================================== ============

Each level is registered. ``u_best_cost`` compares the best cost so far with
the step's winner in a one-cycle 10-bit compare and select. A winner in lane
0 takes its lower neighbour from the highest lane of the previous step, and a
winner in the highest lane takes its upper neighbour from lane 0 of the next
step, one cycle later in the best-cost loop.

Outside disparities are forced to 1,023 in the lane cost register, ahead of
the lane minimum and outside the best-cost loop. A cycle after the dequeue
the engine registers the highest inside disparity of the left-to-right search,
min(127, x - 5), and min(127, 1,018 - x). The right-to-left limit is
min(127, 1,018 - x + d_lr). The limit of the current search is loaded into a
counter at its first step and lowered by ``LANES`` at every step, one stage
ahead of the lane cost, so the outside lanes of a step are decoded from a few
bits of the counter rather than from a wide compare in the lane path. The fit
takes q = 0 when its upper neighbour cost is 1,023.

A candidate runs a left-to-right search followed by a right-to-left search
from the right pixel at the best disparity. The right-to-left reference needs
two words from each right-ring macro, whose ports any left-to-right search
uses, so candidates are searched one after the other. A candidate is dequeued
when its census rows are complete, the left ring is free and the tracker has
room for its result, so back-pressure on the result stream holds candidates in
the queue and never inside the latency window. The next candidate is dequeued
in the cycle when the previous one hands its result over, so its fetch
overlaps the previous drain.

================================================================ ======= =======
Step                                                             4 lanes 2 lanes
================================================================ ======= =======
Dequeue, left reference fetch (two reads per macro), right         5       5
prefetch
Left-to-right search                                              32      64
Pipeline drain to the final best cost                              8       7
Right reference fetch and left prefetch                            4       4
Right-to-left search                                              32      64
Pipeline drain                                                     8       7
Sub-pixel fit and consistency check                                4       4
Latency from the dequeue to the result                            93     155
Latency limit                                                    112     176
Dequeue interval                                                  82     145
================================================================ ======= =======

The drain is one cycle shorter at two lanes because the lane minimum has one
level. The requirement of 112 cycles is stated at four lanes, where the lanes
take 64 of them. The same 48 cycles beyond the lanes' own time bound the
latency at any lane count, so the limit is 256 / ``LANES`` + 48, which is 176
at two lanes. A candidate keeps the lanes busy for 256 / ``LANES`` cycles. At
two lanes a full frame with 16,384 candidates takes about 16,384 x 145 +
204,800 x 2 = 2.79 million cycles, so the block sustains about 360 frames per
second against the required 120 (about 570 at four lanes). A dequeue interval
equal to the lane time would need the right-to-left reference of one
candidate while the next candidate's left-to-right search holds every
right-ring port, which no schedule of single-port rings meets within the
latency without about 4,000 more flops of window history.

Back end
~~~~~~~~

``feature_tracker`` keeps two frames of 512 entries of 128 bits in four
256x128 macros. Frame n uses macros 2 (n mod 2) and 2 (n mod 2) + 1, cell k
at macro k / 256 of that pair and address k mod 256. An open entry holds the
valid bit, score, descriptor, disparity and the position within the cell; a
closed entry holds the valid bit, descriptor and track ID. After a core reset
both halves are cleared, and after each frame's trailer the half of the next
frame is cleared (256 cycles). Band close reads up to nine previous entries a
cell through the two macros of the other half.

A previous entry is marked used by clearing it. In the cycle after a feature's
closed entry is written with a carried ID, the tracker writes zero over the
previous entry that gave the ID, so later searches of the frame find it
invalid. The write goes to the other half, whose macros are idle in that
cycle, and that half is the one cleared after the frame's trailer, so the
marks never reach a later frame. The extra cycle per carried ID lengthens a
cell's close from 16 to 17 cycles, well inside the time that triangulation
takes per record.

``triangulate`` computes each feature's point as the record passes from the
tracker to egress, with a 28-cycle divider and one shift-and-add multiplier
used three times, about 87 cycles a record. A band close with 32 features
therefore takes about 3,300 cycles, against at least 25,600 cycles of input a
band, and the engine waits for room in the tracker meanwhile, so neither is on
a critical path and no candidate's latency grows. ``result_egress``
registers the stream at the block edge with a two-entry skid buffer.

Memories
--------

====================== ======== =========== ====================================================
Use                    Macro    Count       Word
====================== ======== =========== ====================================================
Line buffer, per eye   256x64   3           pixels 4c to 4c+3 of two rows, even row in bits 31-0
Census ring, per eye   256x128  6           census of columns 4c to 4c+3, column 4c in bits 31-0
Corner scores          256x64   1           scores of columns 4c to 4c+3 of the two last rows
Feature table          256x128  4           one cell of one frame
====================== ======== =========== ====================================================

The macros are ``fakeram_256x64`` (16.72 x 42 um) and ``fakeram_256x128``
(16.72 x 84 um) of the ASAP7 platform, 7 x 702 um2 and 16 x 1,404 um2 =
27,390 um2. They are single-port with a one-cycle read and read-before-write.
Their views are typical-only, so every figure that rests on them is an
estimate.

Clocks and resets
-----------------

``clk_core`` (1.0 ns) clocks about 13,600 flops and all 23 macros at two lanes.
``clk_ahb`` (2.5 ns) clocks the register file, about 440 flops, and is
asynchronous to ``clk_core``. In scan shift both run at 10 ns.

Each unit's registers sit behind a ``clock_gate`` (an ICG cell with its test
enable on ``scan_en``) enabled while the unit has work. The macros are
clocked by the free-running ``clk_core``, as synthesized, and keep that clock
through a buffer of their own. The core tree targets 30 ps of skew among flops
and at most 300 ps of insertion delay at the slow corner, with its trunk on M5
and M6, and ``clk_ahb`` is held to the same figures.

The tree is built by structure in the pre-tree hook, and every register sits
at the same depth below its clock pin:

====================== =============================================================
Level                  Cells
====================== =============================================================
Root                   a BUFx24 beside the clock pin, so that the port's driving cell
                       charges only a few micrometres of wire
Trunk                  a centre buffer, then levels that each halve the gates twice at
                       the median of the longer side, one buffer at the middle of each
                       quarter, until a buffer drives at most 20 gates
Gate                   the unit's clock gate or one of its clones; a buffer in place of
                       a gate for free-running registers and spare flops; a buffer of
                       its own for each macro clock pin
Leaf                   a buffer for at most 20 flops within 24 um
====================== =============================================================

A gate whose flops span more than 160 flops or 50 um (width plus height) is
cloned by place. Each clone takes the gate's clock, enable and test enable,
and stands at the middle of its cluster, so the clones are enables of the same
function, which the sign-off equivalence check accepts. Leaf buffers and gates
are sized to their load (one step of the buffer or gate sizes for every four
flops of a leaf or four leaves of a gate). Spare flops join the free-running
cluster nearest them, so they arrive with their neighbours in both modes. A
clone of a gate with its enable tied high would also serve them, but OpenSTA
passes no rising edge through a clock gate whose enable is held at 1, so the
flow would leave those flops untimed.

The ``clk_core`` pin sits on the south edge where a row of cells reaches it,
in the channel between two right-eye ring macros whose middle lies nearest
47% of the core width, the centre of the register clock pins (x = 148.927 um
on the 349.434 um die).

The macros need 50 ps of hold on every input, 55 ps with the 10% derate of a
typical-only view. Their clock pins lead the flops that launch into them, so
hold is met by arrival. A macro clock buffer stands at the depth of the gates,
a gate and a leaf above the flops. The lead lies in one window at the fast
corner for all 23 macros. Its lower end is the hold requirement less the
fastest launch: 55 ps of hold and 8 ps of hold uncertainty, less about 38 ps
of clock-to-output and wire from an SDFHx1 beside the macro, plus about 5 ps of
on-chip variation on the clock and data paths, which is about 30 ps. Its upper
end comes from the slow corner, where the lead costs about 1.8 times as much on
the flop-to-macro paths, which are budgeted 65 ps for it, so about 36 ps. All
of these figures rest on the typical-only macro views and are estimates.

Clock pins must see at most 60 ps of slew at the typical corner. A leaf net
whose driver and flops span more than 45 um (half perimeter) is split by a
copy of its buffer on the same input net. Chains are stitched again by leaf
after the tree and before hold repair.

The flow aims past the sign-off bars so that a rebuild lands on the same
side: hold at least +3 ps at every corner and mode, every clock pin at most
57 ps of slew, every port register at least 3 ps inside its skew bar, and
setup at least +10 ps at the slow corner. Rebuilds of one commit from equal
inputs differed by up to 0.9 ps in the worst hold and 1.5 ps in the worst
clock slew (runs r24, r25 and r28, and the clean rebuild of release 1.0's
commit), so the margin is twice the largest spread seen. The post-route ECO
aims at +10 ps of hold: the 3 ps of the aim, and up to 4.7 ps by which its
own timing read above the sign-off's (run r31: 1.5 ps; run r35: an input
port's path at +5.0 ps in the ECO and +0.3 ps at sign-off), rounded up.
Global routing repairs signal slew to 70% of the 320 ps limit, since its
estimate read a 118 um net at 285 ps that read 382 ps once routed and
extracted (run r35). The ECO measures each port register from the mean clock
arrival at all registers of that clock, as the sign-off does, and moves a
register further than 44 ps (``clk_core``) or 119 ps (``clk_ahb``) from it by
the threshold flavour of its own clock driver: the 3 ps of the aim, and 3 ps
because the ECO reads late arrivals where the sign-off reads the middle of
early and late ones (run r33: 52.1 ps against 48.3 ps).

Each reset is synchronized in its own domain by ``reset_sync`` and acts
synchronously, because ASAP7 scan flops have no asynchronous reset. A reset of
one domain alone leaves the other running. ``ahb_regs`` marks a transfer
addressed during its reset in a flop that the reset does not clear, holds the
data phase until the reset ends and then answers ERROR, as the interface
specification gives in its section Resets. Calibration moves from ``clk_ahb``
to ``clk_core``, and status snapshots move back, through ``cdc_handshake``, a
four-phase request and acknowledge through ``sync_2ff`` that qualifies held
data and captures only on a rising request. Both channels cycle continuously,
so a reset of either side is followed by a fresh transfer within about 20
cycles. Each crossing path is bounded by 1.0 ns.

Scan
----

Flops are swapped to SDFH scan flops after floorplanning and stitched by
location after global placement into eight chains. Chains 0 to 6 run on
``clk_core``, balanced within 5% of each other, and chain 7 holds the
``clk_ahb`` flops. No chain ends on a synchronizer's first stage. SDFH has
only QN, so chains invert. Every scan port (``scan_en``, ``scan_in``,
``scan_out``) has a buffer of its own placed beside its pin, so that hold
repair can add delay between the port and the first flop of a chain. In
``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1. In ``func``
it is held at 0.

Floorplan
---------

The core is a rectangle of 1.4:1 in which cells, taps and macros take 46% on
the routed block, and the die adds a margin of 3.24 um on each side. The
floorplan computes the outline from the synthesized netlist. Every flop is
counted as a scan flop, and the cells that later stages add are counted at the
rates that the routed four-lane block (run r11) showed over its scan netlist.

=============== ================================================ ========== ==============================
Cells           Routed four-lane block                           Area, um2  Counted as
=============== ================================================ ========== ==============================
Scan netlist    76,939 synthesized cells with 16,404 flops          12,480  the netlist
Repair, net     3,648 buffers of timing-driven placement, 275           32  0.26% of the scan netlist
                port buffers, 210 repair buffers, 416 resized
                cells and 150 tie cells add 386 um2, and
                placement removes 4,841 synthesis buffers of
                354 um2
Clock tree      1,888 buffers, inverters and dummy loads               357  0.02178 um2 per flop
Hold buffers    4,066 buffers                                          297  0.01809 um2 per flop
Spare groups    108 groups of 14 cells                                 198  1.837 um2 per group, one
                                                                            group per 30 um square
Taps            13,967 taps                                            407  0.444% of the core
Macros          23 macros                                           27,387  their area
Total           in a core of 91,763 um2, 44.85%                     41,159
=============== ================================================ ========== ==============================

The four-lane outline had been sized for 4,000 hold buffers, 450 clock
buffers and 10% of repair. The hold buffers came close (297 um2 against
292), but the tree took 357 um2 against 118, and the buffers that placement
removes almost cancelled the repair, so cells and taps came to 13,772 um2
instead of 14,847 and the routed block ended at 44.85%.

With the rates above the netlists give the following outlines. The core
height is kept 1.08 um off a multiple of 2.16 um, which puts the M4 pins of
macros flush with the north and south edges on their tracks, and the width is
a whole number of sites, so the planned figure can lie a few tenths of a point
from 46%.

====================== ====================== ======================
Item                   Four lanes             Two lanes
====================== ====================== ======================
Synthesized cells      76,939 (11,284 um2)    63,039 (9,173 um2)
Flops                  16,404                 14,021
Spare groups           96                     88
Planned cells and taps 13,737 um2             11,317 um2
Core                   353.808 x 251.640 um   343.224 x 245.160 um
Die                    360.288 x 258.120 um   349.704 x 251.640 um
Die area               92,998 um2             88,000 um2
Planned utilization    46.2%                  46.0%
====================== ====================== ======================

The floorplan check holds the routed block to 46% within one point. The
placed block lacks the tree and the hold buffers, so the check adds
0.0399 um2 for each of its scan flops and holds the sum to the same band.

Zones are given for a core of 334 x 238 um and scale with the outline.

=============== ======================== ====================================================
Zone            Position (x, y, um)      Contents
=============== ======================== ====================================================
Front end       x 0 to 115               ingress at the west edge, then per eye two columns of
                                         at most two 256x64 macros facing a shared channel with
                                         the census logic, left eye in the north half below the
                                         register zone, right eye in the south half
Registers       x 30 to 115, y > 212     ``ahb_regs``, AHB-Lite pins, ``clk_ahb``
Census rings    x 120 to 255             left rings along the north edge, right rings along the
                                         south edge, each as three mirrored pairs facing a
                                         channel of at least 10 um
Lane band       x 120 to 265, y 88-150   rotation, windows, half of the lanes west and half east
                                         of the keep-out
Back end        x 265 to 334             feature table pairs in the north-east and south-east
                                         corners, tracker and triangulation between them, egress
                                         at the east edge
=============== ======================== ====================================================

The keep-out is a 24 um square centred at 60% of the width and 45% of the
height of the die, about (209.8, 113.2) in the two-lane die, with a 2 um halo,
rounded out to whole sites and rows. The 28 um square holds no cells
and no wires or supply shapes on M1 to M4. Macros use R0, MX, MY or R180,
chosen so that each macro's read-data pins lie nearest the logic that takes
them, and sit flush with a core edge where they touch one.

Power grid
----------

Signals use M2 to M7. The grid keeps the stock M1 and M2 rails and the M5 and
M6 straps on a 5.4 um pitch, and adds M7, M8 and M9 straps that carry only
supply. It is fed at points on M9 on a 40 um pitch, which stand for the SoC
grid's via stacks. The static drop limit is 2% per rail at the typical corner,
with 2.0 mW per 256x128 and 1.2 mW per 256x64 macro added to each macro's own
power.

In run r11 the block drew 139.3 mW over the workload. The 23 macros took
105.4 mW of it (65.0 mW from the fakeram views at 1 GHz and the 40.4 mW added
for them), and the logic and clock 33.9 mW. The drop is therefore largest
beside the census ring macros, and worst in the narrow channels between them,
whose rails end at the macro halos and which the regular pitch gives one tied
strap pair or none.

The grid script finds the channels and the lane band from the macro
placement, so that it serves any outline and lane count:

- A macro channel is a gap between the facing edges of two macros, with no
  macro between them, that is narrower than the 21.6 um M7 pitch and has
  rows. Each one gets M5 and M6 strap pairs of its own at half the regular
  pitch between the macro halos, tied to its rails, and a channel that runs
  north to south gets an M7 pair down its middle. The four-lane floorplan has
  six such channels between the census rings and two between the feature
  tables. The wider gaps of the front end are covered by the regular pitch.
- The lane band is the gap between the north and south rows of census ring
  macros. M7, M8 and M9 each have a second set of pairs half a pitch off the
  first over it.

======= ============ =========== ==========================
Layer   Width (um)   Pitch (um)  Extra pairs
======= ============ =========== ==========================
M1, M2  0.018        0.54        none (rails)
M5      0.12         5.4         channels
M6      0.288        5.4         channels
M7      0.544        21.6        lane band, channel centres
M8      2.0          16.2        lane band
M9      2.0          16.2        lane band
======= ============ =========== ==========================

M8 and M9 straps are at most 2 um wide, and the grid generator drops a pair
that comes within about 2.4 um of another on these layers, which sets their
pitch. The keep-out's routing obstructions are added after the grid, because
the grid generator cuts back any rail that touches one, which left the rows
along the keep-out's north and south edges without a rail.

The grid is designed for 1.5% with the power of each instance of run r11, so
that 0.5% is left for the final power. ``make ir-placed`` checks this on the
placed database before routing. It takes each instance's power from the
per-instance report of a sign-off run, adds the macro power of the limits,
puts the power of instances that placement does not have yet (the clock tree,
hold buffers and later repair) on the placed cell nearest to where that run
placed them, and feeds each rail at the same points as the sign-off. M8 and M9
get M7's sheet resistance, as the sign-off reads them. On run r11's routed
database this reads 2.31% on VDD and 2.85% on VSS, against the sign-off's
2.38% and 2.90%. The check fails when a rail is over 1.5% or when no figure
can be computed.

Timing
------

Logic starts on LVT, with SLVT only where repair needs it (at most 35% of
cells). Every timing figure comes from the slow and fast corners with 5% OCV,
10% on the typical-only macros, and the required uncertainty. The long paths
are the ring read (macro, register beside its pins, rotation, register next to
the lanes), the window-to-lane fan-out, the Hamming and adder tree, and the
running best-cost loop. Each is registered at both ends. Placed timing at the
slow corner, with scan flops, clock gates, OCV and uncertainty, must be within
5% of the period before routing starts.

Late changes
------------

A0 carries about 2% of its instances as spare groups of gates (NAND2, NOR2,
INV, AOI21, OAI21, AOI22, XNOR2, BUF) and two SDFH flops each, on a 30 um
grid, so no instance is more than 25 um from a group. They are inserted after
global placement, before the clock tree and scan stitching, so that the spare
flops hang on free-running clock leaves of both clocks and on the chains.
Each group's flops take the clock of its nearest register. Spare inputs are
tied through a low tie cell in each group. The A1 stepping changes only V1 and
above, and each change uses at most 30 spare gates.

The grid is supplemented where the two late changes need more spares than it
gives. The sticky overflow bit with its core-reset rule maps onto nine
``clk_ahb`` flops beside the status register, so at least four groups with
both flops on ``clk_ahb`` must lie within 25 um of the register file's cells.
Six are placed within 15 um of them after global placement, because
legalization and repair move the register file's cells by several
micrometres, and because a group whose nearest register is on ``clk_core``
once placement is legal takes ``clk_core`` (run r19 kept four of the six). The tie-break change ties each
``tie_carry`` load low, or drives it from a direction signal through one gate
inside the best-cost loop, so a group's low tie cell and a spare gate lie
within 10 um of every ``tie_carry`` load. Groups are added beside the register
file and beside the ``tie_carry`` loads wherever the grid leaves these short.

Unit interfaces
---------------

Inside the core every unit uses the synchronized, active-high ``core_reset``
and every handshake is a valid and ready pair, a transfer taking place in a
cycle where both are high. Widths are in bits.

Front end to engine
~~~~~~~~~~~~~~~~~~~

==================================== ===== ======================================================
Signal                               Width Meaning
==================================== ===== ======================================================
``ring_l_write``, ``ring_r_write``   1     census word write, one eye each
``ring_write_index``                 3     macro, census row mod 6
``ring_write_address``               8     word c
``ring_l_write_data``, ``_r_``       128   census of columns 4c to 4c + 3
``census_row_done``                  1     at least one census row of the frame is complete
``census_row_last``                  10    the last complete census row of the frame
``cand_valid``, ``cand_ready``       1     queue head
``cand_row``, ``cand_column``        10    candidate position
``cand_score``                       8     FAST score
``cand_end``                         1     frame-end token, after the frame's last candidate
``cand_frame_candidates``            15    with the token: candidates that entered the queue
``cand_frame_drops``                 16    with the token: candidates dropped (saturating)
``engine_row_valid``, ``_row``       1, 10 the row of the candidate in the engine
==================================== ===== ======================================================

The queue presents the frame-end token once the frame's last candidate has
left it and no candidate of the frame can still arrive. The engine takes a
candidate when ``census_row_done`` is set and ``cand_row`` + 2 <=
``census_row_last``, and takes the token once every result of the frame has
been passed on. After the frame end the queue cancels a head candidate that
fails that test, with every entry behind it, which happens only in an
abandoned frame. ``census_row_done`` and ``census_row_last`` therefore go to
the queue as well as to the engine.

Census ring read port
~~~~~~~~~~~~~~~~~~~~~

Each ``census_ring`` has six read ports, one per macro: ``read_enable[5:0]``,
``read_address`` (6 x 8) and ``read_data`` (6 x 128), the data arriving two
cycles after the address (the macro's cycle and a register beside its pins).
A write and a read of one macro in one cycle never happen by construction
(the ring stall). The write takes precedence, and an assertion reports the
case.

Engine to tracker
~~~~~~~~~~~~~~~~~

==================================== ===== ======================================================
Signal                               Width Meaning
==================================== ===== ======================================================
``stereo_valid``, ``stereo_ready``   1     one result or frame-end token
``stereo_end``                       1     frame-end token, with the frame's counts
``stereo_row``, ``stereo_column``    10    candidate position
``stereo_score``                     8     FAST score
``stereo_match``                     1     the result is valid (consistent, dq >= 1)
``stereo_disparity``                 9     dq, quarter pixels
``stereo_descriptor``                64    {L(x, y), L(x+1, y)}
``stereo_frame_candidates``          15    with the token
``stereo_frame_drops``               16    with the token
``tracker_free``                     3     free entries in the tracker's four-entry input queue
==================================== ===== ======================================================

The engine dequeues only while ``tracker_free`` is larger than the number of
its results still in flight, so ``stereo_ready`` is high whenever a result is
presented.

Records
~~~~~~~

``feature_tracker`` passes 128-bit records (``record_valid``,
``record_ready``, ``record_data``, ``record_last``) to ``triangulate``, with
the point fields zero, and ``triangulate`` passes them on to
``result_egress`` with the point filled in. The record format is in the
interface specification.

Calibration and status
~~~~~~~~~~~~~~~~~~~~~~

The calibration bundle (``cal_fast_threshold`` 8, ``cal_match_distance`` 7,
``cal_frame_rows`` 10, ``cal_focal`` 16, ``cal_baseline`` 16,
``cal_center_x`` 10, ``cal_center_y`` 10) crosses to the core through
``cdc_handshake``, which also gives ``cal_valid`` once a copy has arrived
after a core reset. ``row_align`` takes the working copy at each frame start.
The status snapshot (the counters of the register map) crosses back the same
way.

``cost_compare``
~~~~~~~~~~~~~~~~

``cost_compare`` compares a cost ``low_cost`` at the smaller disparity with a
cost ``high_cost`` at the larger one and sets ``take_high`` when the larger
disparity wins. ``take_high`` is the inverse of the carry out of
``high_cost`` + not ``low_cost`` + ``tie_carry``, so that ``tie_carry`` = 1
takes the larger disparity only at a strictly lower cost and ``tie_carry`` = 0
also at an equal one. Each instance takes ``tie_carry`` from
a tie cell, and the module keeps its own hierarchy in synthesis, so that the
tie rule is one net of each instance.

Verification
------------

The reference model gives the expected records of every bench case, and the
self-checking testbench runs the cases against the RTL in twelve runs. The
sign-off command's mutants check draws mutants from the RTL, and a mutant that
no run catches either gets a new case or is proved equivalent by ``make
mutant-proofs``.

Mutant proofs
~~~~~~~~~~~~~

For each patch in ``tests/cases/mutants``, ``make mutant-proofs`` applies the
mutation to a copy of the RTL and builds a miter of the original and the
mutated copy of the smallest unit whose outputs the mutation can reach
(``tests/mutant_equivalence``). Both copies start from zeros and the unit's
outputs must be equal in every cycle. PDR (abc pdr through SymbiYosys) proves
a miter that needs no invariants of its own, and k-induction (smtbmc with
yices, 30 steps) one that states them. A unit on one clock gets a clock that
toggles at every step, because a step without an edge changes nothing, while
the handshake keeps both of its clocks free. A proof that ends without a
result fails, and so does a patch that no longer applies exactly. The
assumptions of each miter are the environment that this specification gives:

* both resets are asserted at power-up, and later resets of either domain are free;
* ``scan_en`` is low, as in the functional mode;
* ``FRAME_ROWS`` lies in 16 to 800, as the register clamps it;
* the engine reads census rows 3 and up, only rows up to ``census_row_last``,
  never a macro in the cycle that it is written, and, once the first pair of
  pixel row p has passed the ring stall, no row below p - 8 (Candidate timing
  and the ring stall);
* the trailer, which follows the queue's frame-end token, comes only after the
  frame's last flush has left the tag stages of ``row_align``.

The sign-off configuration carries the fault ``mutant_settle_bit0``, which moves
the settle counter's mutation to bit 0. That mutant shortens the settle time
after a reset, and the proof reports it as not equivalent.

Survivors of the mutants check on the two-lane RTL, and what answers them:

====== ============================================== =================================================
Mutant Change                                         Result
====== ============================================== =================================================
4      ``u_census_7x7_l.row_write`` stuck at 1 in     proved equivalent (``census_row_write``)
       ``window_second & row_write``
10     bit 1 of a pair count in lane 1's Hamming      caught by the case ``half_pixel`` (run
       unit stuck at 0                                ``test=density,case=dense_rows,then=half_pixel``)
94     the core reset of ``result_pending`` lost      open: no output differs, no proof yet
104    ``u_calibration_cdc.settle_count[2]`` inverted proved equivalent (``calibration_settle``)
====== ============================================== =================================================

Mutant 4 writes a census word in the slots that ``census_write`` leaves out:
the first six pixel rows of a frame, the first beat of each row (word 255 of
the macro that the row overwrites) and the cut flush of an abandoned frame.
Each such word lies in the macro of the census row being written, and the
row's own writes replace it before the row is complete. The miter holds the
left front end (``row_align``, ``line_buffer`` and both copies of
``census_7x7``) and one word of the census ring, chosen freely, which is
marked dirty while the mutant's last write to it is one that the original
does not make. It proves that no read that the assumptions allow finds the
word dirty. The invariants that make this inductive relate the row, phase and
column counters, the slots in flight and the last complete census row to the
dirty word. With the lower bound of the ring stall taken out of the read
assumptions, the induction fails on the read itself.

Mutant 94 leaves ``result_pending`` set after a core reset that falls
between a candidate's hand-over and its consistency check, until the
consistency check of the next candidate. It only keeps the engine's control
and datapath clock gates open while the engine is otherwise idle. The extra
edges load registers that have no reset (the decoded queue head, the read word
and read addresses, the fit stages, ``lane_outside``, ``result_age``, the
alignment field of the read tags and the lane pipeline), and each of them is
loaded again after the next dequeue, before that candidate uses it. The read
addresses also change while no read is enabled, which the census ring ignores,
because it addresses a macro from the write address or not at all while the
macro's read enable is low. No output of the top differs, so no bench case can
catch the mutant, and all twelve runs pass on it. The engine's own check that
a hand-over finds no result pending fails on the mutant, but the mutants check
leaves assertions out and the bench is built without them. No miter of the
engine has been proved yet.

Inverting bit 2 of the settle counter at its output permutes the counter's
states, and the mutated counter still reaches zero 15 cycles after the reset.
Bits 1 and 3 behave the same way, while bit 0 ends the count after 7 cycles.
The proof needs the power-up reset: from zeros without it the mutated counter
starts at 4 and the original at 0.

On the four-lane RTL (run r11) the same census, engine and settle-counter
mutants survived, and a fourth, bit 6 of the value that loads ``result_age``
stuck at 1, changed nothing because that value (83) has bit 6 set. The
two-lane draw no longer holds it.
