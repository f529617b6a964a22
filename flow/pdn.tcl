add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# stock rails and M5/M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# supply-only M7 to M9
# Each layer has a second set of straps half a pitch off the first across the lane band
# (x 120 to 265 um for M7 and M9, y 88 to 150 um for M8), which doubles the density
# over the band, where half the cells draw on a tenth of the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set band_x1 [expr {120.0 * $width / 334.0}]
set band_x2 [expr {265.0 * $width / 334.0}]
set band_y1 [expr {88.0 * $height / 238.0}]
set band_y2 [expr {150.0 * $height / 238.0}]

proc add_straps {layer width spacing pitch offset low high} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  set first [expr {$offset + $pitch / 2.0 + ceil(($low - $offset - $pitch / 2.0) / $pitch) * $pitch}]
  set count [expr {int(floor(($high - $first) / $pitch)) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset $first -number_of_straps $count
  }
}

add_straps M7 0.544 0.544 21.6 2.0 $band_x1 $band_x2
add_straps M8 1.6 1.6 21.6 2.0 $band_y1 $band_y2
add_straps M9 1.6 1.6 21.6 2.0 $band_x1 $band_x2

# V6 vias need 0.045 um between cuts and V8 vias a wider pitch than pdngen's arrays
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The fakeram supply pins are M4 bars across the macro, joined by the M5 straps over it.
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macro_upright -layers {M4 M5}
