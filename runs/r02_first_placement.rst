First placement of the full block
=================================

Run ``make place BUILD=build/lead`` at commit c2807d3, 4 threads, placement
with timing repair at the slow and fast corners (2,094 s for the place
stage). Timing was read with OpenSTA on ``3_4_place_resized.odb`` at the
slow corner with placement parasitics, the functional SDC, 5% derates and
30 ps of setup uncertainty.

The worst paths all ended on the frame and feature counters of the result
port:

.. code-block:: text

   Startpoint: res_tready (input port clocked by clk_core)
   Endpoint: u_result_egress.frame_count[31]$_SDFFE_PN0P_
                         550.0  550.0 ^ input external delay
   ... 11 levels of OR gates of the 32-bit increment ...
                        -324.5   slack (VIOLATED)
   worst slack max -324.46
   tns max -9300.40

The counters had just been moved to the port handshake, and ``res_tready``,
which arrives 550 ps into the cycle, drove the enable of the whole
increment. Of the 200 worst endpoints, 64 were these counters, one was the
drop total of the candidate queue (-10 ps, its enable came straight from the
corner stream), and every other endpoint met.

Fix (commit a83b6b3): the port handshake and the drop event are registered,
and the counters count one cycle later. The bench's eleven runs still pass.
The next placement (run r03) met timing at the slow corner.

=================== ========== ========
Figure              r02        r03
=================== ========== ========
Worst setup slack   -324 ps    see r03
TNS                 -9.3 ns    see r03
=================== ========== ========
