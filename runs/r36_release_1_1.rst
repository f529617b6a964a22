Run r36: ``make signoff SIGNOFF_ARGS=--release`` of c5d04eb from a clean clone
==============================================================================

Run r36 is one uninterrupted ``make signoff SIGNOFF_ARGS=--release
NUM_CORES=8`` from a clean clone of commit c5d04eb with an empty build
folder, started at 00:05:16 UTC. Nothing was changed during the run. The
machine also ran, beside it, a partial A1 sign-off and A1 layout on copies of
run r35 at 4 threads until 01:26, and CI at 4 threads from 01:27 to 01:43.

Stage times
-----------

.. code-block:: text

   synth 1:27, floorplan 1:02, global_place 4:13, place 2:59, cts 6:48, grt 6:38,
   route 19:24 (0 violations, 15.6 GB peak), fill 0:13, final 5:06 (with merge)
   final GDS at 00:55, views at 00:56, own checks 00:56 to 01:06,
   A0 sign-off 01:06 to 01:36 (its report written at 01:35:43), a1-synth to 01:37,
   a1-layout (three attempts) to 02:16, then views-a1, compare-base-layers and the
   A1 sign-off

Global routing's repair, with the slew margin of 7be2762, found 97 slew
violations and added 250 buffers on 97 nets, and read setup +13.05 ps and
hold +9.95 ps after repair (estimate). The ECO, with its hold aim of 10 ps,
swapped 335 cells to RVT for hold (366 swaps in all) and read setup +20.0 ps
at SS, hold +8.0 ps at FF and +18.4 ps at SS, ``clk_core`` port registers
within 46.5 ps and ``clk_ahb`` within 62.3 ps of their means.

A0
--

Own checks: check_floorplan 23 of 23 (routed 45.97%), reset-x 18 of 18,
scan shift 10 of 10, and check_layout 10 of 14:

.. code-block:: text

   FAIL clock tree clk_core: 13767 flops at the slow corner, insertion 294.7 to 429.9 ps, skew 135.2 ps
   FAIL clock tree clk_ahb: 444 flops at the slow corner, insertion 191.8 to 289.2 ps, skew 97.4 ps
   FAIL macro clock lead: -32.1 to 26.4 ps at the fast corner (window 30 to 36), -28.5 to 51.4 ps at SS
   PASS clock root: clk_core_root_buffer 3.7 um from the clk_core pin (limit 5)
   FAIL hold buffers: 1966 hold buffers (fewer than 1756)

``signoff run signoff/stereo_tracker.toml -j 8 --release``:

.. code-block:: text

   SIGNOFF PASS stereo_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures of the sign-off run (power and the slack of macro paths rest on the
typical-only fakeram views and are estimates):

.. code-block:: text

   setup      +20.0 ps at SS (sent to feature_count[30]), +182.3 ps TT, +235.1 ps FF; shift +719.4 ps at SS
   hold       +3.95 ps at FF (scan_in[3] to window[559]/SI), +12.5 ps at TT, +17.1 ps at SS
   clocks     slew 39.76 ps at TT; clk_core port registers within 44.37 ps at SS (bar 50),
              clk_ahb within 59.54 ps (bar 125)
   electrical worst signal slew 269.4 ps at SS (bar 320)
   power      127.95 mW on the workload; ir 1.27% VDD, 0.98% VSS
   layout     68,181 placed cells, cell area 10,868.7 um2, 668,892 um of wire, 0 DRC markers
   function   bench 16 of 16, coverage 99.44% lines and 99.08% branches, mutants 29 of 30
              and 18 of 20, faults 18 of 18, record 25 of 25

Power by group (``flow/power_groups.py`` on the final database with the
sign-off's instance power): tree buffers 1,709 cells 4.672 mW, clock gates
318 cells 0.514 mW, flops 14,021 cells 8.864 mW, hold buffers 1,966 cells
0.190 mW, spares 1,330 cells 0.230 mW.

Before and after
----------------

Release 1.0's sign-off figures are run r24's; its tree, hold-buffer and
power-group figures are run r28's, the rebuild of its commit (as in
runs/r31_tree_t4_routed.rst). Power by group is ``flow/power_groups.py`` on
each run's per-instance power from the sign-off's power check.

================================ ===================== =====================
Figure                           Release 1.0           Release 1.1 (r36)
================================ ===================== =====================
clk_core insertion, slow         370.2..510.3 ps (r28) 294.7..429.9 ps
clk_core skew, slow              140.1 ps (r28)        135.2 ps
clk_ahb insertion / skew, slow   232.9..324.2 / 91.3   191.8..289.2 / 97.4
Root buffer from the pin         58.1 um               3.7 um
Macro lead, fast, all flops      -64.8..34.0 ps        -32.1..26.4 ps
Hold buffers                     3,512                 1,966
Hold, worst corner (sign-off)    +0.80 ps FF (r24)     +3.95 ps FF
Setup, slow (sign-off)           +17.7 ps (r24)        +20.0 ps
Clock slew, TT (sign-off)        59.98 ps (r24)        39.76 ps
Port skew, clk_core (sign-off)   41.5 ps (r24)         44.37 ps
Power, workload                  128.42 mW (r28)       127.95 mW
Tree buffers                     1,477, 5.573 mW       1,709, 4.672 mW
Clock gates                      67, 0.048 mW          318, 0.514 mW
Flops                            14,021, 8.927 mW      14,021, 8.864 mW
Hold buffers                     3,512, 0.160 mW       1,966, 0.190 mW
Spare cells                      1,316, 0.221 mW       1,330, 0.230 mW
Placed logic cells               68,642                68,181
Detailed route                   674,245 um, 51 min    668,892 um, 19 min
================================ ===================== =====================

A1
--

``make a1-layout`` mapped the tie rule on 2 spare tie-lows and the overflow
bit on 30 spare gates and 9 spare flops, as before. The route check found 5
markers that A0 lacks at the first attempt (end-of-line keep-out on M4 on
the scan net of a spare flop, and corner spacing on M2 against the tie-low
net of group ``spare_3_7``) and 4 at the second (spacing and end-of-line on
M2 on another spare flop's scan net); each time the spares it listed were
left out, and the third attempt routed 68 nets and passed (70 of 70 nets
joined, no new marker). Its timing step passed 22 of 22 items: setup +19.69
ps at SS, hold +3.64 ps at FF and +17.12 ps at SS, clock slew 43.45 ps at TT,
``clk_core`` port registers within 44.37 ps at SS.

``make views-a1`` wrote the A1 views (its stand-alone SDC check passed 4 of 4
cases), ``make compare-base-layers`` passed (20 layers below V1 identical),
and ``signoff run signoff/stereo_tracker_a1.toml -j 8 --release``:

.. code-block:: text

   SIGNOFF PASS stereo_tracker-a1: 31 passed; not applicable: antenna, rebuilt, levels

with frozen 9 of 9 (ports, clock tree, placement, base layers, pins, pin
order, outline, M1: 0 changes), setup +19.7 ps at SS, hold +3.64 ps at FF,
clock slew 39.76 ps at TT, ``clk_core`` port registers within 44.37 ps at SS,
127.95 mW, 669,963 um of wire and record 25 of 25.

The run ended at 02:50:58 UTC after 9,942 s (2 hours 46 minutes). ``make
signoff`` exited with status 2, because its own check check_layout failed
the tree targets above (the row in signoff/pending); every other part passed.
Commit c5d04eb is tagged 1.1 with this run's layouts.
