source $::env(FLOW_DIR)/netlist_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# port registers
# A port register whose arrival is far from the mean of its clock's port registers is
# hung on another net of its own gated branch, the one whose loads are clocked
# nearest that mean. Nets of other branches are never used, because their clock
# gates enable other cycles. The chain ends count, as the scan ports are timed in
# the functional mode too.
# mean arrival at the loads of a net, the moving pin aside
proc leaf_arrival {net moving corner} {
  set values {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $moving} {
      lappend values [corner_arrival $iterm $corner]
    }
  }
  if {![llength $values]} {
    return 1e9
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Registers are taken in name order. Object handles sort by address, which differs
# from run to run, and the moves below depend on the order.
set ports [get_ports {pix_* res_* ahb_* scan_in* scan_out*}]
set port_registers {}
foreach cell [concat [get_fanout -from $ports -flat -endpoints_only -only_cells] [get_fanin -to $ports -flat -startpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    lappend port_registers [$inst getName]
  }
}
set registers {}
foreach name [lsort -unique $port_registers] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [clock_port_of $pin] ne ""} {
    dict lappend registers [clock_port_of $pin] $pin
  }
}

# A register is only hung on a net that stays within the leaf span of the tree
# (45 um half perimeter with its driver) and 24 loads, and never on a net of clock
# gates or macros. Without these bounds, 61 clk_ahb port registers gathered on one
# inner tree net in a trial and their clock pins reached 406 ps of slew.
proc leaf_target {net pin} {
  set xs {}
  set ys {}
  set loads 0
  # no more loads than the tree's own sizing gives the driver (a leaf buffer one ladder
  # step for every four registers, a gate one for every four loads): the release run of
  # 54576b8 hung 20 clk_ahb port registers on a gate clone of size 1, whose clock pins
  # then read 145 ps of slew at the typical corner
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  regsub {_ASAP7_75t_[A-Z]+$} [[[$driver getInst] getMaster] getName] {} master
  set step [lsearch -exact {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24} $master]
  if {$step >= 0} {
    set capacity [expr {4 * ($step + 1)}]
  } elseif {[set step [lsearch -exact {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} $master]] >= 0} {
    set capacity [expr {4 * $step + 3}]
  } else {
    return 0
  }
  set present 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr present
    }
  }
  if {$present + 1 > $capacity} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal]} {
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        return 0
      }
      incr loads
    }
    lassign [centre_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [centre_of $pin] x y
  lappend xs $x
  lappend ys $y
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$loads < 24 && $span <= 45.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the nearest distance from a pin to the other pins of a net; with blocked set, a net
# that reaches a macro is out of reach
proc reach_of {net pin blocked} {
  lassign [centre_of $pin] x y
  set reach 1e12
  foreach iterm [$net getITerms] {
    if {$iterm eq $pin} {
      continue
    }
    set inst [$iterm getInst]
    if {$blocked && [[$inst getMaster] isBlock]} {
      return 1e12
    }
    lassign [centre_of $iterm] px py
    set reach [expr {min($reach, abs($px - $x) + abs($py - $y))}]
  }
  return $reach
}

# a clock buffer beside the register, fed from net
proc own_clock_buffer {pin net master} {
  set block [ord::get_db_block]
  set name port_register_buffer_$::port_register_buffers
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    error "port_registers: $name exists already"
  }
  set clock_net [odb::dbNet_create $block port_register_clock_$::port_register_buffers]
  $clock_net setSigType CLOCK
  set box [[$pin getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $clock_net
  $pin disconnect
  $pin connect $clock_net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return $buffer
}

proc remove_clock_buffer {pin buffer net} {
  set clock_net [[$buffer findITerm Y] getNet]
  $pin disconnect
  $pin connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $clock_net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set port_margin 20.0
set ::port_register_buffers 0
set reach_limit [expr {40.0 * $dbu}]
sta::worst_slack_cmd max
dict for {clock pins} $registers {
  set arrivals [lmap pin $pins {corner_arrival $pin slow}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    set worst 0.0
    foreach pin $pins arrival $arrivals {
      set worst [expr {max($worst, abs($arrival - $mean))}]
      if {abs($arrival - $mean) <= $port_margin} {
        continue
      }
      set best NULL
      set best_score [expr {abs($arrival - $mean) - 10.0}]
      foreach net [branch_nets [$pin getNet]] {
        set reach [reach_of $net $pin 0]
        if {$reach > $reach_limit || ($net ne [$pin getNet] && ![leaf_target $net $pin])} {
          continue
        }
        set score [expr {abs([leaf_arrival $net $pin slow] - $mean) + 0.2 * $reach / $dbu}]
        if {$score < $best_score} {
          set best $net
          set best_score $score
        }
      }
      if {$best ne "NULL" && $best ne [$pin getNet]} {
        $pin disconnect
        $pin connect $best
        incr moved
      }
    }
    puts [format "port_registers: %s pass %d, %d registers, mean %.1f ps, worst %.1f ps off, %d moved" \
      $clock $pass [llength $pins] $mean $worst $moved]
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [lmap pin $pins {corner_arrival $pin slow}]
  }

  # far registers
  # A clk_core register still more than 35 ps from the mean (the budget is 50 ps) gets
  # a clock buffer of its own beside it, fed from an inner tree net of its branch that
  # passes within 60 um and whose loads are clocked nearest the mean less the buffer's
  # own 27 ps. Nets that feed clock gates qualify, since one buffer input moves their
  # gates by a few picoseconds, and macro nets do not. The register's clock pin then sees one short net. In run r20 the
  # register was hung on the inner net itself by a 17 um stub, and its clock pin read
  # 122 ps of slew at the typical corner, where the placement estimate had not warned.
  # An inner net feeds two such buffers at most. The three best-scoring nets are tried
  # and the try that brings the register nearest the mean is kept, if it brings it 5 ps
  # nearer, its clock pin stays under 40 ps of slew at the slow corner, and every other
  # port register stays within 35 ps or loses at most 3 ps.
  set far [expr {$clock eq "clk_core" ? 35.0 : 1e9}]
  set far_slew 40.0
  set far_reach [expr {60.0 * $dbu}]
  set far_buffer 27.0
  set far_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set taken {}
  set stubs 0
  foreach pin $pins {
    set arrival [lindex $arrivals [lsearch -exact $pins $pin]]
    if {abs($arrival - $mean) <= $far} {
      continue
    }
    set candidates {}
    foreach net [branch_nets [$pin getNet]] {
      if {$net eq [$pin getNet] || ([dict exists $taken [$net getId]] && [dict get $taken [$net getId]] >= 2)} {
        continue
      }
      set reach [reach_of $net $pin 1]
      if {$reach > $far_reach} {
        continue
      }
      lappend candidates [list $net [expr {abs([leaf_arrival $net $pin slow] + $far_buffer - $mean) + 0.2 * $reach / $dbu}]]
    }
    set old_net [$pin getNet]
    set chosen NULL
    set chosen_off [expr {abs($arrival - $mean) - 5.0}]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 2] {
      set net [lindex $candidate 0]
      set buffer [own_clock_buffer $pin $net $far_master]
      set trial [lmap other $pins {corner_arrival $other slow}]
      set after [lindex $trial [lsearch -exact $pins $pin]]
      set slew [corner_slew $pin slow]
      set worse [expr {$slew > $far_slew || abs($after - $mean) > $chosen_off}]
      foreach other $pins before $arrivals later $trial {
        if {$other ne $pin && abs($later - $mean) > $far && abs($later - $mean) > abs($before - $mean) + 3.0} {
          set worse 1
        }
      }
      puts [format "port_registers: %s tried on a buffer from %s, %.1f ps, %.1f ps of slew%s" \
        [[$pin getInst] getName] [$net getName] $after $slew [expr {$worse ? "" : ", best so far"}]]
      if {!$worse} {
        set chosen $net
        set chosen_off [expr {abs($after - $mean)}]
      }
      remove_clock_buffer $pin $buffer $old_net
    }
    if {$chosen eq "NULL"} {
      continue
    }
    own_clock_buffer $pin $chosen $far_master
    incr ::port_register_buffers
    dict incr taken [$chosen getId]
    set arrivals [lmap other $pins {corner_arrival $other slow}]
    incr stubs
  }
  set arrivals [lmap pin $pins {corner_arrival $pin slow}]
  set worst [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
  puts [format "port_registers: %s, %d registers on buffers of their own, worst %.1f ps off" $clock $stubs $worst]

  foreach pin $pins arrival $arrivals {
    if {abs($arrival - $mean) > $port_margin} {
      puts [format "port_registers: %s at %.1f ps on %s" [[$pin getInst] getName] $arrival [[$pin getNet] getName]]
    }
  }
}
