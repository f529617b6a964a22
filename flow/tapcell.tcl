# The keep-out's rows are cut at its edges, so that tapcell puts a tap at each new row end.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] \
        || [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set step [$row getSpacing]
    set count [$row getSiteCount]
    set west_count [expr {([$box xMin] - $origin_x) / $step}]
    set east_first [expr {([$box xMax] - $origin_x + $step - 1) / $step}]
    odb::dbRow_destroy $row
    if {$west_count > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_count $step
    }
    if {$east_first < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $step}] $origin_y \
        $orient HORIZONTAL [expr {$count - $east_first}] $step
    }
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
