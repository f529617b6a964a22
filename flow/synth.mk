export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# logic is mapped to LVT only, other flavours come from repair
SYNTH_DONT_USE_CELLS = *_ASAP7_75t_R *_ASAP7_75t_SL
