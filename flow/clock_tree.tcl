source $::env(FLOW_DIR)/clock_domain.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Every register sits at the same depth below its clock pin: root buffer, a trunk of
# equal levels, a clock gate (or a buffer in its place for free-running registers), a
# leaf buffer and the register. Gates whose registers span more than one cluster are
# cloned by place, so that no gate's leaves reach far and every gate drives about the
# same load.
set ::gate_limit 160
set ::gate_span [expr {50 * $dbu}]
set ::gate_least 24
set ::leaf_limit 20
set ::leaf_span [expr {24 * $dbu}]
set ::trunk_fanout 20
set ::gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set ::free_master [$db findMaster BUFx12_ASAP7_75t_L]
set ::leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set ::macro_master [$db findMaster BUFx4_ASAP7_75t_L]
set ::dbu $dbu
set ::trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set ::root_master [$db findMaster BUFx24_ASAP7_75t_L]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc middle_of {insts} {
  set xs [lmap inst $insts {lindex [inst_centre $inst] 0}]
  set ys [lmap inst $insts {lindex [inst_centre $inst] 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_at {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# a net never takes the name of a cell, which a Verilog reader refuses
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc new_inst {master name point} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "clock_tree: $name exists already"
  }
  place_at $inst $point
  return $inst
}

# a pin is {name iterm}, sorted by name so that every run cuts the same way
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  return [lsort -dictionary -index 0 $pins]
}

proc halves {pins} {
  if {[llength $pins] < 2} {
    return [list {} $pins]
  }
  set xs [lmap pin $pins {lindex [inst_centre [[lindex $pin 1] getInst]] 0}]
  set ys [lmap pin $pins {lindex [inst_centre [[lindex $pin 1] getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap pin $pins {list [lindex [inst_centre [[lindex $pin 1] getInst]] $axis] {*}$pin}]
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  return [list [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lrange $item 1 end}] \
               [lmap item [lrange $keyed $half end] {lrange $item 1 end}]]
}

# halving at the median of the longer side until each part is small and near enough;
# a part under the least count is still halved while it spans more than twice the
# span (the release run of 54576b8 left a clone of u_row_align's calibration gate
# with leaves over 165 um and 171 um of wire, and its registers missed hold by 28.8 ps
# after routing where global routing had read +8 ps)
proc clusters {pins limit span least} {
  set xs [lmap pin $pins {lindex [inst_centre [[lindex $pin 1] getInst]] 0}]
  set ys [lmap pin $pins {lindex [inst_centre [[lindex $pin 1] getInst]] 1}]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $pins]
  if {$count < 2 || ($count < $least && $extent <= 2 * $span) || ($count <= $limit && $extent <= $span)} {
    return [list $pins]
  }
  return [concat {*}[lmap part [halves $pins] {clusters $part $limit $span $least}]]
}

proc move_pins {pins net} {
  foreach pin $pins {
    set iterm [lindex $pin 1]
    $iterm disconnect
    $iterm connect $net
  }
}

proc pin_insts {pins} {
  return [lmap pin $pins {[lindex $pin 1] getInst}]
}

# trunk
# Each level halves the gates twice at the median, so every branch has the same number
# of buffers, and each buffer stands at the middle of the gates that it reaches.
proc trunk {net pins level prefix} {
  if {$level == 0} {
    move_pins $pins $net
    return
  }
  set index 0
  foreach half [halves $pins] {
    if {![llength $half]} {
      continue
    }
    foreach quarter [halves $half] {
      if {![llength $quarter]} {
        continue
      }
      set name ${prefix}_$index
      set buffer [new_inst $::trunk_master $name [middle_of [pin_insts $quarter]]]
      [$buffer findITerm A] connect $net
      set below [new_net $name]
      [$buffer findITerm Y] connect $below
      trunk $below $quarter [expr {$level - 1}] $name
      incr index
    }
  }
}

proc build_tree {port} {
  global gate_master free_master leaf_master trunk_master
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]

  # root buffer
  # The port's driving cell would charge the wire to the tree's first buffer, 56 um in
  # release 1.0, so the root buffer stands beside the pin.
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set row [[lindex [$block getRows] 0] getSite]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$trunk_master getWidth] / 2}]
  set y [expr {[$pin_box yMin] <= [$core yMin] ? [$core yMin] : [$core yMax] - [$trunk_master getHeight]}]
  set root [new_inst $::root_master ${port}_root_buffer [list $x $y]]
  set root_net [new_net ${port}_root]
  set loads [pins_of $port_net]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net

  # gates, cloned by place
  set gates {}
  set free {}
  set cloned 0
  foreach pin $loads {
    set inst [[lindex $pin 1] getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend free $pin
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set parts [clusters [pins_of $output] $::gate_limit $::gate_span $::gate_least]
    $inst swapMaster $gate_master
    place_at $inst [middle_of [pin_insts [lindex $parts 0]]]
    lappend gates [list [$inst findITerm CLK] $output [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set clone [new_inst $gate_master [$inst getName]_clone_$index [middle_of [pin_insts $part]]]
      set net [new_net [$output getName]_clone_$index]
      foreach name {CLK ENA SE} {
        [$clone findITerm $name] connect [[$inst findITerm $name] getNet]
      }
      [$clone findITerm GCLK] connect $net
      move_pins $part $net
      lappend gates [list [$clone findITerm CLK] $net $part]
      incr cloned
    }
  }
  set gate_count [llength $gates]

  # Each macro clock pin takes a buffer of its own at the gates' depth, so that it leads
  # the flops, which sit a gate and a leaf below, and macro hold is met by arrival.
  set macros 0
  if {$port eq "clk_core"} {
    foreach pin $::macro_clock_pins {
      lassign $pin macro mterm
      set iterm [$macro findITerm $mterm]
      set box [$iterm getBBox]
      set macro_box [$macro getBBox]
      set x [expr {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax] ? [$macro_box xMin] - 3 * $::dbu : [$macro_box xMax] + $::dbu}]
      set name macro_clock_buffer_$macros
      set buffer [new_inst $::macro_master $name [list $x [$box yMin]]]
      set net [new_net $name]
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      lappend gates [list [$buffer findITerm A] $net {}]
      incr macros
    }
  }

  # Free-running registers, spare flops among them, take a buffer in place of a gate,
  # so that they sit at the common depth. A spare flop joins its nearest free-running
  # neighbours' cluster, and no branch reaches across the die for it.
  set index 0
  foreach part [clusters $free $::gate_limit $::gate_span $::gate_least] {
    set name ${port}_free_$index
    set buffer [new_inst $free_master $name [middle_of [pin_insts $part]]]
    set net [new_net $name]
    [$buffer findITerm Y] connect $net
    move_pins $part $net
    lappend gates [list [$buffer findITerm A] $net $part]
    incr index
  }

  # leaves: every gate drives its registers through leaf buffers only
  set leaf_count 0
  foreach gate $gates {
    lassign $gate input output pins
    if {![llength $pins]} {
      continue
    }
    foreach part [clusters $pins $::leaf_limit $::leaf_span 2] {
      set name ${port}_leaf_$leaf_count
      set buffer [new_inst $leaf_master $name [middle_of [pin_insts $part]]]
      set net [new_net $name]
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $net
      move_pins $part $net
      incr leaf_count
    }
  }

  # trunk from the root to the gate inputs
  set inputs [lsort -dictionary -index 0 [lmap gate $gates {
    set iterm [lindex $gate 0]
    list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
  }]]
  set levels [expr {[llength $inputs] > 4 ? 1 : 0}]
  while {pow(4, $levels) * $::trunk_fanout < [llength $inputs]} {
    incr levels
  }
  set centre [new_inst $::root_master ${port}_trunk [middle_of [pin_insts $inputs]]]
  [$centre findITerm A] connect $root_net
  set centre_net [new_net ${port}_trunk]
  [$centre findITerm Y] connect $centre_net
  trunk $centre_net $inputs $levels ${port}_trunk

  puts "clock_tree: $port, $gate_count gates ($cloned clones), [expr {[llength $gates] - $gate_count - $macros}] free-running buffers, $macros macro clock buffers, $leaf_count leaf buffers, $levels trunk levels below the centre"
}

build_tree clk_core
build_tree clk_ahb

# sizes
# Each leaf buffer and gate is sized to its load, so that a leaf of two flops and one of
# twenty arrive together: one step of the ladder for every four flops of a leaf, and for
# every four leaves of a gate.
set ::buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set ::gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc loads_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [llength [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
    }
  }
  return 0
}

proc size_to {inst ladder step} {
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> flavour
  set step [expr {max(0, min([llength $ladder] - 1, $step))}]
  $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step]_$flavour]
}

foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(core|ahb)_leaf_} $name]} {
    size_to $inst $::buffer_ladder [expr {([loads_of $inst] - 1) / 4}]
  } elseif {[regexp {^clk_(core|ahb)_free_} $name]} {
    size_to $inst $::buffer_ladder [expr {3 + [loads_of $inst] / 4}]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    size_to $inst $::gate_ladder [expr {[loads_of $inst] / 4}]
  }
}
