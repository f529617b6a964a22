Run r43: sign-off of release 1.2's change and of A1 on run r42's layouts
=========================================================================

Run r43 judges the layouts that run r42 made: the change
(``build/eco1/flow/results/6_final.odb``, sha256 742385f57e67...) and A1 on it
(``build/a1/flow/results/6_final.odb``, ``make a1-layout`` passing its route
check at the third attempt). No layout stage ran in r43. The checkout was
commit d1299b1 (A1's frozen M1 exceptions copied from run r42's list of new
VIA12s, build/a1/flow/eco/a1_new_vias.txt); the sign-off command was signoff
1.6d.

A1 parts that run r42 had not ended
-----------------------------------

``make a1-layout`` of run r42 had ended after landing: its timing step
(``flow/a1_timing.tcl``) passed 22 of 22 items. At SS func: setup and hold
passed; at FF func: setup +193.94 ps, hold +3.83 ps (``scan_in[3]`` to
``u_disparity_engine.window[559]``/SI), at TT the clock slew 50.86 ps (at most
57); shift at SS: setup +700.30 ps, hold +17.74 ps. Port registers: clk_core
within 44.54 ps of the mean at SS, clk_ahb within 54.28 ps.

In r43, one by one as ``make own-checks-a1`` runs them (its sources step
not rerun, since the sign-off runs read ``build/a1/src``):

.. code-block:: text

   check_floorplan --finished on A1's 6_final.odb   22 passed, 0 failed (routed 46.41%)
   four-state reset of build/a1/src                 18 passed, 0 failed
   scan shift of A1's 6_final.odb (verilator)       10 passed, 0 failed (246 s)

``make views-a1``: the views were written one corner per session, and
``check-views-sdc`` passed 4 of 4 (332 constraints besides the port delays,
0 differences). ``make compare-base-layers``: 20 layers below V1 identical.
``make views-eco1`` wrote the change's views again from run r42's database
and its check passed 4 of 4.

Sign-off command
----------------

``signoff run signoff/stereo_tracker_eco1.toml -j 6 --record`` and
``signoff run signoff/stereo_tracker_a1.toml -j 6 --record``, side by side from
01:40 and 01:44 UTC.

The change ended in **SIGNOFF OPEN stereo_tracker-eco1**: 28 passed; open:
rtl (its ``tool:`` row); not applicable: antenna, rebuilt, levels, faults,
record (23 figures written to runs/signoff.csv). 99.5 minutes. A1 ended in
**SIGNOFF FAIL stereo_tracker-a1**: 29 passed; failed: rtl; not applicable:
antenna, rebuilt, levels, record. 115.4 minutes.

.. code-block:: text

                          change (eco1)                  A1
   setup func SS          +34.0 ps (sent to              +33.7 ps (same path)
                          frame_count[31])
   hold func FF           +3.71 ps (scan_in[3] to        +3.83 ps (same path)
                          window[559]/SI)
   hold func SS / TT      +18.2 / +13.7 ps               +17.7 / +13.7 ps
   setup shift SS         +700.3 ps                      +700.3 ps
   clk_core port skew SS  44.54 ps (bar 50)              44.54 ps
   clk_ahb port skew SS   54.27 ps (bar 125)             54.28 ps
   clock slew TT          50.79 ps (at most 60)          50.86 ps
   signal slew SS         284.4 ps at eco1_cell_2692/C   284.4 ps
   power TT (estimate)    128.3 mW (128.287 recorded)    128.3 mW (128.289)
   IR drop (estimate)     1.27% VDD, 0.98% VSS           1.27%, 0.98%
   frozen                 7 of 7                         9 of 9 (M1 among them)
   equiv                  6 of 6 (14,322 registers)      6 of 6 (14,325)
   routing, drc, lvs      pass                           pass
   gatesim, bench         24 of 24, 16 of 16             24 of 24, 16 of 16
   coverage, mutants      pass, 2 of 2                   pass, 2 of 2 (survivors 4, 94, 103)
   rtl                    OPEN: 397 registers, 509       FAIL: 400 registers, 509
                          macro inputs differ            macro inputs differ

The rtl check fails A1 as it fails the change: the engine's ``front_slot`` and
``front_unused`` registers and the feature tracker's table addresses, the
same units as in every run since r37. A row ``stereo_tracker-a1:rtl`` was
written into signoff/pending after the run, with the same reason as the
change's row; ``signoff run signoff/stereo_tracker_a1.toml --only rtl`` with
that row (``-j 1``, 553 s for the check): OPEN, 4 of 6 items passed, the
registers and macros items failing as in the full run and open by the row;
verdict SIGNOFF PARTIAL, as ``--only`` gives. The whole A1 run was then
repeated with the row (``-j 4 --record``, from 04:00 UTC beside CI, 163.5
minutes): **SIGNOFF OPEN stereo_tracker-a1**, 29 passed; open: rtl (400
registers, 509 macro inputs); not applicable: antenna, rebuilt, levels,
record. Its 23 recorded figures equal the first run's (runs/signoff.csv
unchanged).

The worst hold at FF, +3.71 ps at sign-off, is 3.6 ps under the flow's own
extraction after the final step (+7.3 ps, run r42).

The register port's test: release 1.2's copy (build/eco1/src) with the
``rtl/ahb_regs.sv`` part of ``eco/ahb_power_up.patch`` reversed (the hold flop
back), simulated by ``tests/reset_x.py`` with that copy's RTL and bench:
16 passed, 2 failed (``power-up ahb_hreadyout`` unknown at 10 of 407 checks
and ``ahb_hresp`` at 11 of 407, first at 5.37 ns). A first try of this probe
passed 18 of 18 because the design file still named the mended RTL; the
second named the reversed copy's files.

The frame-start test at more seeds: the release 1.2 bench built by hand with
Verilator from build/eco1/src at two lanes and at four (latency 155 and 93
cycles), ``+test=reset_status +case=.../dropped +start_case=.../borders`` with
``+seed=2`` to ``+seed=13``: BENCH PASS at all 24 runs, each with its three
frame-start steps (core resets of 2 to 10 cycles as drawn).

CI: ``.ci/run`` in a clean clone of commit cb38af2 (the three chains side by
side), empty HOME, wiped environment, defaults (4 flow threads, 4 function
jobs), beside the A1 sign-off run at 4 threads: passed in 45.9 minutes; all
three chains ended with status 0.

check_layout's spare clocks item on the change (failed in run r42): the
registers nearest ``spare_5_5``'s centre, read from the change's database,
are ``u_result_crc.crc_frame[3]`` and ``[4]`` (``clk_core``, new in the
change) at 1.67 um, ``crc_frame[5]`` at 1.84 um, ``crc_valid`` at 2.08 um, and
then ``u_ahb_regs.center_x[1]`` (``clk_ahb``) at 2.14 um. The group itself
lies 0.9 um from the register file's cells. Not mended: moving the new
registers needs a new layout of the change and of A1.
