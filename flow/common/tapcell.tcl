# TAPS
# Taps every 25 um in a row reach every cell within the kit's 30 um rule,
# since alternate rows are offset by half that distance.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# The tap command leaves rows under about 14 um beside a macro without a
# tap, such as rows in the channels between macros. Each such row gets one
# tap in its middle, which is then within 7 um of every cell of the row.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_at [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_at [$box yMin]]} {
    foreach span [dict get $taps_at [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  set tap_sites [expr {[$tap_master getWidth] / $site_width}]
  if {$sites < $tap_sites} {
    continue
  }
  set x [expr {[$box xMin] + (($sites - $tap_sites) / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIXED
  incr added
}
utl::info FLW 950 "Added $added taps in short rows."
