Run r37: the release 1.2 netlist change on release 1.1's A0
===========================================================

The frame CRC of release 1.2 is synthesized from the patched copy
(``make eco1-synth``) with the same script as A0, and ``flow/eco1_netlist.py``
copies what changed into release 1.1's finished database (run r36, tag 1.1).
This run is the development of that step on r36's database, with the
sign-off's equivalence and RTL checks on the first patched netlist.

Registers keep their RTL names through synthesis (14,015 of A0's 14,021; the
other six are matched by clock and order), so the step compares each
register's next state and clock in the two netlists. The first comparison was
by structure alone, down to registers, ports, macros and clock gates, with
drive strengths and buffers ignored. Synthesis of the changed RTL
restructures logic that did not change, so that 2,345 end points differed in
structure and the step refused to go on ("the input ENA of
u_candidate_queue.u_control_gate.u_icg changed"). End points that differ in
structure are now simulated with 4,096 random vectors on shared leaf values,
and those whose values agree are proved by ABC (``fraig -C 200000`` on a miter
of both cones). Random vectors alone judged the register file's read data
unchanged, because a read of the new addresses needs about 22 input bits at
once; ABC's default conflict limit of 100 left 29 arithmetic end points
unproved, which 200,000 proves in 11 s.

The CRC was first written as the 128-step loop of the bitwise definition. It
is now one parity per result bit over fixed state and record bits, computed
from the same loop at elaboration, so the logic is 32 shallow trees. Both forms
gave the same CRC, frame number and valid bit on 20,000 random cycles with
1,456 frames (Icarus). The first column below is of the parity form; the
second of the RTL that run r38 led to, whose CRC no longer takes
``res_tready`` (runs/r38_eco1_layout_trials.rst).

============================================ ========= ===========
Figure (r36's database, patched netlist)     Parity    Registered
                                                       take (r38)
============================================ ========= ===========
end points that differ in structure          2,613     3,254
of those proved unchanged by ABC             2,581     3,222
registers whose next state changed           33        33
new registers                                182       230
cells added                                  2,437     2,560
of those port taps (one buffer per register) 129       128
start gates removed (no loads left)          385       385
start nets with changed pins                 714       718
step time                                    46 s      38 s
============================================ ========= ===========

The 33 changed registers are ``u_ahb_regs.hrdata`` (32) and
``u_ahb_regs.status``. No spare, tie cell or register is among the removed
cells.

Two runs of the step at the same inputs wrote the same database
(sha256 95c051d01ed3c6e45e5f...) and the same change list.

The sign-off's equivalence check on the first patched netlist
(``make eco1-first-check``, new registers on their clock nets, nothing
placed) passed: 6 of 6 items in 30 s. The RTL check failed::

    FAIL  rtl          4 of 6 items passed, 340 s
          fail registers: 400 of 14261 registers' next states differ from the RTL:
          u_disparity_engine.front_slot[0], ...
          fail macros: 510 of 2749 macro inputs differ from the RTL: ...
          note: 46 registers of the RTL have no partner: ...
          u_feature_tracker.state[3], ... ring_l_read_enable[5] and 41 more

The registers named are those of units that the change does not touch. The
RTL check was then run on other netlists to find the cause.

================================================== ================
Netlist against its own RTL                        rtl check
================================================== ================
release 1.1 synthesis                              PASS, 118 s
release 1.2 synthesis (the reference of the ECO)   FAIL, 46 without partner
release 1.2 without the CRC unit                   PASS, 117 s
release 1.2 with the CRC's record input tied to 0  PASS
release 1.2 with the CRC over the egress input     FAIL, 46 without partner
release 1.2 synthesis, patience 12                 FAIL, 46 without partner
================================================== ================

The check loses its partners for the recoded registers (synthesis makes the
feature tracker's state machine one-hot) as soon as the CRC reads the records'
data, on the synthesized netlist as much as on the changed layout. The ECO's
netlist is proved equal to that synthesized netlist by the equivalence check.
The miss is listed in signoff/pending as a fault of the command
(``stereo_tracker-eco1:rtl``); the equivalence check, the bench on the RTL and
the gate-level simulation stand in. A list of the unpartnered registers under
``[[retimed]]`` made it worse (115 without partner) and is not used.
