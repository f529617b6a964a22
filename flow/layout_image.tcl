read_db $::env(IMAGE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc write_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

write_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[string match SDF* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  write_box $out $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  write_box $out keepout [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    write_box $out pin [$bpin getBBox]
  }
}
# one level of the clock tree: each driver whose name matches IMAGE_TREE, and a line
# from it to each cell that its output net reaches
if {[info exists ::env(IMAGE_TREE)] && $::env(IMAGE_TREE) ne ""} {
  set drivers 0
  foreach inst [$block getInsts] {
    if {![regexp "^$::env(IMAGE_TREE)\$" [$inst getName]]} {
      continue
    }
    incr drivers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set sink [[$load getInst] getBBox]
          puts $out "wire $x $y [expr {([$sink xMin] + [$sink xMax]) / 2}] [expr {([$sink yMin] + [$sink yMax]) / 2}]"
          write_box $out sink $sink
        }
      }
    }
    write_box $out driver $box
  }
  if {!$drivers} {
    error "layout_image: no instance matches IMAGE_TREE $::env(IMAGE_TREE)"
  }
  puts "layout_image: $drivers drivers match $::env(IMAGE_TREE)"
}
close $out
