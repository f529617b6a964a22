# post-route repair
export ECO_MAX_PASSES = 200
export ECO_HOLD_ROUNDS = 3
export ECO_ROUTE_ATTEMPTS = 4
