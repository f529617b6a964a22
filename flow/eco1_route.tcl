source $::env(SCRIPTS_DIR)/load.tcl
set ::eco1_dir [expr {[info script] ne "" ? [file dirname [file normalize [info script]]] : $::env(FLOW_DIR)}]
# ECO1_FROM_ROUTED=1 takes up again after the first detailed routing, and
# ECO1_FROM_REPAIRED=1 after the routing of the repair
set from_routed [env_var_equals ECO1_FROM_ROUTED 1]
set from_repaired [env_var_equals ECO1_FROM_REPAIRED 1]
load_design [expr {$from_repaired ? "eco1_repaired.odb" : $from_routed ? "eco1_routed.odb" : "eco1_place.odb"}] eco1_place.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_names {path} {
  set stream [open $path]
  set names [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
  return $names
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Detailed routing of the changed nets, every other wire kept. The router can stop on a
# pin that has no access point once the wires beside it stand (DRT-1231, which names the
# pin only in the log). The nets of that pin's cell then lose their wires as well, get
# guides from the global router, and the router runs again.
proc route_changed {label} {
  set report $::env(REPORTS_DIR)/eco1_route_drc_$label.rpt
  run_detailed $label $report
  set violations [violations_in $report]
  puts "eco1_route: $label detailed routing left $violations violations"
  if {$violations} {
    set violations [mend_markers $label $report]
  }
  return $violations
}

proc run_detailed {label report} {
  set log $::env(REPORTS_DIR)/eco1_route_$label.log
  set arguments [list -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  set cleared {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeFileBegin $log
    set stopped [catch {detailed_route {*}$arguments} message]
    utl::teeFileEnd
    if {!$stopped} {
      break
    }
    set stream [open $log]
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {![llength $pins] || $attempt == 4} {
      error "eco1_route: detailed routing stopped: $message"
    }
    set nets {}
    foreach {all pin} $pins {
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco1_route: no cell for $pin"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    set nets [lsort -unique $nets]
    lappend cleared {*}$nets
    lappend ::pin_access_nets {*}$nets
    puts "eco1_route: $label attempt $attempt stopped on DRT-1231 at [join [lmap {all pin} $pins {set pin}] {, }]; wires of [destroy_wires $nets] nets of those cells destroyed"
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion_$label$attempt.rpt
  }
  puts "eco1_route: $label: [llength [lsort -unique $cleared]] nets routed again for pin access"
}

# nets named by the router's violation markers, supply nets left out
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}

# Violations that the router leaves stand mostly between rerouted nets and the held wires
# of untouched ones, which it cannot move (run r39: 311 after the first pass, 107 of them
# against untouched nets). Every net that a marker names loses its wires, untouched ones
# included, and is routed again alone, every other net held with its wires and without
# guides; up to ECO1_MARKER_ROUNDS rounds.
proc mend_markers {label report} {
  set violations [violations_in $report]
  for {set round 1} {$violations && $round <= $::env(ECO1_MARKER_ROUNDS)} {incr round} {
    set nets [marker_nets $report]
    set untouched [llength [lmap name $nets {expr {[dict exists $::is_changed $name] ? [continue] : $name}}]]
    lappend ::marker_nets {*}$nets
    puts "eco1_route: $label round $round: $violations violations name [llength $nets] nets, $untouched of them untouched; wires of [destroy_wires $nets] destroyed"
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion_${label}_round$round.rpt
    set keep {}
    foreach name $nets {
      dict set keep $name 1
    }
    puts "eco1_route: guides of [clear_guides $keep] other nets cleared"
    set report $::env(REPORTS_DIR)/eco1_route_drc_${label}_round$round.rpt
    run_detailed ${label}_round$round $report
    set violations [violations_in $report]
    puts "eco1_route: $label round $round left $violations violations"
  }
  puts "eco1_route: $label: [llength [lsort -unique $::marker_nets]] nets routed again for violation markers, \
    [llength [lmap name [lsort -unique $::marker_nets] {expr {[dict exists $::is_changed $name] ? [continue] : $name}}]] of them untouched"
  return $violations
}

# Threshold swaps of start cells, within their footprints, follow in the flow's own ECO
# stage (flow/eco.tcl with flow/eco.mk), which reads the filled database under the name
# that the routing stage gives it. Its path queries crashed in this session once the
# resizer had edited the netlist (an assertion in Path::prevArc).
proc finish {violations} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
  file copy -force $::env(RESULTS_DIR)/eco1_place.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  if {$violations} {
    error "eco1_route: $violations routing violations left"
  }
}

proc violations_in {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

if {$from_repaired} {
  finish [violations_in $::env(REPORTS_DIR)/eco1_route_drc_repaired.rpt]
  exit
}

set ::pin_access_nets {}
set ::marker_nets {}
if {![info exists ::env(ECO1_MARKER_ROUNDS)]} {
  set ::env(ECO1_MARKER_ROUNDS) 3
}

proc clear_guides {keep} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $keep [$net getName]] && [llength [$net getGuides]]} {
      $net clearGuides
      incr cleared
    }
  }
  return $cleared
}

# global routing
# The global router routes the nets that have no wires, which are the changed nets once
# their wires are destroyed; incremental global routing in a new session reroutes
# nothing. The detailed router reroutes every net that has guides, and the stored
# guides of the untouched nets would have it route the whole block again (run r18: 31.6
# GB at 15% of its first pass), so the untouched nets lose their guides and keep their
# wires, which the detailed router takes as they are.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set changed [read_names $::env(RESULTS_DIR)/eco1_nets.txt]
set access [read_names $::env(RESULTS_DIR)/eco1_access_nets.txt]
set ::is_changed {}
foreach name [concat $changed $access] {
  dict set ::is_changed $name 1
}
if {!$from_routed} {
  puts "eco1_route: wires of [destroy_wires $changed] of [llength $changed] changed nets destroyed"
  puts "eco1_route: wires of [destroy_wires $access] untouched nets over the new cells destroyed"
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt -verbose
  puts "eco1_route: guides of [clear_guides $::is_changed] untouched nets cleared"

  # detailed routing
  set violations [route_changed placed]
  write_db $::env(RESULTS_DIR)/eco1_routed.odb
} else {
  # taken up again after the first detailed routing: its markers are mended first
  set violations [mend_markers placed $::env(REPORTS_DIR)/eco1_route_drc_placed.rpt]
  if {$::marker_nets ne {}} {
    write_db $::env(RESULTS_DIR)/eco1_routed.odb
  }
}

# Extraction rewrites the encoding of every wire, and the detailed router then reads
# the untouched nets as broken (checkConnectivity, then a crash in its first pass), so
# each extraction runs in a session of its own on the written database.
proc extract {odb spef} {
  set ::env(ECO1_EXTRACT_ODB) $odb
  set ::env(ECO1_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads 1 -exit $::eco1_dir/eco1_extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# routed timing
if {!$from_routed || $::marker_nets ne {}} {
  extract $::env(RESULTS_DIR)/eco1_routed.odb $::env(RESULTS_DIR)/eco1_routed.spef
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco1_routed.spef
  }
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
      puts [format "eco1_route: %-8s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps" $label $corner $check $worst $total]
    }
  }
}
report_slack routed
report_check_types -max_slew -max_capacitance -violators

# repair of the changed paths
# The nets that the change left alone, and those only routed again for pin access, are
# held, so the resizer buffers only the changed nets. Start cells cannot be held, as the
# resizer then stops on the first changed net whose loads it would rewire (RSZ-3006), so
# a start cell that it sized to another footprint gets its own master back; a swap to
# another threshold flavour stays. The resizer works on the extracted parasitics
# (EST-0027): with global routing's, which only the rerouted nets have, it stops on the
# first net without a route (RSZ-0074).
foreach name $changed {
  dict set is_repairable $name 1
}
foreach net [$block getNets] {
  if {![dict exists $is_repairable [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}

proc restore_start_sizes {before} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $::is_new $name]} {
      continue
    }
    set master [dict get $before $name]
    if {[footprint $master] ne [footprint [[$inst getMaster] getName]]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
      incr restored
    }
  }
  return $restored
}

set new_cells [read_names $::env(RESULTS_DIR)/eco1_cells.txt]
set ::is_new {}
foreach name $new_cells {
  dict set ::is_new $name 1
}
repair_design -slew_margin 30 -verbose
puts "eco1_route: [restore_start_sizes $before] start cells sized back after design repair"
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 200 -verbose
puts "eco1_route: [restore_start_sizes $before] start cells sized back after setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_passes 200 -verbose
puts "eco1_route: [restore_start_sizes $before] start cells sized back after hold repair"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# nets of the cells that repair added or resized
set repaired {}
set added 0
set resized 0
set swapped_flavour 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr swapped_flavour [expr {[footprint [dict get $before $name]] eq [footprint [[$inst getMaster] getName]]}]
  }
  # a swap between threshold flavours keeps the pins, so its nets keep their wires
  if {[dict exists $before $name] && [footprint [dict get $before $name]] eq [footprint [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $before $name]} {
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend repaired [[$iterm getNet] getName]
    }
  }
}
set repaired [lsort -unique $repaired]
puts "eco1_route: repair added $added cells, resized $resized to another footprint and swapped $swapped_flavour to another threshold flavour, [llength $repaired] nets to route again"

if {[llength $repaired]} {
  # only the repair's cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [footprint [dict get $before [$inst getName]]] eq [footprint [[$inst getMaster] getName]]
        && [$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement
  destroy_wires $repaired
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion_repair.rpt -verbose
  foreach name $repaired {
    dict set is_repaired $name 1
  }
  puts "eco1_route: guides of [clear_guides $is_repaired] nets that keep their wires cleared"
  set violations [route_changed repaired]
  write_db $::env(RESULTS_DIR)/eco1_repaired.odb
  extract $::env(RESULTS_DIR)/eco1_repaired.odb $::env(RESULTS_DIR)/eco1_repaired.spef
}
report_slack repaired

report_check_types -max_slew -max_capacitance -violators

finish $violations
