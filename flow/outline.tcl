set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# synthesized cells and macros
set macro_area 0.0
set cell_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match DFF*QN* [$master getName]]} {
    incr flop_count
  }
}

# Cells that come later in the flow are counted now, so that the outline holds 46%
# at the end. The hold buffers, tree and repair margin follow the size estimate of
# the plan (Size, Clocks); a spare group is eight gates, two scan flops and a tie cell.
set hold_buffers 4000
set clock_buffers 450
set repair_growth 0.10
set scan_growth [expr {[master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L]}]
set spare_group_area [expr {2 * [master_area NAND2x1_ASAP7_75t_L] + 2 * [master_area NOR2x1_ASAP7_75t_L] \
  + 2 * [master_area INVx1_ASAP7_75t_L] + [master_area AOI21x1_ASAP7_75t_L] + [master_area OAI21x1_ASAP7_75t_L] \
  + [master_area AOI22x1_ASAP7_75t_L] + [master_area XNOR2x1_ASAP7_75t_L] + [master_area BUFx2_ASAP7_75t_L] \
  + 2 * [master_area SDFHx1_ASAP7_75t_L] + [master_area TIELOx1_ASAP7_75t_L]}]
set tap_area [master_area TAPCELL_ASAP7_75t_L]

set utilization 0.46
set aspect 1.4
set site_width 0.054
set row_height 0.27
set margin 3.24

# The core height is 1.08 um off a multiple of 2.16 and the core starts at 3.24, so that
# macros flush with the north edge in R0 or MY and with the south edge in MX or R180 all
# have their M4 pins on the M4 tracks (pitch 0.048, pins 0.06 above the macro edge).
proc core_size {area aspect} {
  set width [expr {sqrt($area * $aspect)}]
  set height [expr {$width / $aspect}]
  set width [expr {round($width / 0.054) * 0.054}]
  set height [expr {round(($height - 1.08) / 2.16) * 2.16 + 1.08}]
  return [list $width $height]
}

set logic_area [expr {($cell_area + $flop_count * $scan_growth + $hold_buffers * [master_area BUFx2_ASAP7_75t_L] \
  + $clock_buffers * [master_area BUFx12f_ASAP7_75t_L]) * (1 + $repair_growth)}]
set core_area [expr {($logic_area + $macro_area) / $utilization}]
lassign [core_size $core_area $aspect] width height
for {set pass 0} {$pass < 3} {incr pass} {
  set spare_groups [expr {round($width / 30.0) * round($height / 30.0)}]
  set tap_count [expr {round($height / $row_height) * (ceil($width / 25.0) + 2)}]
  set total_area [expr {$logic_area + $spare_groups * $spare_group_area + $tap_count * $tap_area + $macro_area}]
  lassign [core_size [expr {$total_area / $utilization}] $aspect] width height
}

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts "outline: synthesized $cell_count cells of [format %.0f $cell_area] um2, $flop_count flops, macros [format %.0f $macro_area] um2"
puts "outline: planned [expr {$cell_count + $hold_buffers + $clock_buffers + $spare_groups * 14}] cells with $hold_buffers hold buffers, $clock_buffers clock buffers and $spare_groups spare groups"
puts "outline: cells and taps [format %.0f [expr {$total_area - $macro_area}]] um2, core [format %.2f $width] x [format %.2f $height] um at [format %.1f [expr {100 * $total_area / ($width * $height)}]]%"
