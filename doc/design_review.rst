Design review
=============

The plan was reviewed before design work against the requirements alone.
Each row is a fault shown with a concrete case, the fix now in the
specification, and the latest run or test that covers it. Bench runs are
named by test and case, as the sign-off configuration lists them. A row
whose test or run has not passed yet is marked open in the last column.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With the AHB-Lite inputs registered at the edge, a read's address
       reaches the decode only after its address phase, so the data phase
       returns the previous read's data and no wait state can be inserted in
       time.
     - Address-phase inputs feed the decode directly (1.33 ns remain after the
       1.1 ns input delay and 75 ps of uncertainty). ``hrdata``,
       ``hreadyout`` and ``hresp`` stay registered. A read right after a write
       to the same register returns the written value.
     - Bench run ``registers`` on ``framing``, which writes and reads one
       register back to back and reads two registers in consecutive cycles.
       Passed in the sign-off's bench check of runs r24 and r27.
   * - R2
     - serious
     - Candidates of row y wait until pixel row y + 5 is complete, so the
       queue holds two whole rows. At 64 entries, 41 candidates per row lose
       about 22% while the engine idles two thirds of the time.
     - A 128-entry queue, keeping about 40 candidates in every row.
     - Bench runs ``density`` on ``dense_rows`` (42 candidates in every
       candidate row, none dropped) and on ``dropped`` (rows of 200, 160 and
       250 candidates, with the 72 and 154 drops that the model predicts).
       Passed in runs r24 and r27.
   * - R3
     - serious
     - At three lanes a three-column step meets the four-column ring words at
       a new offset every step, disparity 128 is evaluated, and a search
       takes 43 steps (latency 115, lane cycles 86).
     - ``LANES`` is 2 or 4. Lane j of step s evaluates LANES x s + j. The
       bench limits hold any lane count from 2 to 4: lane cycles times lanes
       at most 256, and latency at most 48 cycles beyond the lane cycles.
     - Run r01 counted 73,558 cells at four lanes and kept ``LANES`` at 4. Run
       r15 gave the first count at two lanes (63,039 cells), and A0 is built at
       two lanes. The bench at two lanes measures 128 lane cycles and a latency
       of 155 cycles, 27 beyond the lane cycles (r24). The four-lane engine
       runs in CI (``make bench-four-lanes``, passed at commit 46c928a) with 64
       lane cycles and a latency of 93.
   * - R4
     - serious
     - An empty last band leaves no record to carry ``res_tlast``, so the
       frame runs into the next one, and a frame with no features sends
       nothing.
     - Every frame ends with a trailer record that carries ``res_tlast``.
     - Bench run ``plain`` on ``empty_band`` (a last band with only invalid
       results, then a frame without corners), and the ``gaps`` run, which ends
       on a frame without corners. Passed in runs r24 and r27.
   * - R5
     - serious
     - ``rst_core_n`` falls with ``pix_l_tvalid`` and ``pix_l_tready`` high.
       The synchronized reset asserts at edge k while the ready register still
       holds 1, so a beat completes at edge k + 1 and is lost.
     - Each stream ready output is gated by its domain's synchronized reset
       after its register. The AHB-Lite slave performs no transfer during its
       reset and refuses one addressed then (S4).
     - Bench runs ``reset_core`` on ``workload`` (core resets in mid-traffic,
       one with both eyes offering a frame start in the first cycle after it
       and a record waiting at the port) and ``reset_ahb`` on ``calibration``
       (a register reset in mid-traffic, and a write and a read addressed in
       every cycle of a register reset and in the first cycle after it). Passed
       in runs r24 and r27.
   * - R6
     - serious
     - A toggle handshake returns to 0 on a register-side reset, and the core
       takes that edge as a transfer of reset values. The outcome depends on
       how many writes came before. Status fails the same way on a core
       reset.
     - A four-phase handshake that captures only on a rising request, cycling
       continuously, so that after a reset of either side the core receives a
       whole bundle and firmware reads the values that the core uses.
     - Bench runs ``reset_ahb`` on ``calibration`` (a register reset after an
       odd and after an even number of calibration writes, each followed by a
       read-back and a frame) and ``reset_core`` on ``workload`` (core resets
       after an odd and after an even number of writes, with the frames after
       them checked against the model). Passed in runs r24 and r27.
   * - R7
     - serious
     - The engine dequeues while the result stream is held off, and the
       candidate's latency grows with the stall.
     - A candidate is dequeued only when the tracker has room for its result.
     - Bench run ``backpressure`` on ``random_dots``, which holds
       ``res_tready`` low for up to 5,000 cycles and requires ``LATENCY_MAX``
       to equal its value without back-pressure. Passed in runs r24 and r27.
   * - R8
     - serious
     - A corner in row 795 needs census row 797, which needs pixel row 800.
       It stays at the head of the queue and the next frame deadlocks.
     - Corners are taken only where the 5x5 census window lies inside the
       image.
     - Bench run ``plain`` on ``borders`` (corners on and just outside every
       border of the candidate region, two frames in a row). Passed in runs r24
       and r27.
   * - R9
     - serious
     - The lane band holds half the cells on a tenth of the core and draws
       about 2.5 W/mm2. A grid designed for 1.5% at the average reads about
       3.4% there.
     - M7 to M9 straps twice as dense over the lane band, and the grid
       designed with the workload's power of each instance.
     - The sign-off's ir check, first passed in run r16 (1.24% VDD, 0.97% VSS).
       Run r24 read 1.37% on VDD at ``clkbuf_leaf_11_clk_core`` and 0.99% on
       VSS, and run r27's A1 layout 1.37% and 1.00%, all estimates. The drop
       maps of run r24 are in runs/ (``make ir-map``).
   * - R10
     - serious
     - The left eye's four 256x64 macros are 168 um tall in a half of 117 um,
       and a second column would cover the first column's M4 pins.
     - Two columns of at most two macros per eye, facing a shared channel with
       the census logic, below the register zone.
     - check_floorplan (macro count, placement status, orientation, overlap and
       edges), 22 of 22 items on the routed blocks of runs r24 and r25, and in
       CI on the placed block. runs/placed.png draws the placement of run r19,
       which runs r23 and r24 repeat.
   * - R11
     - serious
     - Chains stitched by location join flops on different clock leaves. 800
       hold buffers for 2,900 scan flops scale to about 3,500 here against a
       budget of 2,000, and the macro clock lead of 36 ps at the fast corner
       costs about 65 ps at the slow one.
     - About 4,000 hold buffers budgeted, chains reordered by leaf if the
       count runs over, and 65 ps budgeted on the flop-to-macro paths.
     - Run r23 added 2,994 hold buffers after the tree and 518 at global
       routing, 3,512 in all, within the budget (run r06's stock tree needed
       12,737). Hold is met at every corner, by 0.80 ps at FF after the ECO's
       30 swaps (r24). 13 of 23 macros do not lead their flops (-65.3 to 32.0
       ps at the fast corner, check_layout on r24), so hold into them rests on
       hold buffers and clock-buffer swaps, and the lead stays open in
       signoff/pending. A clean ``make signoff`` of release 1.0's commit missed
       hold by 0.1 ps at FF (README). Release 1.1 replaces the budget (C5) and
       the lead (C1).

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - L1
     - lesser
     - The ring may rotate while the candidate in the engine still reads the
       oldest row, so later words of its search are already overwritten.
     - The ring stall counts the candidate in the engine as well as the queue.
     - No bench run is made for this case alone. The ``density`` run on
       ``dense_rows`` (42 candidates in every candidate row, pixels at full
       rate) compares every record with the model and passed in runs r24 and
       r27. The ring's assertion against a read and a write of one macro in one
       cycle is not evaluated, because the bench is built without assertions.
   * - L2
     - lesser
     - In the right-to-left search the window moves the other way, so each
       lane's slice would run in reverse order.
     - Left-ring words enter the window column-reversed in that search.
     - Every bench run compares every record with the model, both searches
       included, and the ``backpressure`` run ends on ``edges`` (searches that
       leave the full census at both image edges). Passed in runs r24 and r27.
   * - L3
     - lesser
     - The requirement says a candidate takes 256/lanes cycles, and the plan
       dequeues one every 82 cycles at four lanes.
     - Not changed. A 64-cycle interval with single-port rings and the
       112-cycle latency needs about 4,000 more flops of window history. The
       requirement is read as lane occupancy, locked at 64 lane cycles, and
       the frame rate is locked from the measured interval.
     - Bench figures of the ``workload`` run at two lanes, ``lane_cycles`` 128,
       ``candidate_cycles`` 145 and ``candidate_latency`` 155, which give 261.7
       frames per second against 120 (r24). The sign-off's goals check holds
       them to the locked limits and passed in runs r24 and r27.
   * - L4
     - lesser
     - If a core reset ends between the right eye's start of frame and the
       left eye's, the right eye waits a whole frame for its partner.
     - A frame starts only when both eyes have started it, and an eye that
       starts a frame alone has that frame discarded.
     - Bench run ``reset_core`` on ``workload``, with a core reset released 150
       cycles before the left eye offers its frame start, and a core reset that
       falls after the right eye alone has started its frame. Passed in runs
       r24 and r27.
   * - L5
     - lesser
     - Chain 7 holds about 600 ``clk_ahb`` flops against about 1,740 on each
       core chain, so balance across all eight chains is impossible.
     - Chains are balanced within each clock.
     - The scan shift simulation of the routed netlist, 10 of 10 in runs r24
       and r25, with 1,965 to 1,966 flops on chains 0 to 6 and 452 on chain 7
       (r24). CI runs it on the placed block.
   * - L6
     - lesser
     - Late change 2 needs new flops on both clocks. A spare flop behind a
       unit's clock gate samples only while that unit runs, and the tree
       cannot change in A1.
     - Spare flops hang on free-running leaves of both clocks.
     - check_layout's spare clocks, spare free-running and spare chains items,
       passed on the routed blocks of runs r24 and r25. The faults
       ``spare_clock_swapped`` and ``spare_flop_gated`` make the first two fail
       in the sign-off's faults check (r24). The script runs in ``make
       own-checks`` and ``make signoff``, not in CI.
   * - L7
     - lesser
     - With only R0 and MY, the south rings' read-data pins sit 51 to 88 um
       below the lane band.
     - MX and R180 are allowed, chosen so read-data pins lie nearest their
       logic.
     - check_floorplan's macro orientation item, passed on runs r24 and r25 and
       in CI. It holds each macro to R0, MX, MY or R180 and does not check
       which way its read-data pins face.
   * - L8
     - lesser
     - At 0.11 um2 per non-flop cell the core at 46% is about 79,500 um2, not
       77,000.
     - The outline is about 334 x 238 um, fixed at RTL freeze.
     - check_floorplan's routed utilization item, 46.08% on run r24 with a core
       of 342.954 x 245.160 um, and its placed item in CI.
   * - L9
     - lesser
     - A 35 um spare grid gives 63 to 70 groups, and groups moved off macros
       lose the 0.3 um left to the 25 um limit.
     - A 30 um grid, about 88 groups.
     - check_layout's spare share, groups and distance items on run r24: 94
       groups (88 on an 11 x 8 grid and 6 beside the register file and the
       ``tie_carry`` loads), 1,316 cells or 1.92% of the instances, the
       farthest cell 23.59 um from a group. The fault ``spare_group_removed``
       makes the distance item fail (r24). The script does not run in CI.

Second review
-------------

A second reading of the plan against the requirements worked the cases
below through the queue, the framing, the tracker, the register port and the
engine. Each case was then run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - lesser
     - A queue that marks the first candidate of each row with a flag loses
       the row when that candidate is dropped, or when a row has no
       candidates, and every later candidate of the frame is searched one
       row off.
     - None needed. An entry holds its row modulo 4, and the head rebuilds
       the row from the current pixel row, so a drop or an empty row loses
       nothing. The case passed on the design as it stood.
     - Bench: the ``row_tags`` case (rows that overflow the queue, a row
       dropped whole, empty rows between), compared record by record with
       the model.
   * - S2
     - serious
     - Both cameras restart after pixel row 404, or a row's ``tlast`` is
       wrong. A frame that always takes ``FRAME_ROWS`` rows of beats
       swallows the new frame's rows and matches the old frame's candidates
       against them, and a frame that waits for its missing rows hangs.
     - A ``tuser`` inside a frame or a wrong ``tlast`` on either eye abandons
       the frame. Candidates whose census rows never came are cancelled,
       the tracker closes the band and sends the trailer, and the beat with
       ``tuser`` starts the next frame.
     - Bench: the ``restart`` case (an early ``tlast``, a restart after row
       44, then a full frame) and the ``framing`` case. The design as it
       stood failed ``restart``.
   * - S3
     - serious
     - A previous feature P is the nearest within the threshold to feature A
       in its own cell and to B in the next cell. A and B both leave with
       P's track ID, and a model written from the same rule agrees.
     - A previous feature gives its ID at most once a frame. The tracker
       clears its table entry when the ID is carried, and features are
       matched in record order.
     - Bench: the ``tracks`` case, and a check in every run that no frame's
       records repeat an ID. Model: a self-check on every case. The design
       as it stood failed ``tracks``.
   * - S4
     - serious
     - Only ``rst_ahb_n`` is asserted and another slave leaves HREADY high. A
       write addressed to the register file during its reset completes OKAY
       and changes nothing, and a read completes OKAY with reset data, so a
       port accepts a transfer while its logic is in reset.
     - A transfer addressed while the synchronized reset is asserted is held
       with ``hreadyout`` low until the reset ends and then gets the two-cycle
       ERROR response. With nothing addressed, ``hreadyout`` stays high in
       reset.
     - Bench: the ``reset_ahb`` run addresses a write and a read in every
       cycle of a register reset and in the cycles around it, during a frame.
       The design as it stood failed it.
   * - S5
     - serious
     - A corner at column 20 on a flat patch is searched at disparities whose
       window lies west of the right image. The zero census there costs
       less than the true match, the right-to-left search returns the same
       disparity, and a false point leaves. Near the east edge the
       right-to-left search leaves the image and loses true points.
     - A disparity whose 5x5 window leaves census columns 3 to 1020 gets the
       cost 1023 in both searches, and the fit gives q = 0 beside one. The
       lane minimum and the one-cycle best-cost loop are unchanged.
     - Bench: the ``edges`` case, whose 18 results all differ under the old
       rule. Model: a self-check of the rule. The design as it stood failed
       ``edges``.

Review of the two-lane revision
-------------------------------

The plan was revised after the first routed pass (run r11) to build the
block at two lanes, to restate the lane and latency limits for any lane
count, to hold the outline at 46% on the routed block and to size the
spares for the late changes. The revision was read against the requirements
alone in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - The cell ceiling of 102,000 with the size check's allowance of 1.5
       passes up to 153,000 synthesized cells, three times the estimate of
       about 51,000.
     - None in the limits. Cell counts are estimates, and the ceiling is
       twice the estimate because synthesis settings alone move a count by
       half. ``LANES`` = 2 brings the count nearest the estimate, and the
       README reports the count against about 51,000.
     - Run r15 gave 63,039 cells at two lanes. The RTL of 21d3a7c gives 62,445
       (runs r19, r23 and r24), which the README's size row reports against
       about 51,000, and the sign-off's size check passed in runs r24 and r27.
   * - T2
     - serious
     - A die-area ceiling alone passes a two-lane block at about 44% in the
       four-lane outline, or about 50% in a squeezed one, and the floorplan
       check accepted 46% within 3 points on the placed block.
     - The die area is held to a band, 86,500 to 91,700 um2 at first and 86,200
       to 90,000 um2 for the frozen two-lane content, and the outline's growth
       is taken from what run r11 measured. check_floorplan holds the routed
       block to 46% within one point.
     - check_floorplan on the routed block, 46.08% in run r24 (46.11% in r16),
       and the goal on the die area, 87,932 um2, passed in runs r24 and r27
       with the band of that time. No sign-off run has judged the narrower band
       yet, which 87,932 um2 lies inside.
   * - T3
     - serious
     - The grid was designed for 40 mW of logic while run r11 drew 139.3 mW,
       and its only added straps lay over the lane band, while the worst
       drops of r11 (2.38% VDD, 2.90% VSS) sat in the channels between the
       ring macros.
     - Every macro channel that holds cells gets its own M5 and M6 straps,
       and the grid is designed for 1.5% with r11's power of each instance.
     - The sign-off's ir check, passed in run r16 (1.24% VDD, 0.97% VSS) and in
       run r24 (1.37% VDD, 0.99% VSS, under the 1.5% design target), with r24's
       drop maps in runs/. ``make ir-placed`` read 1.80% and 1.68% on the
       placed design of run r15 with the four-lane power of run r11, over its
       1.5%, and has not been run since, so the placed check is open.
   * - T4
     - serious
     - A core drop pulse of 1 ns sampled by a ``clk_ahb`` flop is missed
       about 60% of the time and can go metastable, and a ``clk_core``
       sticky bit needs new synchronizers, so the overflow bit of the second
       late change needs more flops than reserved.
     - The bit is set in ``clk_ahb`` when a status snapshot's drop count
       differs from the previous one in its low six bits, as
       FRAMING_ERROR is set. At least four spare groups with both flops on
       ``clk_ahb`` sit within reach of the register file.
     - The A1 bench's ``overflow`` run on ``dropped`` (the bit set and cleared,
       and a core reset alone and a register reset alone while drops arrive)
       passed in the A1 sign-off of run r27. Run r27's A1 layout maps the bit
       onto 30 spare gates and 9 ``clk_ahb`` spare flops, with 4 groups of two
       ``clk_ahb`` flops within 25 um of the register file (check_layout, r24).
       Its GDS is identical to A0's on the 20 layers below V1, and the A1
       sign-off passed with the release bars (31 checks, frozen 9 of 9). The
       bit's core-reset rule is exact only for a core reset of at least eight
       ``clk_core`` cycles (README).
   * - T5
     - lesser
     - The floorplan still sized the core from the four-lane estimate, so a
       two-lane outline from it would sit near 49%, and the keep-out centre
       moves with the outline.
     - The outline is computed at freeze from the two-lane scan netlist,
       and the keep-out centre is placed at 60% and 45% of the die.
     - check_floorplan (routed utilization and keep-out position), 22 of 22 on
       runs r24 and r25 (46.08% routed in r24), and in CI on the placed block.

Review of the clock-tree revision for release 1.1
-------------------------------------------------

After release 1.0 the plan was revised to rebuild the clock tree of the same
RTL by structure, with gate clones by place, a balanced trunk, spare flops on
existing leaves, a new place for the ``clk_core`` pin and the macro clock
lead. The testbench stays locked. The revision was read against the
requirements and the earlier rows alone. Trials T1 to T4 (run r30) have
exercised each row on a placed database through the clock tree and global
routing, and the whole builds of runs r34 and r35 routed them; each row
names its latest run. Release 1.0's figures are given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - A lead window of 20 to 60 ps at the fast corner does not fit the 65 ps
       budget at the slow corner. A lead of 60 ps costs about 108 ps at the
       slow corner on the flop-to-macro paths, and a lead of 20 ps leaves most
       of the 55 ps of macro hold to hold buffers.
     - One window for all 23 macros, derived in the specification. Its lower
       end is the 55 ps of macro hold less the fastest clock-to-output and wire
       at the fast corner, and its upper end is the largest lead whose
       slow-corner cost fits the 65 ps budget (about 36 ps at the fast corner).
       Every macro must lie in it.
     - check_layout's macro lead item, which holds every macro's lead at the
       fast corner to 30 to 36 ps and its slow-corner cost to 65 ps, and macro
       hold and flop-to-macro setup slack in the sign-off run. Trial T4 (r30)
       puts each macro clock on a buffer of its own at the gates' depth and
       reads -62.9 to 36.2 ps on the placement estimate, and -35.5 to 21.6 ps
       routed and extracted in run r32; the whole build of run r35 reads
       -31.7 to 27.0 ps (23 of 23 outside the window), with macro hold and
       flop-to-macro setup met in its sign-off run, and the release run r36
       -32.1 to 26.4 ps with both met (SIGNOFF PASS). Open. Release 1.0 read
       -65.3 to 32.0 ps, with 13 of 23 macros not leading (r24).
   * - C2
     - serious
     - A macro clock taken from a net with another clock function than in the
       synthesized netlist makes the layout differ from that netlist, so the
       equivalence check fails. The review's case was an ungated tap for a
       gated macro. In this RTL the macros are synthesized on the ungated
       ``clk_core``, so the fault would be a tap on a gate clone's output,
       which would also stop the macro's clock while that gate is closed.
     - Every macro keeps its clock as synthesized. The wrappers ``sram_256x64``
       and ``sram_256x128`` take ``clk``, and ``census_ring``, ``line_buffer``,
       ``corner_nms`` and ``feature_tracker`` connect it to ``clk_core``, not
       to a gated clock. Each of the 23 macros therefore stays on the
       free-running ``clk_core`` through a clock buffer of its own, placed at
       the depth that gives the lead, and none is taken from a gate or a gate
       clone.
     - The sign-off's equivalence check on the first trial database of the
       gate clones, which covers each macro's clock: it passed on trial T3's
       clock-tree database (r30, 6 of 6 items, clones proved as enables). Workload
       power: 127.80 mW on run r32 against release 1.0's 128.42 mW (r28), from
       the same sign-off power check; equiv also passed on r31 and r32, failed on
       run r34 (a scan restitch that rewired functional loads, mended in
       20b574d) and passed on run r35 (127.93 mW) and on the release run r36 at both
       levels (127.95 mW).
   * - C3
     - serious
     - The south edge nearest the sinks' centre is covered by the right-eye
       rings, flush with the edge, so a pin there puts the first buffer 84 um
       or more of unbuffered wire away, worse than release 1.0's 56 um.
     - The ``clk_core`` pin goes where a row of cells reaches the south edge,
       just east of the right-eye rings or in a gap of rows left between two
       ring pairs, so that the root buffer stands within a few micrometres of
       it. check_floorplan holds the pin to that range.
     - check_floorplan's core clock pin item (the pin in a channel between
       macros flush with the south edge, fails on a pin within 1 um of such a
       macro) and check_layout's clock root item (the root buffer within 5 um
       of the pin, fails on release 1.0's 58.1 um). In trials T1 to T4 the pin
       stands at x = 148.927 um in the first right-eye ring pair's channel and
       the root buffer 3.3 to 3.7 um from it (r30); the whole builds of runs r34
       and r35 and the release run r36 pass both items (pin at x = 147.948 um,
       root buffer 3.7 um).
       Run r28 traced 58 um of wire from the pin to the first buffer.
   * - C4
     - serious
     - A spare flop on a clone's input net arrives earlier than its neighbours
       by the gate and up to two buffer stages. It breaks the skew target,
       launches early into its chain neighbour in scan shift, and leaves A1 to
       pad its hold from spare gates.
     - Spare flops hang on a free-running leaf at their neighbours' depth.
       Where a cluster has only gated leaves, one local clone of its gate with
       the enable tied high gives that leaf. The skew check counts the spare
       flops. Trial T1 showed that OpenSTA passes no rising edge through a
       gate whose enable is held at 1, so the flow would leave those flops
       untimed; from T2 on, spare flops join the nearest free-running cluster,
       whose buffer stands in place of a gate at the common depth.
     - check_layout's spare free-running item (tied-open gates count as
       buffers) and its ``clk_core`` tree item, which counts every register,
       spare flops included, and the scan shift simulation and the hold of the
       A1 trial. On run r35, spare free-running passes (190 of 190 spare flops
       on 136 leaf nets), the scan shift simulation passes 10 of 10, and the
       sign-off's hold is met; the ``clk_core`` tree item fails on its skew
       (136.1 ps), as C1 and the pending row say.
   * - C5
     - serious
     - The plan still budgeted about 4,000 hold buffers and reordered chains
       only above that count, so a build near 3,000 would meet the old budget
       and miss the new aim of fewer than 1,756.
     - The old budget is withdrawn. Chains are stitched again by leaf after the
       tree, as a planned step before hold repair, and the aim is fewer than
       half of release 1.0's 3,512 hold buffers.
     - The hold-buffer count after the tree and at global routing in the run
       record, and check_layout's hold buffers item (fewer than 1,756, fails on
       release 1.0's 3,512). Trials T3 and T4 added 1,592 and 1,910 after the
       tree and 1,850 and 2,037 in all by global routing (r30); the routed
       flow of f0cc9a2 holds 2,043 (r32), the build of run r34 1,980 and that of
       run r35 1,966, and the release run r36 1,966. Open. Release 1.0 added 2,994 and 518 (r23).

Review of the late functional change for release 1.2
----------------------------------------------------

After release 1.1 the plan was revised to add a CRC of each frame's result
records, made as an engineering change on release 1.1's routed A0, with A1
made again on the changed A0. The revision was read against the whole plan,
the requirements and the earlier rows alone. Each row names the test or run
that covers it; bench tests are those of the patched bench
(``eco/frame_crc_bench.patch``), run by the sign-off configuration
``stereo_tracker_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 27 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - A core reset cuts a frame after 120 records and clears the running
       CRC. The next frame sends 30 records and its trailer. Firmware that
       counts from the first record after the previous trailer runs the
       routine over 151 records and reports a delivery error after every
       core reset in mid-frame.
     - The CRC covers a frame's feature records and its trailer, which are
       the trailer and the ``features`` records just before it, so firmware
       finds them from the trailer. Records sent before a core reset belong
       to a cut frame that no CRC covers.
     - Bench: every trailer's pair is checked against ``crc.hex`` and against
       the CRC of the trailer and the feature records just before it as
       taken, in every run; ``crc_resets`` cuts frames by core resets in
       mid-frame pixels, after 9 of a frame's records and with a record or
       trailer waiting at the port, and resets 0 to 300 cycles after a
       trailer. A running CRC kept through a core reset fails ``reset_core``
       and ``crc_resets``.
   * - E2
     - serious
     - With release 1.2's RTL in rtl/, a clean ``make`` would build the start
       database with the CRC in it, the ECO would find no changed register,
       and the frozen check would compare against a layout that was never
       released.
     - Release 1.1's RTL, bench and flow scripts stay as they are, so make
       rebuilds ``stereo_tracker``. Release 1.2's changes are patches in eco/
       applied to a copy (``make eco1-sources``), A1's patches apply on top
       of them, and the change has its own configuration
       ``stereo_tracker_eco1`` with the same limits, a ``[frozen]`` table and
       its own goals.
     - ``make signoff`` builds ``stereo_tracker``, then
       ``stereo_tracker-eco1`` on its finished database, then A1, and signs
       off all three. Open: no such run yet; the netlist step (run r37) and
       the layout steps were run on release 1.1's database of run r36.
   * - E3
     - serious
     - The finished start database has a filler in every empty site, so with
       every start cell locked the new cells find no free site.
     - Fillers alone are removed before legalization and placed again after
       repair.
     - The ECO's placement step (``flow/eco1_place.py``) and the frozen
       check's placement item. Run r38: 193,479 fillers and decaps removed,
       every start cell locked, the 2,560 new cells legalized with none of
       the start cells moved (largest displacement of a new cell 19.34 um).
       Open: fillers placed again (run r39's routing step placed them on
       its repaired database) and the frozen check, which needs the
       finished database of the change.
   * - E4
     - serious
     - Eighty new flops on the free-running leaf beside the egress add about
       100 fF to a leaf, break the 57 ps clock slew, move its arrival by tens
       of picoseconds and, if it drives port registers, their mean.
     - New flops never go onto a leaf that drives port registers and take a
       leaf only within release 1.1's margins. Otherwise a leaf driver is
       added beside an existing one at the same depth from the same parent,
       listed by name as an exception to the frozen clock tree.
     - The placement step's report (leaf loads, slew, skew to neighbours,
       port-register mean) and check_layout and the sign-off's clocks check
       on the routed change. Run r38: no new register on a port-register
       leaf and none is a port register, the port registers' mean arrival
       unchanged (373.77 ps on ``clk_core``, 234.58 ps on ``clk_ahb`` at
       SS), leaf slew at most 46.8 ps, 41 leaf drivers added; the step's
       skew items fail (nine leaf drivers 30.2 to 38.2 ps and 34 new flops
       more than 30 ps from their neighbours). Run r39: leaf drivers stand
       beside the parent's pin nearest their flops, 16 added, start flops
       moved at most 11.8 ps, port registers' mean unchanged, new flops
       within release 1.1's range of arrivals; 18 CRC flops 30 to 36.5 ps
       after their neighbours, listed as over the tree's target. Open: the
       sign-off's clocks check and check_layout on the finished change.
   * - E5
     - serious
     - A core reset restarts the drop and framing counts at 0, so the first
       snapshot after it differs from the previous one and a sticky bit sets
       with nothing dropped or framed wrong.
     - The snapshot gains a mark for the first snapshot after a core reset.
       ``STATUS.FRAMING_ERROR`` loads the count without comparing on a marked
       snapshot, and A1's overflow bit does the same (22 spare gates and 6
       flops, against 29 and 9 with its earlier rule).
     - Bench ``reset_status``: core resets after drops, after framing errors
       with the bit cleared and with it set, STATUS polled across each reset.
       With the mark ignored the run fails. A1's ``reset_status`` run, which
       starts with its ``overflow`` pass, fails without the mark in the
       overflow rule.
   * - E6
     - lesser
     - ``CRC_FRAME`` and ``FRAME_CRC`` read zero before the first trailer,
       and 0 is also a frame number, so firmware reads a consistent pair
       claiming that frame 0 had CRC 0.
     - ``CRC_FRAME`` bit 16 is a valid bit, set with each captured pair and
       cleared by either reset.
     - Bench: a read of the pair one snapshot delay after every reset in every
       run (zero after a core reset), and reads in the first cycle after each
       register reset in ``crc_resets``. With the valid bit not cleared by a
       core reset, 9 of the 12 runs fail.
   * - E7
     - lesser
     - About 128 new ``clk_core`` flops joining the nearest chain grow it by
       about 6%, past the 5% balance.
     - New flops join the chains whose flops are nearest, shortest chains
       first, so chains 0 to 6 stay within 5%.
     - The placement step's chain lengths and the scan shift simulation on
       the changed database. Run r38: chains 0 to 6 within 1.88% after the
       change (0.05% before), 50 ``clk_ahb`` flops on chain 7. Open: the
       scan shift simulation of the changed database.
   * - E8
     - lesser
     - The new addresses change the ``ahb_hrdata`` registers' next state, so
       their decode is copied under new names and the old gates removed,
       which takes the nets that A1's overflow bit taps. A sweep for gates
       without loads also takes every spare gate.
     - Spare cells, tie cells, registers and the instances that A1 maps onto
       (``flow/eco1_keep.txt``) are never removed. The ECO copies the
       ``STATUS`` next state and the read decode whole, so A1 finds the read
       enable, the ``STATUS`` address and the clear among the copies; the
       old gates, which would drive nothing, are removed.
     - The netlist step's count of removed cells by kind (run r37: 385 gates,
       no spare, tie or register) and ``make a1-layout`` on the changed A0.
       On the changed netlist, before placement, A1 maps both changes (2
       spare tie-lows; 22 gates and 6 flops for the overflow bit). Open: A1
       on the routed change.
