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
close $out
