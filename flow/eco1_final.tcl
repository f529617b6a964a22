# The release's post-route threshold swaps on the change, kept off the clock tree, which
# the change's frozen table holds as release 1.1 built it (run r39: two macro clock
# buffers went to SLVT). A swap refused here leaves the flow's own message in the log,
# so each refusal is printed before it.
rename replace_cell flow_replace_cell

proc replace_cell {instance master} {
  foreach iterm [[sta::sta_to_db_inst $instance] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      puts "eco1: clock cell [get_full_name $instance] kept as [get_property $instance ref_name], not [get_name $master]"
      return
    }
  }
  flow_replace_cell $instance $master
}

source $::env(FLOW_DIR)/eco.tcl
