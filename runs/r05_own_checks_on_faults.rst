The project's own checks on damaged inputs
==========================================

Each of the project's own checks was run once on a damaged copy of its input
and failed there. The fault scripts are in tests/faults; each damages a copy
of the placed database (commit 3bbc447's flow, or the placement just before
it) or patches a copy of the RTL. The lines are those the checks printed.

=============================== ============================= ===========================================================
Check                           Fault                         Output on the damaged copy
=============================== ============================= ===========================================================
check_floorplan.py              macro_r90.py                  ``FAIL macro orientation: ... not allowed:
                                                              u_census_ring_l.u_macro_0.u_macro R90``
check_floorplan.py              pin_wrong_edge.py             ``FAIL pin sides: 309 of 310 ...; res_tvalid on west
                                                              (wants east)``
check_floorplan.py              cell_in_keepout.py            ``FAIL keep-out cells: 1 instances overlap the 28 um
                                                              square``
check_floorplan.py              chain_cut.py                  ``FAIL scan chains: ... chain 3 is cut after ...``
check_layout.py                 spare_group_removed.py        ``FAIL spare distance`` (101 cells up to 26.75 um)
check_layout.py                 spare_flop_gated.py           ``FAIL spare free-running`` (behind
                                                              u_calibration_cdc.u_data_gate.u_icg)
check_layout.py                 slvt_swap.py                  ``FAIL slvt share`` (40.00%)
scan_shift.py                   chain_cut.py                  ``FAIL chain 3: ... scan_out[3] never repeats scan_in[3]``
scan_shift.py                   scan_enable_cut.py            ``FAIL chain 5: 2307 flops and 0 inverters traced;
                                                              scan_out[5] never repeats scan_in[5]``
reset_x.py                      egress_valid_no_reset.patch   ``FAIL power-up res_tvalid: unknown at 1007 of 1007
                                                              checks``
=============================== ============================= ===========================================================

The first run of ``check_floorplan.py`` on the real placement also found two
faults of the flow (loose supply pins of repair buffers, and a utilization
reading), and ``scan_shift.py`` found spare tie nets named like their tie
cells (run r03).

These runs were made by hand. They are not yet ``[[fault]]`` entries of the
sign-off configuration, so the sign-off command's faults check does not repeat
them; that item stands in signoff/pending. The clock-tree items of
``check_layout.py`` were seen to fail only on a stock trial tree, and have
never been seen to pass.
