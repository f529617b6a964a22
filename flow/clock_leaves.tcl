source $::env(FLOW_DIR)/clock_domain.tcl
source $::env(FLOW_DIR)/netlist_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Arrivals and slews are taken without the 5% derates, as the sign-off clock checks
# measure them. The SDC that is read after this script sets them again.
unset_timing_derate
estimate_parasitics -placement

# register clock pins by the net that clocks them, macros and clock gates aside
proc leaf_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [clock_port_of $pin] eq ""} {
      continue
    }
    dict lappend leaves [[$pin getNet] getId] $pin
  }
  return $leaves
}

# leaf span
# The placement estimate reads a long leaf wire far below its routed figure: in run
# r16 a leaf net of 20 flops spanning 66 um with its driver (half perimeter) read
# 52 ps at the slow corner on the estimate and 94.5 ps at the typical corner once
# routed and extracted, since the router took 108 um of wire, most of it on M3 and M4.
# Every leaf net of r16 whose extracted slew passed 57 ps spanned more than 48 um, and
# none under 45 um did. A leaf net driven by a buffer, with register clock pins as its
# only loads besides the tree builder's dummy loads, that spans more than 45 um is
# therefore split in two: its buffer is
# cloned onto the same input net, so every flop keeps the same number of stages, and
# the flops are divided at the median of the longer side. The buffer keeps the half
# on its own side, where the tree builder placed it and where the macro clock taps
# may look for it, and the copy goes to the middle of the other half.
set leaf_span [expr {45 * $dbu}]
set cloned 0
for {set pass 0} {$pass < 6} {incr pass} {
  set split 0
  dict for {id pins} [leaf_nets] {
    set net [odb::dbNet_getNet $block $id]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength $pins] < 2} {
      continue
    }
    set original [$driver getInst]
    set master [$original getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    # other loads may only be the tree builder's dummy loads, which stay on the buffer
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $pins $iterm] < 0} {
        set outputs [lmap out [[$iterm getInst] getITerms] {expr {[$out isOutputSignal] && [$out getNet] ne "NULL" ? $out : [continue]}}]
        if {[llength $outputs]} {
          incr others
        }
      }
    }
    if {$others || [llength [$net getBTerms]]} {
      continue
    }
    set points [lmap pin $pins {list $pin {*}[centre_of $pin]}]
    set xs [concat [lmap item $points {lindex $item 1}] [lindex [centre_of $driver] 0]]
    set ys [concat [lmap item $points {lindex $item 2}] [lindex [centre_of $driver] 1]]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $leaf_span} {
      continue
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]
    if {[lindex [centre_of $driver] [expr {$axis - 1}]] > [lindex $second 0 $axis]} {
      lassign [list $second $first] first second
    }
    set name clock_leaf_clone_$cloned
    set clone [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block clock_leaf_split_$cloned]
    $leaf setSigType CLOCK
    [$clone findITerm A] connect [[$original findITerm A] getNet]
    [$clone findITerm Y] connect $leaf
    foreach item $second {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $leaf
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $second {lindex $item 1}]] / double([llength $second]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $second {lindex $item 2}]] / double([llength $second]))}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr cloned
    incr split
  }
  puts "clock_leaves: span pass $pass, $split leaf nets over [expr {$leaf_span / $dbu}] um split"
  if {!$split} {
    break
  }
}
puts "clock_leaves: $cloned leaf buffers cloned"
estimate_parasitics -placement

# leaf slew
# Where the tree leaves a few flops far apart on one net, its slew at the far pins
# comes from the wire, not the driver. The flops over the margin are gathered into
# groups of nearby flops and each group gets a buffer of its own. The margin is taken
# at the slow corner, which reads about 1.1 times the typical corner on these nets.
# The placement estimate read well above the extracted tree in run r11 (174.5 ps
# estimated against 101.9 ps extracted at the typical corner) and well below it on
# r16's long leaf wires (52 against 94.5 ps), so after the span pass the margin is
# the limit itself, 60 ps, on the slow corner's estimate.
set slew_margin 60.0
set group_reach [expr {15 * $dbu}]
set group_size 12
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
for {set pass 0} {$pass < 3} {incr pass} {
  set split 0
  dict for {id pins} [leaf_nets] {
    set over {}
    foreach pin $pins {
      if {[corner_slew $pin slow] > $slew_margin} {
        lappend over [list $pin {*}[centre_of $pin]]
      }
    }
    if {![llength $over]} {
      continue
    }
    set net [odb::dbNet_getNet $block $id]
    set over [lsort -integer -index 1 $over]
    while {[llength $over]} {
      lassign [lindex $over 0] first x0 y0
      set members {}
      set rest {}
      foreach item $over {
        lassign $item pin x y
        if {[llength $members] < $group_size && abs($x - $x0) + abs($y - $y0) <= $group_reach} {
          lappend members $item
        } else {
          lappend rest $item
        }
      }
      set over $rest
      set x [expr {round([tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / double([llength $members]))}]
      set name clock_leaf_buffer_$added
      set buffer [odb::dbInst_create $block $leaf_master $name]
      if {$buffer eq "NULL"} {
        error "clock_leaves: $name exists already"
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block clock_leaf_$added]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach item $members {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $leaf
      }
      incr added
    }
    incr split
  }
  estimate_parasitics -placement
  puts "clock_leaves: slew pass $pass, $split leaf nets over $slew_margin ps at the slow corner"
  if {!$split} {
    break
  }
}
puts "clock_leaves: $added leaf buffers added"
