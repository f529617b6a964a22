source $::env(FLOW_DIR)/scan_swap.tcl

# The tie cells of the cost_compare instances were kept from the tie repair. From here
# on only their nets are kept, so that the grid connects their supply pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match */tie_carry_tie [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
