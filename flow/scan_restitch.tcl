# The chains are stitched again once the tree stands, leaf by leaf, so that a shift
# path mostly joins two flops on one leaf net and needs no hold buffer. Leaves follow
# one another in columns that alternate north and south, the core flops fill chains 0
# to 6 in equal parts and the clk_ahb flops chain 7. A synchronizer's second stage
# still follows its first stage, so that no chain ends on a first stage.
source $::env(FLOW_DIR)/clock_domain.tcl
source $::env(FLOW_DIR)/netlist_procs.tcl
source $::env(FLOW_DIR)/placement_procs.tcl

set block [ord::get_db_block]
set core_chains 7

# present ends of each chain
# The head is the net on the first flop's SI, the tail the load nearest the last
# flop on the way to scan_out (the port, or a buffer's input) whose net serves the
# scan-out path alone. A buffer whose output also drives functional loads is the last
# flop's, not the chain's: in the release run of 54576b8, placement's repair put a
# buffer on the last flop of chain 5 that drove both the path to scan_out[5] and five
# functional loads, and moving that buffer's input to the new last flop rewired those
# loads (the sign-off's equivalence check failed on 10 registers).
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [first_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# input pins and output ports on a net
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set heads {}
set tails {}
for {set index 0} {$index <= $core_chains} {incr index} {
  set first [first_scan_input [[$block findBTerm "scan_in\[$index\]"] getNet]]
  if {$first eq "NULL"} {
    error "scan_restitch: scan_in\[$index\] reaches no scan input"
  }
  lappend heads [$first getNet]
  set load [$block findBTerm "scan_out\[$index\]"]
  set net [$load getNet]
  while {[set driver [driver_of $net]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
         && [net_loads $net] == 1} {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  lappend tails $load
}

# flops by clock and leaf
set second_stages {}
set followers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match *stage1* [$inst getName]]} {
    set second [second_stage $inst]
    dict set second_stages [$inst getName] $second
    dict set followers [$second getName] 1
  }
}
array set leaves {clk_core {} clk_ahb {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $followers [$inst getName]]} {
    continue
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {![info exists leaves($clock)]} {
    error "scan_restitch: [$inst getName] is clocked by neither clk_core nor clk_ahb"
  }
  dict lappend leaves($clock) [[[$inst findITerm CLK] getNet] getId] $inst
}

# Leaves are cut into columns of equal flop count by the x of their centre, and each
# column runs north or south by the y of the centre, alternately.
proc leaf_order {leaves columns} {
  set keyed {}
  set total 0
  dict for {id insts} $leaves {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
    }
    lappend keyed [list $insts [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    incr total [llength $insts]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  set column {}
  set count 0
  set index 0
  for {set position 0} {$position < [llength $keyed]} {incr position} {
    set item [lindex $keyed $position]
    lappend column $item
    incr count [llength [lindex $item 0]]
    if {$count >= ($index + 1) * $total / double($columns) || $position == [llength $keyed] - 1} {
      set sorted [lsort -integer -index 2 $column]
      if {$index % 2} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}[lmap entry $sorted {lindex $entry 0}]
      set column {}
      incr index
    }
  }
  return $order
}

# within a leaf, nearest flop next
proc leaf_path {insts from} {
  set path {}
  set left $insts
  while {[llength $left]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [centre [lindex $left $index]] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend path $inst
    set from [centre $inst]
    set left [lreplace $left $best $best]
  }
  return $path
}

proc stitch_order {leaves columns second_stages} {
  set result {}
  set from {0 0}
  foreach insts [leaf_order $leaves $columns] {
    foreach inst [leaf_path $insts $from] {
      lappend result $inst
      if {[dict exists $second_stages [$inst getName]]} {
        lappend result [dict get $second_stages [$inst getName]]
      }
      set from [centre $inst]
    }
  }
  return $result
}

# Cuts fall at equal counts, moved on by one past a first stage.
set core_order [stitch_order $leaves(clk_core) [expr {2 * $core_chains}] $second_stages]
set chains {}
set start 0
for {set index 1} {$index <= $core_chains} {incr index} {
  set end [expr {$index == $core_chains ? [llength $core_order] : $index * [llength $core_order] / $core_chains}]
  while {$end < [llength $core_order] && [dict exists $second_stages [[lindex $core_order [expr {$end - 1}]] getName]]} {
    incr end
  }
  lappend chains [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}
lappend chains [stitch_order $leaves(clk_ahb) 2 $second_stages]

# chain ends
# A chain's first and last flops are port registers, held within 50 ps of the mean
# arrival of the clock's port registers. Spare flops hang on the free-running tree,
# whose leaves in the die's corners come latest (run r19: 65 ps after the mean), so a
# spare flop at either end of a chain trades places with the nearest flop that is
# neither a spare nor a synchronizer stage.
proc plain_flop {inst second_stages followers} {
  set name [$inst getName]
  return [expr {![string match spare_* $name] && ![dict exists $second_stages $name] && ![dict exists $followers $name]}]
}
set ends_moved 0
set chains [lmap chain $chains {
  if {![plain_flop [lindex $chain 0] $second_stages $followers]} {
    for {set index 1} {$index < [llength $chain]} {incr index} {
      if {[plain_flop [lindex $chain $index] $second_stages $followers]} {
        set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
        incr ends_moved
        break
      }
    }
  }
  set last [expr {[llength $chain] - 1}]
  if {![plain_flop [lindex $chain $last] $second_stages $followers] && [string match spare_* [[lindex $chain $last] getName]]} {
    for {set index [expr {$last - 1}]} {$index > 0} {incr index -1} {
      if {[plain_flop [lindex $chain $index] $second_stages $followers]} {
        set chain [linsert [lreplace $chain $index $index] end [lindex $chain $index]]
        incr ends_moved
        break
      }
    }
  }
  set chain
}]

# restitch
set old_nets {}
foreach chain $chains {
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
  }
}
set lengths {}
foreach chain $chains head $heads tail $tails index {0 1 2 3 4 5 6 7} {
  set previous $head
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  if {[string match *stage1* [[lindex $chain end] getName]]} {
    error "scan_restitch: chain $index ends on [[lindex $chain end] getName]"
  }
  if {[$tail getNet] ne $previous} {
    $tail disconnect
    $tail connect $previous
  }
  lappend lengths [llength $chain]
}

# buffers left driving nothing go, with the nets behind them
set removed 0
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [driver_of $net]
  if {$loads || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend old_nets [$input getName]
  }
}

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) \
  / [tcl::mathfunc::min {*}$core_lengths]}]
puts "scan_restitch: chain lengths [join $lengths { }], core chains within [format %.2f $spread]%, $removed buffers removed, $ends_moved chain ends moved off spare flops"
if {$spread > 5.0} {
  error "scan_restitch: core chains differ by more than 5%"
}
