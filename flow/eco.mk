# post-route hold repair
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_CHAIN = 4
export ECO_SETUP_ROOM = 40
export ECO_ROUTE_ATTEMPTS = 4
export ECO_PORT_CELL = BUFx4_ASAP7_75t_L
