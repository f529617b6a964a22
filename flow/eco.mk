# post-route repair by threshold-voltage swaps, aiming past the hold bar by the 3 ps that
# rebuilds of one commit moved it (runs r24, r25 and r28) and the 4.7 ps by which the
# ECO's own timing read above the sign-off's in run r35 (an input port's path at FF,
# +5.0 ps in the ECO and +0.3 ps at sign-off; 1.5 ps on run r31), rounded up
export ECO_HOLD_MARGIN = 10
export ECO_SETUP_ROOM = 30
# moves of the change's second setup repair, which sizes no start cell (flow/eco1_route.tcl);
# pin swaps and clones would rewire start gates on held nets (ODB-0372 in run r39)
export ECO1_SETUP_MOVES = vt_swap,buffer,split
# port budgets of 50 and 125 ps less 6 ps: the 3 ps that the release aims inside them,
# and 3 ps for the ECO reading late arrivals where the sign-off reads the middle of
# early and late ones (5% derates on about 50 ps of offset)
export ECO_PORT_SKEW = clk_core 44 clk_ahb 119
