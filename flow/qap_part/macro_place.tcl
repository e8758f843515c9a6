# REGISTER FILES
set block [ord::get_db_block]
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend regfiles $inst
  }
}
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles]
if {[llength $regfiles] != 4} {
  utl::error FLW 901 "Expected four fakeregfile_128x64 macros, found [llength $regfiles]."
}

# COLUMN GEOMETRY
# The west column is turned MY and the east column stays R0, so both pin
# edges face the lane band between them. Each column holds one macro flush
# with the north edge and one flush with the south edge, which leaves full
# rows in the middle and no short rows without taps beside the macros.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set master [[lindex $regfiles 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

set west_x $core_left
set east_x [expr {$west_x + $macro_width + $::env(QAP_LANE_BAND)}]
set south_y $core_bottom
set north_y [expr {$core_top - $macro_height}]

set slots [list \
  [list $west_x $north_y MY] \
  [list $west_x $south_y MY] \
  [list $east_x $north_y R0] \
  [list $east_x $south_y R0]]

# Placing snaps a macro to the tracks, which can lift the north macros past
# the core's edge; they are then lowered by whole rows.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
foreach inst $regfiles slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - $row_height}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}
