First synthesis and the number of lanes
=======================================

Run ``make synth`` at commit c2807d3 (the complete RTL at ``LANES`` = 4), ORFS
synthesis for the slow corner with LVT logic cells, 4 threads, 254 s.

Figures from ``synth_stat.txt``:

======================================= ==========
Item                                    Count
======================================= ==========
Cells (macros and kept modules aside)   73,558
Flip-flops (DFFHQNx1)                   16,368
Clock gates (ICGx1)                     186
Buffers (BUFx2 and larger)              4,090
Macros                                  23
Standard-cell area                      about 10,990 um2
======================================= ==========

With the planned 4,000 hold buffers, 450 clock buffers and 108 spare groups
the outline script counts 79,397 cells. The requirements' estimate is about
51,000 and the plan's 57,000. The flops are the main difference: 16,368
against the plan's 12,600, of which the four lanes' pipelines take about
4,000, the search and reference windows about 3,500 and the candidate queue
2,676. The standard-cell area (10,990 um2 before scan) is close to the
plan's 9,200 um2 after scan, tree and repair, because most of the extra
cells are small.

``LANES`` stays 4. Two lanes would remove about 10,000 cells (two lanes of
about 5,000), which comes nearer 51,000, but the locked bench limits
(``bench_lane_cycles`` at most 64 and ``bench_candidate_latency`` at most
112) are written for four lanes, and two lanes would need 128 lane cycles a
candidate. The sign-off size bar (1.5 times the planned cells, buffers and
ties aside) is met at 51,000 as well as at the locked figure.
