source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# one extraction serves both corners, as the rules hold a single model
proc extract_routed {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  set violations 0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
      puts [format "eco: %-6s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps" $label $corner $check $worst $total]
      if {$worst < 0} {
        incr violations
      }
    }
  }
  return $violations
}

# pins of every signal net with the master, place and orientation of their instances
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc instance_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# signal nets whose pins span a box within reach of one of the given cells
proc nets_near {names reach} {
  set bin [expr {8 * $reach}]
  set marked [dict create]
  foreach name $names {
    set box [[$::block findInst $name] getBBox]
    set cell [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lassign $cell x_min y_min x_max y_max
    for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
      for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
        dict lappend marked $x,$y $cell
      }
    }
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set near 0
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin && !$near} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin && !$near} {incr y} {
        foreach cell [expr {[dict exists $marked $x,$y] ? [dict get $marked $x,$y] : {}}] {
          lassign $cell x_min y_min x_max y_max
          if {[$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# routed timing
extract_routed 5_4_eco_routed
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
if {[report_slack routed] == 0} {
  puts "eco: no setup or hold violation after routing, 5_route.odb is a copy of 5_3_fillcell.odb"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Hold is mended where it misses, by delay buffers in front of the endpoint; a whole
# repair_timing run on global-routing estimates gave a 27 ps margin to every endpoint
# and buffered thousands. The delay of each chain is measured on placement estimates,
# before and after, and the chain grows until it covers the miss and the margin.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_cell [lindex [get_lib_cells $::env(ECO_HOLD_CELL)] 0]
set misses [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
    dict set misses $name $slack
  }
}
puts "eco: [dict size $misses] endpoints miss hold"

# a delay cell costs about 25 ps of setup at the slow corner
foreach name [dict keys $misses] {
  set room [get_property [get_pins $name] slack_max]
  if {$room < $::env(ECO_SETUP_ROOM)} {
    puts [format "eco: %s left, %.1f ps of setup" $name $room]
    dict unset misses $name
  }
}

# pins over the slew limit, read off the report
with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set slow_pins [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report]
set slow_pins [lsort -unique [lmap {line name} $slow_pins {set name}]]
puts "eco: [llength $slow_pins] pins over the slew limit"

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
remove_fillers
set pins_before [net_pins]
set places_before [instance_places]

# the guides kept in the database do not reach every pin (RSZ-0074), so the block is
# routed globally afresh and the new nets join incrementally
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_route -start_incremental
estimate_parasitics -placement

# ports that meet logic without a buffer, as the scan stitch joins the scan ports to
# their flops directly
set port_cell [lindex [get_lib_cells $::env(ECO_PORT_CELL)] 0]
set ported 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 0 || [lsearch -glob $masters TIE*] >= 0
      || [lsearch -glob -not $masters BUF*] < 0} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_cell -net [get_nets [$net getName]] -location $location \
      -buffer_name eco_port_$ported -net_name eco_port_net_$ported
  } else {
    insert_buffer -buffer_cell $port_cell -net [get_nets [$net getName]] \
      -load_pins [sta::get_port_pin [get_ports [$bterm getName]]] -location $location \
      -buffer_name eco_port_$ported -net_name eco_port_net_$ported
  }
  puts "eco: port [$bterm getName] buffered"
  incr ported
}

# a pin over the slew limit gets a buffer halfway along from its driver
set split 0
foreach name $slow_pins {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: no driver for $name"
  }
  lassign [$iterm getAvgXY] found x_load y_load
  lassign [$driver getAvgXY] found x_driver y_driver
  set location [list [ord::dbu_to_microns [expr {($x_load + $x_driver) / 2}]] \
    [ord::dbu_to_microns [expr {($y_load + $y_driver) / 2}]]]
  insert_buffer -buffer_cell $port_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location $location -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  puts "eco: $name split from [[$driver getInst] getName]"
  incr split
}
estimate_parasitics -placement

# chains of delay cells, a cell per short endpoint in each round
set before [dict create]
foreach name [dict keys $misses] {
  dict set before $name [get_property [get_pins $name] slack_min]
}
set added 0
set short [dict keys $misses]
for {set round 1} {$round <= $::env(ECO_HOLD_CHAIN) && [llength $short]} {incr round} {
  foreach name $short {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
  estimate_parasitics -placement
  set still {}
  foreach name $short {
    set pin [get_pins $name]
    set gained [expr {[get_property $pin slack_min] - [dict get $before $name]}]
    if {[get_property $pin slack_max] < 0} {
      puts "eco: $name misses setup after $round cells"
    } elseif {$gained < $hold_margin - [dict get $misses $name]} {
      lappend still $name
    }
  }
  set short $still
}
foreach name $short {
  puts "eco: $name still short after $::env(ECO_HOLD_CHAIN) cells"
}
puts "eco: $added delay cells added, [llength $short] endpoints left short"

# only the new cells move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
# A wire that stays beside a new, moved or resized cell can lose its pins in detailed
# routing ("pin not visited", DRT-0206). Every net that spans such a cell is routed
# again with those whose pins changed or moved.
set changed {}
dict for {name place} [instance_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend changed $name
  }
}
set reroute [dict create]
foreach name [nets_near $changed [[ord::get_db_tech] getDbUnitsPerMicron]] {
  dict set reroute $name 1
}
dict for {name terms} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    dict set reroute $name 1
  }
}
foreach name [dict keys $reroute] {
  destroy_wire [$block findNet $name]
}
puts "eco: [llength $changed] cells new, moved or resized"
puts "eco: [dict size $reroute] nets to route again"

# detailed routing with the settings of the route stage
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [concat -output_drc $drc_report -verbose 1 $route_args]
set_thread_count $::env(NUM_CORES)

# Routing can still stop on a net that was not touched, with a pin that lost its access
# point (DRT-1231) or its connection (DRT-0206). Such nets are unrouted as well and
# routing runs again.
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }

  # the router prints the broken nets outside the logger, so they are read back from the log
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set route_log [read $log]
  close $log
  set broken {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    lappend broken [expr {$iterm eq "NULL" ? [$block findNet $pin] : [$iterm getNet]}]
  }
  foreach {line name} [regexp -all -inline {checkConnectivity break, net (\S+)} $route_log] {
    lappend broken [$block findNet $name]
  }
  if {$message ni {DRT-1231 DRT-0206} || $broken eq "" || "NULL" in $broken
      || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
    error "eco: detailed routing failed on attempt $attempt: $message"
  }
  foreach net [lsort -unique $broken] {
    puts "eco: $message on net [$net getName], routed again"
    destroy_wire $net
  }
}
if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# repaired timing
extract_routed 5_4_eco
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_slack repaired
if {![file exists $drc_report]} {
  error "eco: no DRC report from detailed routing"
}
set markers [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $markers]]
close $markers
puts "eco: $drc_count DRC violations after routing"
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
