The A1 route markers and the ECO's port-register mean, on run r32's database
============================================================================

Run r33 is a set of trials on run r32's routed A0 database (the flow of
f0cc9a2), made to mend the two misses that r32 left before a release run:
the A1 route check's seven markers, and the port-register aim (3 ps inside
the bar). None of them rebuilds A0.

The A1 markers
--------------

Read from r32's A1 database with every net drawn:

- Corner spacing on M2 between ``a1_drops_seen`` and ``a1_restarted_n``: the
  A1 and A2 pads of ``spare_4_5_aoi21x1``, which A0's router put on one
  tie-low net at 8 nm in x and 18 nm in y of each other. On two nets they
  need the corner spacing of 20 nm. The same pattern stands on other AOI21
  and OAI21 spares (A1 beside A2, A1 beside B).
- Minimum area on M2 on ``_051579_``: the router set a VIA23 straight onto the
  A0 pad of ``spare_regs_0_nor2x1_b/B``, and the pad alone is 504 nm2
  against 666.
- Corner spacing on M2 between ``net155`` and the pad of
  ``a1_old_read_data1_n``: a kept net's VIA23, 5 nm past the end of its A0
  segment, beside a pad of another net.
- End-of-line on M4 on ``a1_drops_differ0``: a router patch beside a VIA34.

The router of ``flow/a1_route.py`` takes every pad as a pin, and judges no
rule between two pins, nor the minimum area of a polygon that holds a pin.
Three changes follow:

- ``flow/a1_eco.py`` (commit e84f449) treats two pads of reached pins on
  different nets closer than their spacing as trapped, leaves that spare out
  and maps again (up to eight mappings).
- ``flow/a1_route.py`` (commit 54576b8) widens a pad whose M2 polygon stays
  under the minimum area by 5 nm each side, as it already did for a pad left
  alone.
- ``make a1-layout`` (commits 5e33740, 54576b8): when the route check finds a
  new marker, ``flow/a1_route_check.py`` lists the spare cells with a pin on
  the marker's nets within 2 um of it, and the changes are mapped and routed
  again without them, up to ``A1_ROUTE_ATTEMPTS`` (4) times.

Trials on r32's A0 (``make a1-layout``, the worktree of f0cc9a2 with these
files copied in):

.. code-block:: text

   trial 1 (no widening, 3 attempts, 8 threads)
     attempt 1: a1_eco left out spare_4_5_aoi21x1, spare_regs_3_aoi21x1, spare_regs_5_oai21x1
                and spare_3_6_aoi21x1 (pads too near); route check 2 markers:
                Corner Spacing M2 _014066_/net155, Min Area M2 _051579_
     attempt 2: route check 1 marker, Min Area M2 a1_read_status_low
     attempt 3: PASS a1_route_check: the new wiring adds no marker
                68 nets, 1,639.5 um; queue-overflow 30 spare gates, 9 spare flops
     a1_timing: PASS, 22 items (func slow setup +13.73 ps, func fast hold +3.55 ps
                at scan_in[3] to u_disparity_engine.window[557]/SI, clock slew 49.06 ps)
   trial 2 (widening, 3 attempts, 4 threads)
     attempt 1: 1 pad widened (_051579_); route check 1 marker, Corner Spacing M2 _014066_/net155
     attempt 2: 2 pads widened; 1 marker, Corner Spacing M2 spare_regs_5_low/net8619
     attempt 3: 1 pad widened; 2 markers on M5: Min Width on a1_restarted_n (a router patch
                13 nm tall above a VIA45) and an end-of-line keep-out between that patch and
                a patch of a1_overflow_next_n 24 nm away
     FAIL a1-layout: the route check failed at attempt 3

So the pad spacing and the minimum area are mended, the kept net's via and
the router's own patches are not, and a retry is a new mapping that may or
may not route clean. Both failing kinds that remain come from the detailed
router's output in the scratch session, which its own report counted as
clean.

The ECO's port-register mean
----------------------------

The sign-off holds each port register within its budget of the mean clock
arrival at all registers of the clock. The ECO measured from the mean of the
port registers alone, which r32's sign-off read 15 ps further out
(``u_pix_ingress_r.beat_valid`` 33.1 ps early by the ECO, 48.3 ps by the
sign-off at SS, bar 50 ps). Commit 1ac14a1 measures from the mean of every
register of the clock (13,757 on ``clk_core``, 454 on ``clk_ahb``; clock
gates and macros left out, as the sign-off does), slows the clock driver of
an early register (LVT to RVT, SLVT to LVT) as it speeds that of a late one,
and aims 6 ps inside the bars (44 and 119 ps). The ECO stage alone
(``flow/stage.py eco --force``, 8 threads) on a copy of r32's routed
database:

.. code-block:: text

   eco: clk_core mean over 13757 register clock pins
   eco: port register u_pix_ingress_l.beat_valid clock buffer port_register_buffer_0
        BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, -43.5 ps from the mean
   eco: port register u_pix_ingress_r.beat_valid clock buffer port_register_buffer_2
        BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, -44.2 ps from the mean
   eco: clk_core port registers within 44.2 ps of the mean of its registers
   eco: repaired slow setup WNS 11.9 ps, fast hold WNS 3.7 ps

The ECO reads late arrivals where the sign-off reads the middle of early and
late ones; before the swap the ECO read -52.1 ps where r32's sign-off read
-48.3 ps. The sign-off was not run on this trial. A first version kept both
swaps, because the mean of all registers moved by a fraction of a picosecond
and counted as pushing the other register past its margin; the check now
allows 0.1 ps.

Other sign-off checks on r32
----------------------------

``signoff run signoff/stereo_tracker.toml --only
drc,lvs,ir,gatesim,crossings,structure,grid,sdc,exceptions,constrained,macros
-j 4`` on r32's final database: structure, crossings, grid, lvs, macros,
exceptions, constrained, sdc and ir passed (ir 2 of 2, 54 feed points per
rail). drc (67 of 182 windows done) and gatesim were stopped unfinished after
40 minutes, to leave the cores to the release run, and are not judged here.
