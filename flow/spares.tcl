# Spare groups sit on a grid of about 30 um, so that no cell is more than 25 um from
# one. A group is eleven gates, two scan flops and a tie cell that ties every spare
# input, so that the groups make about 2% of the instances. The flops hang on the
# free-running root of the clock of the nearest register and are stitched into the
# chains with the others. Groups are added where the late changes need more than the
# grid gives: beside the register file and beside each tie_carry load.
source $::env(FLOW_DIR)/clock_domain.tcl
source $::env(FLOW_DIR)/placement_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set obstacles [obstacles $block [expr {round(2.5 * $dbu)}]]

# register places and clocks, for the clock of each group
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port ne ""} {
      lappend registers [list {*}[centre $inst] $port]
    }
  }
}

# the spare flops share the scan enable of the others, behind its port buffer
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq "NULL"} {
  error "spares: no scan flop has its scan enable connected"
}

# a group at x y, returned as x y clock prefix
proc add_group {prefix x y registers scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI21x1 OAI21x1 AOI22x1 XNOR2x1 BUFx2}
  set flavour ASAP7_75t_L
  set clock [lindex [lindex [nearest $x $y $registers] 0] 2]
  set clock_net [[$block findBTerm $clock] getNet]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_$flavour] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach gate $gates {
    set name ${prefix}_[string tolower $gate]
    while {[$block findInst $name] ne "NULL"} {
      append name _b
    }
    set inst [odb::dbInst_create $block [$db findMaster ${gate}_$flavour] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
  }
  foreach index {0 1} {
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_$flavour] ${prefix}_flop$index]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    lappend members $flop
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [list $x $y $clock $prefix]
}

# grid
set groups {}
set columns [expr {round([$core dx] / double($dbu) / 30.0)}]
set rows [expr {round([$core dy] / double($dbu) / 30.0)}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    lappend groups [add_group spare_${column}_${row} {*}[free_point $x $y $obstacles $core $dbu] $registers $scan_enable]
  }
}
set grid_groups [llength $groups]

# register file groups
# The sticky overflow bit takes about seven clk_ahb flops, so at least four groups of
# clk_ahb flops must lie within 25 um of the register file's cells. Six are placed
# within 15 um here, because legalization and repair move the register file's cells
# and the groups (run r16 counted four within 20 um at this point and three within
# 25 um on the routed block), and because the mapped overflow bit took nine clk_ahb
# flops. Each group that is missing goes on the register file's cell farthest from
# those already there.
set register_file u_ahb_regs
set register_clock clk_ahb
set register_cells [lmap inst [$block getInsts] {
  expr {[string match $register_file.* [$inst getName]] ? [centre $inst] : [continue]}
}]
if {![llength $register_cells]} {
  error "spares: no cell of $register_file"
}
set register_reach [expr {15.0 * $dbu}]
set register_groups 6
for {set added 0} {1} {incr added} {
  set near {}
  foreach group $groups {
    lassign $group x y clock
    if {$clock eq $register_clock && [lindex [nearest $x $y $register_cells] 1] <= $register_reach} {
      lappend near $group
    }
  }
  if {[llength $near] >= $register_groups} {
    break
  }
  set farthest [lindex [lsort -real -index 1 [lmap cell $register_cells {
    list $cell [lindex [nearest {*}$cell $near] 1]
  }]] end 0]
  lappend groups [add_group spare_regs_$added {*}[free_point {*}$farthest $obstacles $core $dbu] $registers $scan_enable]
  if {[lindex $groups end 2] ne $register_clock} {
    error "spares: the group beside $register_file at $farthest takes [lindex $groups end 2]"
  }
}

# tie_carry groups
# The tie-break change ties each tie_carry load low, or drives it from a direction
# signal through one gate inside the one-cycle best-cost loop, so a group's tie cell
# and gates must lie within 10 um of every tie_carry load (8 um here, before legalization).
set tie_reach [expr {8.0 * $dbu}]
set tie_loads 0
set added 0
foreach net [$block getNets] {
  if {![string match */tie_carry [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr tie_loads
    set load [centre [$iterm getInst]]
    if {[lindex [nearest {*}$load $groups] 1] > $tie_reach} {
      lappend groups [add_group spare_carry_$added {*}[free_point {*}$load $obstacles $core $dbu] $registers $scan_enable]
      incr added
    }
  }
}
if {!$tie_loads} {
  error "spares: no tie_carry net has a load"
}
global_connect

# spare gates and ties stay as they are; the flops stay free for the clock tree
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set domains {}
foreach group $groups {
  dict incr domains [lindex $group 2]
}
puts "spares: $grid_groups groups on a $columns x $rows grid, [expr {[llength $groups] - $grid_groups}] beside the\
  register file and the tie_carry loads, flops on [join [lmap {clock count} $domains {string cat "$count $clock"}] {, }]"
