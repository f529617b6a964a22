# Detailed routing stops after 32 passes, so that a run that does not converge still
# reaches the final stage and sign-off reads its violations.
export DETAILED_ROUTE_END_ITERATION = 32
