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

set ports [get_ports {pix_* res_* ahb_* scan_in* scan_out*}]
set port_registers {}
foreach cell [concat [get_fanout -from $ports -flat -endpoints_only -only_cells] [get_fanin -to $ports -flat -startpoints_only -only_cells]] {
  lappend port_registers [sta::sta_to_db_inst $cell]
}
set registers {}
foreach inst [lsort -unique $port_registers] {
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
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

set port_margin 20.0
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
      lassign [centre_of $pin] x y
      set best NULL
      set best_score [expr {abs($arrival - $mean) - 10.0}]
      foreach net [branch_nets [$pin getNet]] {
        set reach 1e12
        foreach iterm [$net getITerms] {
          if {$iterm ne $pin} {
            lassign [centre_of $iterm] px py
            set reach [expr {min($reach, abs($px - $x) + abs($py - $y))}]
          }
        }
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
  # A clk_core register still more than 35 ps from the mean (the budget is 50 ps) is
  # hung on an inner tree net of its branch that passes within 20 um and whose loads
  # are clocked nearer the mean, skipping one stage. An inner net takes two such
  # registers at most. A move is undone unless the register comes 5 ps nearer the mean
  # and every other port register stays within 35 ps or loses at most 3 ps.
  set far [expr {$clock eq "clk_core" ? 35.0 : 1e9}]
  set taken {}
  set stubs 0
  foreach pin $pins {
    set arrival [lindex $arrivals [lsearch -exact $pins $pin]]
    if {abs($arrival - $mean) <= $far} {
      continue
    }
    lassign [centre_of $pin] x y
    set best NULL
    set best_score [expr {abs($arrival - $mean) - 10.0}]
    foreach net [branch_nets [$pin getNet]] {
      if {$net eq [$pin getNet] || ([dict exists $taken [$net getId]] && [dict get $taken [$net getId]] >= 2)} {
        continue
      }
      set reach 1e12
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          set reach 1e12
          break
        }
        lassign [centre_of $iterm] px py
        set reach [expr {min($reach, abs($px - $x) + abs($py - $y))}]
      }
      if {$reach > 20.0 * $dbu} {
        continue
      }
      set score [expr {abs([leaf_arrival $net $pin slow] - $mean) + 0.2 * $reach / $dbu}]
      if {$score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    if {$best eq "NULL"} {
      continue
    }
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $best
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set trial [lmap other $pins {corner_arrival $other slow}]
    set worse 0
    foreach other $pins before $arrivals after $trial {
      if {$other eq $pin} {
        set worse [expr {$worse || abs($after - $mean) > abs($before - $mean) - 5.0}]
      } elseif {abs($after - $mean) > $far && abs($after - $mean) > abs($before - $mean) + 3.0} {
        set worse 1
      }
    }
    if {$worse} {
      $pin disconnect
      $pin connect $old_net
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      continue
    }
    dict incr taken [$best getId]
    set arrivals $trial
    incr stubs
  }
  set arrivals [lmap pin $pins {corner_arrival $pin slow}]
  set worst [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
  puts [format "port_registers: %s, %d registers on inner tree nets, worst %.1f ps off" $clock $stubs $worst]

  foreach pin $pins arrival $arrivals {
    if {abs($arrival - $mean) > $port_margin} {
      puts [format "port_registers: %s at %.1f ps on %s" [[$pin getInst] getName] $arrival [[$pin getNet] getName]]
    }
  }
}
