source $::env(SCRIPTS_DIR)/load.tcl
set ::eco1_dir [expr {[info script] ne "" ? [file dirname [file normalize [info script]]] : $::env(FLOW_DIR)}]

# The routing step of the change runs in phases, each an OpenROAD session of its own that
# flow/eco1_stage.py starts in turn from the phase that the previous one names in
# eco1_next.txt:
#   guide    the changed nets and the untouched nets over the new cells lose their wires
#            and get guides; every other net keeps its wires and loses its guides
#   detail   detailed routing of the nets with guides, every other wire held
#   repair   extraction, repair of the changed paths, legalization of the repair's cells
#   finish   extraction and timing of the repaired change, fillers, 5_3_fillcell.odb
# The detailed router keeps its own copy of the design between runs in one session, and
# wires destroyed after a run stay in that copy: in run r39 a second run in the session,
# after DRT-1231 or on the nets of its violation markers, left 335 violations standing
# round after round, and the same rounds on the written database in a new session
# ended at none. So a session that edits wires after detailed routing writes the
# database and the next phase routes it in a new one.
set phase $::env(ECO1_PHASE)
set label [expr {[info exists ::env(ECO1_LABEL)] ? $::env(ECO1_LABEL) : "placed"}]
set round [expr {[info exists ::env(ECO1_ROUND)] ? $::env(ECO1_ROUND) : 0}]
set attempt [expr {[info exists ::env(ECO1_ATTEMPT)] ? $::env(ECO1_ATTEMPT) : 1}]
set marker_rounds [expr {[info exists ::env(ECO1_MARKER_ROUNDS)] ? $::env(ECO1_MARKER_ROUNDS) : 3}]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc next_phase {args} {
  set stream [open $::env(RESULTS_DIR)/eco1_next.txt w]
  puts $stream [join $args " "]
  close $stream
}

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path]
  set names [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
  return $names
}

proc add_names {path names} {
  set stream [open $path a]
  foreach name $names {
    puts $stream $name
  }
  close $stream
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

proc violations_in {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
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

# The global router routes the nets that have no wires; the detailed router then routes
# every net that has guides and takes the wires of the others as they stand.
proc guide {names label} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion_$label.rpt
  set keep {}
  foreach name $names {
    dict set keep $name 1
  }
  return [clear_guides $keep]
}

proc changed_names {} {
  set names {}
  foreach name [concat [read_names $::env(RESULTS_DIR)/eco1_nets.txt] [read_names $::env(RESULTS_DIR)/eco1_access_nets.txt]] {
    dict set names $name 1
  }
  return $names
}

# Extraction rewrites the encoding of every wire, so it runs in a session of its own on
# the written database.
proc extract {odb spef} {
  set ::env(ECO1_EXTRACT_ODB) $odb
  set ::env(ECO1_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads 1 -exit $::eco1_dir/eco1_extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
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

if {$phase eq "guide"} {
  load_design eco1_place.odb eco1_place.sdc
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  foreach name {eco1_pin_access_nets.txt eco1_marker_nets.txt} {
    file delete -force $results/$name
  }
  set changed [read_names $results/eco1_nets.txt]
  set access [read_names $results/eco1_access_nets.txt]
  puts "eco1_route: wires of [destroy_wires $changed] of [llength $changed] changed nets destroyed"
  puts "eco1_route: wires of [destroy_wires $access] untouched nets over the new cells destroyed"
  puts "eco1_route: guides of [guide [concat $changed $access] placed] untouched nets cleared"
  write_db $results/eco1_guided.odb
  next_phase detail placed 0 1
  exit
}

if {$phase eq "detail"} {
  load_design eco1_guided.odb eco1_place.sdc
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set name [expr {$round ? "${label}_round$round" : $label}]
  set report $reports/eco1_route_drc_$name.rpt
  set log $reports/eco1_route_${name}_$attempt.log
  set arguments [list -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  file delete -force $report
  utl::teeFileBegin $log
  set stopped [catch {detailed_route {*}$arguments} message]
  utl::teeFileEnd
  if {$stopped} {
    # DRT-1231 names the pin without an access point only in the log: the nets of its
    # cell lose their wires too, and the same routing runs again
    set stream [open $log]
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {![llength $pins] || $attempt >= 4} {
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
    add_names $results/eco1_pin_access_nets.txt $nets
    puts "eco1_route: $name attempt $attempt stopped on DRT-1231 at [join [lmap {all pin} $pins {set pin}] {, }]; wires of [destroy_wires $nets] nets of those cells destroyed"
    set keep {}
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]]} {
        lappend keep [$net getName]
      }
    }
    guide [concat $keep $nets] ${name}_$attempt
    write_db $results/eco1_guided.odb
    next_phase detail $label $round [expr {$attempt + 1}]
    exit
  }
  set violations [violations_in $report]
  puts "eco1_route: $name detailed routing left $violations violations"
  if {$violations && $round < $marker_rounds} {
    # Violations that the router leaves stand mostly between rerouted nets and the held
    # wires of untouched ones, which it cannot move. Every net that a marker names loses
    # its wires, untouched ones included, and is routed again alone in the next session.
    set nets [marker_nets $report]
    set changed [changed_names]
    set untouched [llength [lmap net $nets {expr {[dict exists $changed $net] ? [continue] : $net}}]]
    add_names $results/eco1_marker_nets.txt $nets
    puts "eco1_route: $name: $violations violations name [llength $nets] nets, $untouched of them untouched; wires of [destroy_wires $nets] destroyed"
    puts "eco1_route: guides of [guide $nets ${label}_round[expr {$round + 1}]] other nets cleared"
    write_db $results/eco1_guided.odb
    next_phase detail $label [expr {$round + 1}] 1
    exit
  }
  write_db $results/[expr {$label eq "placed" ? "eco1_routed.odb" : "eco1_repaired.odb"}]
  file copy -force $report $reports/eco1_route_drc_${label}_last.rpt
  next_phase [expr {$label eq "placed" ? "repair" : "finish"}] $label 0 1
  exit
}

if {$phase eq "repair"} {
  load_design eco1_routed.odb eco1_place.sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set changed [read_names $results/eco1_nets.txt]
  extract $results/eco1_routed.odb $results/eco1_routed.spef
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

set new_cells [read_names $results/eco1_cells.txt]
set ::is_new {}
foreach name $new_cells {
  dict set ::is_new $name 1
}
repair_design -slew_margin 30 -verbose
puts "eco1_route: [restore_start_sizes $before] start cells sized back after design repair"
# The margin allows for the new wires, which have no parasitics until they are routed.
# A start cell sized back loses the repair that sizing gave its path (run r39: the
# egress's sent flop, whose new loads took its path to feature_count from +17.5 ps at
# repair to -51.5 ps once sized back and routed), so a second pass repairs those paths
# with threshold swaps, buffers, split loads and clones alone.
repair_timing -setup -setup_margin $::env(ECO_SETUP_ROOM) -repair_tns 100 -max_passes 200 -skip_buffer_removal -verbose
puts "eco1_route: [restore_start_sizes $before] start cells sized back after setup repair"
repair_timing -setup -setup_margin $::env(ECO_SETUP_ROOM) -repair_tns 100 -max_passes 200 -skip_buffer_removal \
  -sequence $::env(ECO1_SETUP_MOVES) -verbose
puts "eco1_route: [restore_start_sizes $before] start cells sized back after the second setup repair"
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
  puts "eco1_route: guides of [guide $repaired repair] nets that keep their wires cleared"
  write_db $results/eco1_guided.odb
  next_phase detail repaired 0 1
} else {
  write_db $results/eco1_repaired.odb
  file delete -force $reports/eco1_route_drc_repaired_last.rpt
  next_phase finish repaired 0 1
}
exit
}

# Threshold swaps of start cells, within their footprints, follow in the flow's own ECO
# stage (flow/eco.tcl with flow/eco.mk), which reads the filled database under the name
# that the routing stage gives it.
if {$phase eq "finish"} {
  load_design eco1_repaired.odb eco1_place.sdc
  set_propagated_clock [all_clocks]
  extract $results/eco1_repaired.odb $results/eco1_repaired.spef
  report_slack repaired
  report_check_types -max_slew -max_capacitance -violators
  set violations [violations_in $reports/eco1_route_drc_repaired_last.rpt]
  if {!$violations && [file exists $reports/eco1_route_drc_placed_last.rpt] && ![file exists $reports/eco1_route_drc_repaired_last.rpt]} {
    set violations [violations_in $reports/eco1_route_drc_placed_last.rpt]
  }
  set access [lsort -unique [read_names $results/eco1_pin_access_nets.txt]]
  set markers [lsort -unique [read_names $results/eco1_marker_nets.txt]]
  set changed [changed_names]
  puts "eco1_route: [llength $access] nets routed again for pin access (DRT-1231), [llength $markers] for violation markers, \
    [llength [lmap net $markers {expr {[dict exists $changed $net] ? [continue] : $net}}]] of those untouched"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $results/5_3_fillcell.odb
  file copy -force $results/eco1_place.sdc $results/5_1_grt.sdc
  next_phase done
  if {$violations} {
    error "eco1_route: $violations routing violations left"
  }
  exit
}

error "eco1_route: unknown phase $phase"
