# MACROS BY MASTER
set block [ord::get_db_block]
set partitions {}
set flow_rams {}
set distance_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "qap_part"} {
    lappend partitions $inst
  } elseif {$master eq "fakeram7_64x256" && [string match *flow* [$inst getName]]} {
    lappend flow_rams $inst
  } elseif {$master eq "fakeram7_64x256" && [string match *dist* [$inst getName]]} {
    lappend distance_rams $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set flow_rams [lsort -command $by_name $flow_rams]
set distance_rams [lsort -command $by_name $distance_rams]
if {[llength $partitions] != 4 || [llength $flow_rams] != 2 || [llength $distance_rams] != 2} {
  utl::error FLW 930 "Expected 4 partitions, 2 flow and 2 distance memories; found\
    [llength $partitions], [llength $flow_rams] and [llength $distance_rams]."
}

# GEOMETRY
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(QAP_CHANNEL)
set partition_width [expr {double([[[lindex $partitions 0] getMaster] getWidth]) / $dbu}]
set ram_width [expr {double([[[lindex $flow_rams 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $flow_rams 0] getMaster] getHeight]) / $dbu}]

# PARTITIONS
# u_part0 and u_part1 stay R0 with their pin edge east; u_part2 and u_part3
# are mirrored (MY) so that their pin edges face west. Every pin edge then
# faces the center.
set slots [list \
  [list $core_left R0] \
  [list [expr {$core_left + $partition_width + $channel}] R0] \
  [list [expr {$core_right - 2 * $partition_width - $channel}] MY] \
  [list [expr {$core_right - $partition_width}] MY]]
foreach inst $partitions slot $slots {
  lassign $slot x orientation
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# MEMORIES
# The flow memories stack at the west side of the center, turned MY so that
# their pins face east; the distance memories stack at the east side in R0,
# pins west. One of each pair is flush with the north edge of the core and
# the other with the south edge.
set center_left [expr {$core_left + 2 * ($partition_width + $channel)}]
set center_right [expr {$core_right - 2 * ($partition_width + $channel)}]
set rows [list [expr {$core_top - $ram_height}] $core_bottom]
foreach inst $flow_rams y $rows {
  place_macro -macro_name [$inst getName] -location [list $center_left $y] -orientation MY
  $inst setPlacementStatus FIRM
}
foreach inst $distance_rams y $rows {
  place_macro -macro_name [$inst getName] -location [list [expr {$center_right - $ram_width}] $y] -orientation R0
  $inst setPlacementStatus FIRM
}
