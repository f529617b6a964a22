Integration notes
=================

``stereo_tracker`` is a flat hard block on ASAP7 with one supply pair (VDD
and VSS) and its own power grid up to M9. The SoC carries two copies, one per
tracking-camera pair. This note lists what the chip integration needs from
the block and gives it. Port behaviour is in the interface specification.

Placement and pins
------------------

============= ======================= ================================================
Edge          Ports                   Note
============= ======================= ================================================
West          ``pix_l_*`` (north      abuts the rectifier, 400 ps budget each way
              half), ``pix_r_*``
              (south half)
East          ``res_*``               toward the NoC bridge, 550 ps budget each way
North         ``ahb_*``, ``clk_ahb``, west half, 1.1 ns budget each way
              ``rst_ahb_n``
South         ``rst_core_n``,         west part
              ``scan_*``
South         ``clk_core``            in the channel of the first right-eye ring pair
                                      (x = 147.9 um on the die in runs r31 to r36), with the
                                      root buffer 3.7 um inside
============= ======================= ================================================

Signal routing inside the block uses M2 to M7. M8 and M9 carry only the
block's supply straps.

The die is 349.434 x 251.640 um (87,932 um2) at two lanes, with a margin of
3.24 um around the core. The keep-out is a 24 um square centred at 60% of the
die width and 45% of its height, with a 2 um halo. It holds no cells and no
wires or supply shapes on M1 to M4, and is meant for the SoC's thermal sensor
and process monitor. Both disparity lanes are placed around it, so the sensor
sits over the lanes.

Clocks and resets
-----------------

``clk_core`` runs at 1.0 GHz and ``clk_ahb`` at 400 MHz, asynchronous to each
other. Both run at 100 MHz in scan shift. Each reset is active low,
asynchronous at its pin and synchronized inside the block. Either domain can be
reset alone. The reset pins are bounded by a maximum delay of 1.0 ns to their
synchronizers and need no timing relation to their clocks.

Port budgets count from the mean clock arrival at the registers of the
port's clock (macros and clock gates left out), so the SoC's clock tree should deliver the block's clocks with the latency
that its own timing assumes for the neighbours. On the routed block of
release 1.1 (run r36; extracted, fakeram views typical only, so estimates),
with the tree built by structure, the sign-off read that mean arrival as:

========= ======== ======== ========
Clock     SS       TT       FF
========= ======== ======== ========
clk_core  355.5 ps 273.1 ps 225.3 ps
clk_ahb   215.7 ps 163.5 ps 133.1 ps
========= ======== ======== ========

Every ``clk_core`` port register lies within 44.4 ps of its clock's mean at
SS (budget 50 ps), and every ``clk_ahb`` port register within 59.5 ps
(budget 125 ps). Release 1.0 (run r24) read 410.8 ps, 307.0 ps and 248.6 ps
on ``clk_core`` and 271.3 ps, 205.0 ps and 168.3 ps on ``clk_ahb``.

Power
-----

The static drop limit is 2% per rail at the typical corner. The block's grid
is designed for 1.5% with feed points on M9 on a 40 um pitch, which stand for
the SoC grid's via stacks, with 2.0 mW per 256x128 macro and 1.2 mW per 256x64
macro (40.4 mW for the 23 macros) on top of the macros' own views. The feed
points are listed in signoff/stereo_tracker.sources.toml (54 per rail, written
by ``make sources`` from the grid). The M8 and M9 straps are 2 um wide on a
16.2 um pitch, and the SoC's vias must land on them. Run r36 read 1.27% on VDD
and 0.98% on VSS at the typical corner with the
workload's power (an estimate, as the macros' power is). In a hierarchy the drops
of the levels add, so the remaining 0.5% of the block's design margin is the
share that the grid above can take, and any more must be agreed.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_ahb``. ``scan_en`` high selects shift for
every scan flop and opens every clock gate. The scan flops have only an
inverting output, so a chain with an odd number of flops returns its data
inverted. The chain lengths are reported by ``make scan-shift``.

Steppings
---------

A0 carries spare groups of eleven gates and two scan flops on a 30 um grid,
with more groups beside the register file and the ``tie_carry`` loads. The A1
metal stepping keeps every A0 cell, its placement and the clock tree, and
changes only V1 and above. It makes the two late changes of the requirements.
The larger disparity wins on an equal cost, which moves the ``tie_carry`` net
of ``u_lane_min_0`` and ``u_best_cost`` from its tie-high cell to a tie-low
cell. ``STATUS`` gains bit 1, QUEUE_OVERFLOW, set when candidates were
dropped between two status snapshots and cleared by writing one (interface
specification of A1). Pins, outline, timing budgets and supply are the same
in both steppings, so the SoC sees only the new register bit and the tie
rule. The A1 sources are the A0 sources with the patches of eco/ applied
(``make a1-sources``).

Release 1.2
-----------

Release 1.2 adds a CRC of each frame's result records, so that firmware can
check what the NoC delivered against what the block sent. It is made as an
engineering change on release 1.1's routed A0 (``stereo_tracker-eco1``), and
A1 is made again on that changed A0, which is the one that tapes out. The
interface specification of release 1.2 (``make eco1-sources``, then
``build/eco1/src/doc/interface.rst``) defines the registers.

======= ============ ====== ===== ============================================
Address Name         Access Reset Contents
======= ============ ====== ===== ============================================
0x060   FRAME_CRC    RO     0     CRC-32 of the last frame whose trailer was
                                  taken
0x064   CRC_FRAME    RO     0     bits 15-0 that frame's number, bit 16 valid
======= ============ ====== ===== ============================================

The CRC is CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected input and
output, initial value 0xFFFFFFFF, final inversion), the routine of zlib and
Ethernet. It runs over the 16 bytes of each record as taken on the result
port, byte 0 being ``res_tdata[7:0]``, and covers a frame's trailer and the
``features`` feature records just before it, which is how firmware finds
them in the stream. Records sent before a core reset belong to a frame that
the reset cut short, and no CRC covers them. For example, the first frame
of the ``tracks`` case (three feature records and the trailer, 64 bytes)
gives ``FRAME_CRC`` 0x37BA0EBF and ``CRC_FRAME`` 0x00010000 (frame 0,
valid), as zlib's ``crc32`` of those bytes does; a frame with only its
trailer (``empty_band``, frame 1) gives 0x1678DC36.

Firmware reads ``CRC_FRAME``, then ``FRAME_CRC``, then ``CRC_FRAME`` again,
and repeats the three reads when the two frame numbers differ. Both
registers come with the status snapshot, so a trailer's pair reaches them
within the bound of the other counters (40 ``clk_core`` and 10 ``clk_ahb``
cycles). A register reset clears both at once. A core reset clears them
from the first snapshot after it, until which the register file keeps its
last snapshot, as it does for the counters. The first snapshot after a core
reset carries a mark, and ``STATUS.FRAMING_ERROR`` takes its count without
comparing, so a core reset that clears a nonzero framing count no longer
sets the bit. A1's ``STATUS.QUEUE_OVERFLOW`` follows the same rule.

The ID register still reads 0x5354_0100, so firmware tells release 1.2 from
1.1 only by ``CRC_FRAME``'s valid bit after a frame. Pins, pin order,
outline and port budgets are those of release 1.1.

Views
-----

The hand-off views are built by ``make views`` once the block is routed, in
``build/views``, and for A1 by ``make views-a1`` in ``build/a1/views``: the
GDS, the abstract LEF, a Liberty timing model for the slow and one for the
fast corner (each written in a session of its own, so that neither takes the
other's delays), the routed netlist, its SPEF and the SDC of each mode and
corner. The timing models are written from a copy of the final SDC without
its driving cells, since the model would otherwise count a clock port's
driving cell into every arc. The fakeram macros have typical-only views, so
every timing and power figure that rests on them is an estimate.

The block's own constraints (``constraints/stereo_tracker_func.sdc`` and
``constraints/stereo_tracker_shift.sdc``) source a helper of the sign-off
tool for the mean clock arrival, so they are not handed off. The views hold
stand-alone files instead, which source nothing and write out every clock,
case analysis, port delay, load, driving cell, exception and derate:

====== ====== =================================
Mode   Corner SDC
====== ====== =================================
func   slow   ``stereo_tracker_func_slow.sdc``
func   fast   ``stereo_tracker_func_fast.sdc``
shift  slow   ``stereo_tracker_shift_slow.sdc``
shift  fast   ``stereo_tracker_shift_fast.sdc``
====== ====== =================================

The port delays in these files are numbers from the ideal clock edge, taken
from the final database of the build (``6_final.odb`` with
``6_final.spef``); release 1.1's files are those of run r36, whose header
names the build folder (``VIEWS_RUN``, by default the flow's build folder). A budget counts from the register
of its clock whose arrival lies nearest the clock's mean, as the sign-off
times it. An input delay is the budget plus that register's late arrival on
the setup side and plus its early arrival on the hold side, and an output
delay is the budget less the same arrivals, with the derates applied. The
numbers therefore hold for one layout and one corner, which is why each
corner has a file of its own. On run r36 the functional files count from
these arrivals (the views' own timing, which reads the means within 0.4 ps
of the sign-off's):

========= ====== ======== ============================== ========== =========
Clock     Corner Mean     Reference register             Early      Late
========= ====== ======== ============================== ========== =========
clk_core  slow   355.1 ps ``u_disparity_engine.window``  329.9 ps   381.2 ps
clk_core  fast   225.1 ps ``u_disparity_engine``         210.4 ps   240.2 ps
                          ``.front_slot``
clk_ahb   slow   215.4 ps ``u_status_cdc.dst_data``      199.5 ps   232.6 ps
clk_ahb   fast   133.0 ps ``u_status_cdc.dst_data``      123.4 ps   142.8 ps
========= ====== ======== ============================== ========== =========

``flow/write_sdc.tcl`` writes the files, and ``make check-views-sdc`` (run by
``make views``) loads the routed block with each file and with its mode's own
constraints. It fails if any constraint other than a port delay differs as
the timer writes it back, or if any port's arrival or required time, or the
worst setup or hold slack of any path group, differs by more than 0.01 ps.
