A1 electrical on run r20
========================

``make a1-layout`` made the A1 changes on a copy of run r20's final database
and routed 3,112 um of new wire clean, with the base layers identical, and the
sign-off items frozen and lvs passed. Electrical failed on slew at the slow
corner, 24 pins over 320 ps in both modes and 8 at the typical corner, with no
capacitance miss:

.. code-block:: text

   spare_7_6_nor2x1/A                      0.320000    0.515233   -0.195233 (VIOLATED)
   place10658/A                            0.320000    0.502450   -0.182449 (VIOLATED)
   spare_regs_0_nor2x1/A                   0.320000    0.421879   -0.101879 (VIOLATED)
   spare_8_6_aoi21x1/B                     0.320000    0.392737   -0.072737 (VIOLATED)
   u_status_cdc.u_acknowledge_sync.stage1$_DFF_P_/D    0.320000    0.373976   -0.053976 (VIOLATED)

The pins sit on five nets, each driven by an x1 output:

============================ =============================== ==== ====== =============================================
Net                          Driver                          Pins Worst  Cause
============================ =============================== ==== ====== =============================================
``ahb_reset``                ``u_ahb_reset_sync.stage2`` QN  8    515 ps the overflow bit's reset NOR2, 163 um away,
                                                                         on the register's own output beside its
                                                                         55 um of A0 wire
``_000705_``                 ``u_status_cdc.dst_valid`` QN   9    422 ps five drop-count NOR2s on 141 um of new wire
``u_status_cdc.acknowledge`` ``_104668_`` (INVx1)            4    393 ps the acknowledge counter's AOI21s 181 um
                                                                         away, on the synchronizer's input net
``a1_drops3``                spare NOR2x1                    2    327 ps 118 um to the copy flop and its XNOR2
``_000613_``                 ``u_ahb_regs.snapshot_seen`` QN 1    322 ps 107 um to the spare NOR2
============================ =============================== ==== ====== =============================================

Two rules put the cells far off. The spare filter left out 596 cells whose
pins had other nets' M2 over them, among them most spares within 35 um of the
register file, although a gate is reached on the kept tie-low VIA12s of its
inputs and a new VIA12 on its output, and a flop at D alone. The nine
``clk_ahb`` flops then sat 16 to 197 um away. New loads on an A0 signal were
also tied to its source net, even where a buffered copy of it (the reset tree,
``place10638``) passed nearer.

Fix
---

The ECO now leaves out a gate only when no VIA12 fits on its output and a
flop only when D is covered, so 5 cells are left out. A new load on an A0 net
joins the copy of that signal through buffers whose pins lie nearest. The
spares are placed by annealing, with every driver given a reach of 75 um of
wire per unit of drive and each um beyond it costing ten times as much. The
first route of that layout passed frozen and electrical but lvs found three
shorts, where branches from ``net10999``, ``net10655`` and ``_051610_`` had
joined their A0 wiring up to 25 um outside the area in which other nets were
held. The route now takes the nearest point of a kept net's wiring into its
area, cuts that wiring to the area and confines the router to it.

That layout passed frozen, lvs and electrical, and a separate run of the slack
check found two hold misses at the fast corner, both from a status snapshot
register through one spare NOR2 into a drop-count copy flop on
``spare_regs_0``, whose clock came 85 ps after the snapshot's:

.. code-block:: text

   fail hold/func/FF: -0.005227 ns (at least 0), u_status_cdc.dst_data[67]$_DFF_P_/QN to spare_regs_0_flop1/D;
        2 of 30601 endpoints miss, by 0.007415 ns in all

The placement now also holds every spare flop whose D is one gate from a
register to a capture clock at most 30 ps after the launch clock, by the early
arrivals at the fast corner that ``check_layout`` measures on the A0 database
(50 ps for the missing pair, 29 ps for copies that met hold by 13 ps).

.. code-block:: text

   a1_eco: 6 flops one gate from a register, capture clock after the launch clock at the fast corner (at most 30 ps):
           spare_5_5_flop0 15.1 ps, spare_5_5_flop1 13.8 ps, spare_7_7_flop0 30.3 ps, spare_regs_0_flop1 13.5 ps,
           spare_regs_2_flop0 27.9 ps, spare_regs_2_flop1 26.5 ps
   a1_eco: 5 spare cells left out, a flop's D covered on M2 by other nets or no VIA12 fitting on a gate's output
   a1_eco: spare_regs_2_nor2x1_b/A taps net10637, a buffered copy of _000705_
   a1_eco: queue-overflow: 30 spare gates, 9 spare flops, 0 spare tie cells (4 AOI21, 2 INV, 3 NAND2, 13 NOR2, 2 OAI21, 9 SDFH, 6 XNOR2)
   a1_route: 0 routing violations, 0 nets without wires
   a1_route: 1738.7 um of new wire
   PASS base layers: 20 layers below V1 identical
   PASS  slack        36 of 36 items passed, 649 s

================================ ===================== =========================================
Figure                           Before                After
================================ ===================== =========================================
Spare cells left out             596                   5
``clk_ahb`` flops from registers 16 to 197 um          16 to 165 um, 8 of 9 within 72 um
New wire, routed                 3,112 um              1,739 um
Longest routed new wire          181 um                100 um (a branch of ``net10637``)
Tie-break change                 0 gates, 2 tie-lows   0 gates, 2 tie-lows
Overflow change                  30 gates, 9 flops     30 gates, 9 flops
Slew at SS, pins over 320 ps     24 (worst 515 ps)     0 (worst 320 ps, A0's ``_094678_/A2``)
Slew at TT, pins over            8 (worst 352 ps)      0
Capacitance, worst               19.4 fF of 23.0       12.9 fF of 23.0 (``_092031_/Y``)
frozen, lvs                      pass, pass            pass, pass
Hold at FF, worst                not run               +0.2 ps, an A0 scan path as in A0
================================ ===================== =========================================

Frozen, lvs, electrical and slack were run on the final layout with one job,
to stay within the memory beside the A0 route. Clocks and the rest of the A1
configuration are not judged here, and the A1 views were not written. The gate
filter rests on the router reaching a tie-low VIA12 pad from M3 where other M2
runs beside it, which held on r20 but is not checked before routing. The hold
rule counts only flops one gate from a register, and its 30 ps rests on the two
points above.
