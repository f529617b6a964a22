Runs
====

One row per run that decided something. Slack is at the slow corner in the
functional mode; before the clock tree it uses ideal clocks and placement
parasitics. Overflow and DRC need routing, which no run has reached yet. Run
r06 is a trial of the stock clock tree on a copy of r04's database.

=== ======= ================== ======= ========= ====== ======== === ========== =====================================================
Run Commit  Stage reached      WNS     TNS       Hold   Overflow DRC Area (um2) Decided
=== ======= ================== ======= ========= ====== ======== === ========== =====================================================
r01 c2807d3 synthesis                                                37,825     ``LANES`` stays 4
r02 c2807d3 placement          -324 ps -9,300 ps                     40,057     port counters off the input path
r03 a83b6b3 placement          +18 ps  0                             40,173     spares to 2%, supply of repair buffers
r04 3bbc447 placement          +6.7 ps 0                             40,201     CI green; the placed figures of the README
r06 3bbc447 clock tree (trial) +1.2 ps 0         -98 ps              41,068     stock tree unusable: 206 ps skew, 12,737 hold buffers
=== ======= ================== ======= ========= ====== ======== === ========== =====================================================

r05 is the record of the project's own checks on damaged inputs.

Area is the design area with the macros (27,387 um2 of it), as the flow
reports it.
