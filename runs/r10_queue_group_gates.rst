Candidate queue behind group clock gates
========================================

Runs r08 and r09 showed the candidate queue's 128 per-entry clock gates
crowding the clock routing: with clock nets on M4 to M7, where the tree is
estimated, global routing overflowed (16,930 at iteration 10, run r08), and
with clock nets on M2 to M7 the overflow went but hold at global routing
fell to -224 ps (r08) and -40 ps (r09). Commit ac8e556 puts the queue's 128
entries behind eight clock gates, one per group of 16 entries enabled by a
write to the group, with a write enable per entry inside the group. Commit
c4db21d moves the clock nets back to M4 to M7. The flow of those commits ran
through global routing on 4 threads, once with clock nets on M2 to M7 and
once on M4 to M7.

============================== ===================== ============== ==============
Figure                         per-entry gates       group gates,   group gates,
                                                     clocks M2-M7   clocks M4-M7
============================== ===================== ============== ==============
Cells after synthesis          73,460 (r09)          76,939         76,939
Clock gates                    186                   66             66
Placed WNS, slow corner        +23.8 ps (r09)        +3.4 ps        +3.4 ps
Hold buffers after the tree    3,304 (r08)           2,554          2,554
Global routing overflow        16,930 on M4-M7 (r08) 0              0
Setup at global routing        -74.4 ps (r09)        -25.7 ps       -25.5 ps
Hold at global routing         -40.2 ps (r09)        -49.1 ps       -6.6 ps
                                                     (918 ends)     (4 ends)
============================== ===================== ============== ==============

Slack at global routing is without repair there. The clock nets below the
queue's gates fell from 512 to 160. With the clock routed where the tree was
estimated, hold at global routing is nearly met, so the clock nets stay on
M4 to M7. The cost is 3,479 cells: a multiplexer in front of each of the
2,560 entry flops and buffers on the 16 group select nets, and the outline
that 46% gives grows to 358.51 x 255.96 um. The worst setup paths at global
routing are the queue's 32-bit drop counter (-25.5 ps) and 24 paths from
``res_tready`` into the result egress registers (up to -23.9 ps), whose clock
arrives about 45 ps before the launch reference. Detailed routing of this
RTL has not been run.
