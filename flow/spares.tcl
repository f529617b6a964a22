# Spare groups sit on a grid of about 30 um, so that no cell is more than 25 um from
# one. A group is eleven gates, two scan flops and a tie cell that ties every spare
# input, so that the groups make about 2% of the instances. The flops hang on the free-running root of the clock of the nearest register
# (clk_ahb near the register file) and are stitched into the chains with the others.
source $::env(FLOW_DIR)/clock_domain.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI21x1 OAI21x1 AOI22x1 XNOR2x1 BUFx2}
set flavour ASAP7_75t_L
set columns [expr {round([$core dx] / double($dbu) / 30.0)}]
set rows [expr {round([$core dy] / double($dbu) / 30.0)}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]

# macros with their halo and the keep-out
set obstacles {}
set halo [expr {round(2.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc is_free {x y obstacles core} {
  if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} {
    return 0
  }
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# the grid point itself, else the nearest free point on rings 0.5 um apart
proc free_point {x y obstacles core dbu} {
  for {set ring 0} {$ring <= 80} {incr ring} {
    set radius [expr {$ring * $dbu / 2}]
    set steps [expr {max(1, 8 * $ring)}]
    for {set step 0} {$step < $steps} {incr step} {
      set angle [expr {2 * acos(-1) * $step / $steps}]
      set px [expr {round($x + $radius * cos($angle))}]
      set py [expr {round($y + $radius * sin($angle))}]
      if {[is_free $px $py $obstacles $core]} {
        return [list $px $py]
      }
    }
  }
  error "spares: no free place within 40 um of $x $y"
}

# register places and clocks, for the clock of each group
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port ne ""} {
      lappend registers [list {*}[$inst getLocation] $port]
    }
  }
}

proc nearest_clock {x y registers} {
  set best ""
  set best_distance inf
  foreach register $registers {
    lassign $register rx ry port
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $port
    }
  }
  return $best
}

set scan_enable [[$block findBTerm scan_en] getNet]
set groups 0
set domains {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    lassign [free_point $x $y $obstacles $core $dbu] x y
    set prefix spare_${column}_${row}
    set clock [nearest_clock $x $y $registers]
    set clock_net [[$block findBTerm $clock] getNet]
    dict incr domains $clock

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
    incr groups
  }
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
puts "spares: $groups groups on a $columns x $rows grid, flops on [join [lmap {clock count} $domains {string cat "$count $clock"}] {, }]"
