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

# setup misses
# The routing step's repair times new wires on their global routes, and a path can miss
# once they are routed (run r40: -8.2 ps at SS into the CRC). The flow's stage swaps for
# hold only while setup is met, so this pass runs first, at the stage's first timing
# report: the worst path's cells go to SLVT, the latest first and one a pass, while the
# worst hold stays at the flow's margin or where it was.
proc setup_swaps {} {
  # The release's setup aim at SS is +10 ps. Later readings of paths that the stage does
  # not touch differ by up to 0.7 ps (run r41: +10.6 ps here, +9.87 ps in the A1 timing
  # step on A1's own extraction), so the pass aims 5 ps above it.
  set setup_margin 15
  set setup_swaps 0
  while {[worst max] < $setup_margin} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set swapped 0
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set faster [flavour $master SL]
      if {$faster eq "" || [string match *_SL $master]} {
        continue
      }
      set hold [worst min]
      set setup [worst max]
      flow_replace_cell $cell $faster
      if {[worst min] < min($hold, $::env(ECO_HOLD_MARGIN)) || [worst max] <= $setup} {
        flow_replace_cell $cell [lindex [get_lib_cells $master] 0]
        continue
      }
      puts "eco1: setup [get_full_name $cell] $master to [get_name $faster]"
      incr setup_swaps
      set swapped 1
      break
    }
    if {!$swapped} {
      puts "eco1: no swap left on the worst setup path, [format %.1f [worst max]] ps"
      break
    }
  }
  puts "eco1: $setup_swaps cells swapped to SLVT for setup"
  report_slack setup
}

rename report_checks flow_report_checks
set setup_pass_done 0

proc report_checks {args} {
  if {!$::setup_pass_done} {
    set ::setup_pass_done 1
    setup_swaps
  }
  flow_report_checks {*}$args
}

# the stage writes every swap, these included, into 5_route.odb
source $::env(FLOW_DIR)/eco.tcl
