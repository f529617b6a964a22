First clock tree of the project's own
=====================================

The clock-tree stage of commit bc184ec (flow/cts.mk and its hooks) ran on a
copy of a placed database of the RTL before the second review, 8 threads,
followed by global routing. It replaces the stock trial of run r06.

What the stage does: the 23 fakeram clock pins come off ``clk_core`` before
the tree, the clock wires are estimated at M5, and an LVT tree (BUFx12 root,
BUFx4 to BUFx12 below, levels balanced across the clock gates) is built.
After it, each macro clock pin gets a BUFx4 of its own on a free-running tree
net within 60 um that leads the flops launching into it, the chains are
stitched again leaf by leaf, the functional SDC is read again with the tree
built, and setup and then hold are repaired at both corners.

.. code-block:: text

   scan_restitch: chain lengths 2307 2307 2308 2307 2308 2307 2308 435, core chains within 0.04%
   [INFO RSZ-0046] Found 2124 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3304 hold buffers.
   worst slack max 4.22
   worst slack min 9.06

=============================== ================= =================
Figure                          r06 (stock tree)  r08 (own tree)
=============================== ================= =================
Hold endpoints before repair    8,932             2,146
Hold buffers                    12,737            3,304
Setup after the tree (slow)     +1.2 ps           +4.2 ps
Hold after repair               -98 ps            +9.1 ps (fast)
=============================== ================= =================

Slack uses placement parasitics. ``check_layout.py`` on that database, with
the platform's clock wire estimate rather than M5, read 16,152 ``clk_core``
flops with 503 to 707 ps of insertion and 205 ps of skew, ``clk_ahb`` 274 to
340 ps and 66.5 ps, and macro clock leads of -111 to +61.5 ps at the fast
corner, so 15 of 23 macros do not lead their flops. The tree builder delays
the free-running branch with a chain of buffers to meet the gated branches
and overshoots, and near the edge macros (the feature table and the right
census ring) every free-running net within 60 um is late. The scan shift
simulation passed 10 of 10 on the tree's database.

Global routing then overflowed (16,930 at iteration 10) with clock nets on
M4 to M7. The cause was about 380 clock nets of the 128 per-entry clock
gates of the candidate queue, packed around x 140 to 160 um, y 140 to 180 um.
With clock nets allowed on M2 to M7 the overflow went to zero, but the tree
had been estimated at M5, so skew grew: hold at global route read -224 ps on
2,875 endpoints. Hold repair there ran over 1,500 passes in 45 minutes and
was stopped at -136 ps (reset paths into ``u_census_ring_l.read_pending``),
which led to commit 80c0d80: no timing repair at global route.

What follows: fewer clock gates in the candidate queue's storage, so that
clock nets can stay on M4 to M7 as estimated; a macro clock branch of its own
that leads the flops; and post-route repair as an ECO stage on the routed
database.
