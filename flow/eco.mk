# post-route repair by threshold-voltage swaps
export ECO_HOLD_MARGIN = 3
export ECO_SETUP_ROOM = 30
