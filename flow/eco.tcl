# Post-route repair by threshold-voltage swaps. LVT, RVT and SLVT cells of a name share
# their footprint and pins, so a swap needs no new routing. Rerouting after inserted
# buffers broke the block's routing on this database: with a fresh global route the
# detailed router reported 740,000 violations at 20% of its first pass, and with the
# stored guides untouched nets lost their pins (DRT-0206).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/netlist_procs.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# one extraction serves both corners, as the rules hold a single model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc report_slack {label} {
  set violations 0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
      puts [format "eco: %-8s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps" $label $corner $check $worst $total]
      if {$worst < 0} {
        incr violations
      }
    }
  }
  return $violations
}

proc worst {min_max} {
  set worst 1.0
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $min_max])}]
  }
  return [expr {$worst * 1e12}]
}

# the same cell in another flavour, or nothing
proc flavour {master suffix} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet $stem$suffix] 0]
}

proc setup_room {cell} {
  set room 1e9
  foreach pin [get_pins -of_objects $cell] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $room} {
      set room $slack
    }
  }
  return $room
}

# the buffer that drives a clock net, in its SLVT flavour while setup stays met and
# the worst hold gets no worse
proc faster_clock_driver {net label} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set buffer [get_cells [[$driver getInst] getName]]
    set master [get_property $buffer ref_name]
    set faster [flavour $master SL]
    if {![regexp {^(BUF|ICG)} $master] || $faster eq "" || [string match *_SL $master]} {
      continue
    }
    set hold [worst min]
    replace_cell $buffer $faster
    if {[worst max] < 0 || [worst min] < $hold} {
      replace_cell $buffer [lindex [get_lib_cells $master] 0]
      puts "eco: $label clock buffer [get_full_name $buffer] kept"
      continue
    }
    puts "eco: $label clock buffer [get_full_name $buffer] $master to [get_name $faster]"
  }
}

# routed timing
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_slack routed

# macro clocks
# A hold miss at a macro input is mended first by a faster clock buffer in front of
# that macro, which moves the capture edge earlier for all of its inputs at once, as
# long as setup stays met. The macros of the far corner take the late end of the
# free-running tree (run r19: 8.5 ps short at the fast corner on a feature table).
set macros {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set cell [get_cells -of_objects $endpoint]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set macros [get_full_name $cell] $cell
  }
}
dict for {name cell} $macros {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    faster_clock_driver $net $name
  }
}

# hold misses, each endpoint with its worst path's data cells
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "SIGNAL"} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  lappend misses [get_property $path endpoint] $cells
}
puts "eco: [expr {[llength $misses] / 2}] hold endpoints miss"

# a miss is mended by slowing its path's LVT cells to RVT, latest first, while each
# keeps the setup room
set swapped 0
foreach {pin cells} $misses {
  foreach cell [lreverse $cells] {
    if {[get_property $pin slack_min] >= $::env(ECO_HOLD_MARGIN)} {
      break
    }
    set master [get_property $cell ref_name]
    set slower [flavour $master R]
    if {![string match *_L $master] || $slower eq "" || [setup_room $cell] < $::env(ECO_SETUP_ROOM)} {
      continue
    }
    replace_cell $cell $slower
    if {[worst max] < 0} {
      replace_cell $cell [flavour $master L]
      continue
    }
    incr swapped
  }
  puts [format "eco: %s hold slack %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
}
puts "eco: $swapped cells swapped to RVT for hold"

# register clocks
# A hold miss that the data path cannot mend, such as a scan input whose only cells
# are RVT buffers, gets a faster flavour of the capture flop's clock buffer, under the
# same conditions as a macro's. Where that is not enough, the buffers and the clock
# gate above it follow, up to six stages (run r21: a chain head 9.4 ps short at the
# fast corner behind an SLVT leaf buffer).
set late_pins [lmap path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
  get_property $path endpoint
}]
foreach pin $late_pins {
  set cell [get_cells -of_objects $pin]
  set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  for {set stage 0} {$stage < 6 && $net ne "NULL" && [get_property $pin slack_min] < $::env(ECO_HOLD_MARGIN)} {incr stage} {
    faster_clock_driver $net [get_full_name $cell]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}

# port registers
# The sign-off holds each register on a port path within its budget of the mean clock
# arrival at all of that clock's registers (macros and clock gates left out), at every
# corner. A port register whose clock arrives more than its clock's margin in
# ECO_PORT_SKEW after that mean, at either corner, gets the faster flavour of its own
# clock driver, and one that arrives more than the margin before it the slower one
# (LVT to RVT, SLVT to LVT). A swap stays only while setup is met, the worst hold gets
# no worse and the register comes nearer the mean without taking another port register
# past the margin. Release 1.0's ECO measured from the mean of the port registers
# alone, and read 15 ps nearer than the sign-off did (run r32: u_pix_ingress_r.beat_valid
# 33.1 ps before that mean, 48.3 ps before the sign-off's at SS, budget 50 ps).
source $::env(FLOW_DIR)/clock_domain.tcl

set ports [get_ports {pix_* res_* ahb_* scan_in* scan_out*}]
set port_clock_pins {}
foreach cell [concat [get_fanout -from $ports -flat -endpoints_only -only_cells] [get_fanin -to $ports -flat -startpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [clock_port_of $clock_pin] ne ""} {
    dict set port_clock_pins [clock_port_of $clock_pin] [$inst getName] $clock_pin
  }
}

# every register clock pin of each clock, as the sign-off's mean counts them
set register_clock_pins {}
foreach clock [dict keys $port_clock_pins] {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins $iterm
  }
  if {![llength $pins]} {
    error "eco: no register clock pins on $clock"
  }
  dict set register_clock_pins $clock $pins
  puts "eco: $clock mean over [llength $pins] register clock pins"
}

# each port register's arrival less the mean of all its clock's registers, per corner
proc port_offsets {clock_pins all_pins} {
  worst max
  set offsets {}
  foreach corner $::env(CORNERS) {
    set arrivals [lmap clock_pin $all_pins {corner_arrival $clock_pin $corner}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach clock_pin $clock_pins {
      dict lappend offsets $clock_pin [expr {[corner_arrival $clock_pin $corner] - $mean}]
    }
  }
  return $offsets
}

# the offset furthest from the mean, with its sign
proc furthest {offsets clock_pin} {
  set values [dict get $offsets $clock_pin]
  set late [tcl::mathfunc::max {*}$values]
  set early [tcl::mathfunc::min {*}$values]
  return [expr {abs($early) > abs($late) ? $early : $late}]
}

# whether a trial takes some port register further than the margin and than before,
# by more than the 0.1 ps that a swap moves the mean of all registers
proc pushed {offsets trial margin} {
  dict for {clock_pin values} $trial {
    foreach value $values before [dict get $offsets $clock_pin] {
      if {abs($value) > max(abs($before) + 0.1, $margin)} {
        return 1
      }
    }
  }
  return 0
}

proc widest {offsets} {
  set widest 0.0
  foreach values [dict values $offsets] {
    foreach value $values {
      set widest [expr {max($widest, abs($value))}]
    }
  }
  return $widest
}

dict for {clock registers} $port_clock_pins {
  set clock_pins [dict values $registers]
  set all_pins [dict get $register_clock_pins $clock]
  set offsets [port_offsets $clock_pins $all_pins]
  set margin [dict get $::env(ECO_PORT_SKEW) $clock]
  foreach clock_pin $clock_pins {
    set driver [driver_of [$clock_pin getNet]]
    set offset [furthest $offsets $clock_pin]
    if {abs($offset) <= $margin || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    if {$offset > 0} {
      set other [expr {[string match *_SL $master] ? "" : [flavour $master SL]}]
    } elseif {[string match *_SL $master]} {
      set other [flavour $master L]
    } else {
      set other [flavour $master R]
    }
    if {$other eq "" || [get_name $other] eq $master} {
      continue
    }
    set buffer [get_cells [$inst getName]]
    set hold [worst min]
    replace_cell $buffer $other
    set trial [port_offsets $clock_pins $all_pins]
    set reasons {}
    if {[worst max] < 0} {
      lappend reasons [format "setup %.1f ps" [worst max]]
    }
    if {[worst min] < $hold} {
      lappend reasons [format "hold %.1f ps against %.1f ps" [worst min] $hold]
    }
    if {abs([furthest $trial $clock_pin]) >= abs($offset)} {
      lappend reasons [format "%.1f ps from the mean with %s" [furthest $trial $clock_pin] [get_name $other]]
    }
    if {[pushed $offsets $trial $margin]} {
      lappend reasons "another port register past the margin"
    }
    if {[llength $reasons]} {
      replace_cell $buffer [lindex [get_lib_cells $master] 0]
      puts [format "eco: port register %s clock buffer %s (%s) kept, %.1f ps from the mean: %s" \
        [[$clock_pin getInst] getName] [$inst getName] $master $offset [join $reasons ", "]]
    } else {
      set offsets $trial
      puts [format "eco: port register %s clock buffer %s %s to %s, %.1f ps from the mean" \
        [[$clock_pin getInst] getName] [$inst getName] $master [get_name $other] [furthest $offsets $clock_pin]]
    }
  }
  set extremes [lsort -real -index 1 [lmap clock_pin $clock_pins {
    list [[$clock_pin getInst] getName] {*}[dict get $offsets $clock_pin]
  }]]
  puts [format "eco: %s port registers within %.1f ps of the mean of its registers; earliest %s, latest %s (ps at each corner)" \
    $clock [widest $offsets] [lindex $extremes 0] [lindex $extremes end]]
}

# pins over the slew limit get a faster driver
with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set slow_pins [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report]
foreach {line name} $slow_pins {
  set cell ""
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
    }
  }
  if {$cell eq ""} {
    puts "eco: $name has no driver"
    continue
  }
  set master [get_property $cell ref_name]
  set faster [flavour $master SL]
  if {$faster eq "" || [string match *_SL $master]} {
    puts "eco: $name driven by [get_full_name $cell], no faster flavour"
    continue
  }
  set hold [worst min]
  replace_cell $cell $faster
  if {[worst min] < min($hold, 0.0)} {
    replace_cell $cell [lindex [get_lib_cells $master] 0]
    puts "eco: $name driver [get_full_name $cell] kept, SLVT would miss hold"
    continue
  }
  puts "eco: $name driver [get_full_name $cell] $master to [get_name $faster]"
}

# repaired timing
report_check_types -max_slew -violators
report_slack repaired

# The extraction rewrites the wires' encoding, and the GDS stream then drops short
# segments of them (gds/wires in sign-off), so the swaps go into a fresh copy.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/5_3_fillcell.odb
set fresh_block [[$fresh getChip] getBlock]
set copied 0
foreach inst [$block getInsts] {
  set copy [$fresh_block findInst [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$copy eq "NULL"} {
    error "eco: [$inst getName] is not in the routed database"
  }
  if {[[$copy getMaster] getName] ne $master} {
    $copy swapMaster [$fresh findMaster $master]
    incr copied
  }
}
puts "eco: $copied swaps written to 5_route.odb"
odb::write_db $fresh $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
