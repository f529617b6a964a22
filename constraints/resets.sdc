# The reset pins are asynchronous and each enters only its reset_sync, so the path to
# the first stage is bounded rather than timed against a clock, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
