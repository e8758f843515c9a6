lassign $argv build platform output
set count_report $build/qap_part/synth/cell_count.rpt
set macro_lef $platform/lef/fakeregfile_128x64.lef

set target_utilization 0.54

# The partition spans the tile's core height less a margin above and below.
set tile_height 100.0
set tile_margin 2.0
set row_height 0.27
set core_margin 0.54                ;# keeps the edge rails' vias inside the die
set height_step 2.16                ;# rows and M5 pitch

# Four register files in two columns of two, with a lane band between the
# columns and room for the row buffer and ring station east of them.
set macro_count 4
set lane_band 18.0
set east_region_min 20.0

set channel [open $count_report]
set report [read $channel]
close $channel
regexp -line {^standard_cells\s+\d+\s+([0-9.]+)} $report -> cell_area

set channel [open $macro_lef]
set lef [read $channel]
close $channel
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> macro_width macro_height

# The outline is frozen at the width that the starting utilization gave at
# RTL freeze. The utilization that the netlist now gives is reported.
set frozen_width 70.416
set die_height [expr {floor(($tile_height - 2 * $tile_margin) / $height_step) * $height_step}]
set core_height [expr {$die_height - 2 * $core_margin}]
set macro_area [expr {$macro_count * $macro_width * $macro_height}]
set area_width [expr {($cell_area / $target_utilization + $macro_area) / $core_height}]
set floor_width [expr {2 * $macro_width + $lane_band + $east_region_min}]
set die_width $frozen_width
if {$floor_width + 2 * $core_margin > $die_width} {
  error "The partition's floorplan needs [expr {$floor_width + 2 * $core_margin}] um of width."
}
set core_width [expr {$die_width - 2 * $core_margin}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
if {abs($utilization - $target_utilization) > 0.02} {
  error [format "Utilization %.3f at the frozen outline is more than 2 points from %.2f." \
    $utilization $target_utilization]
}

set channel [open $output w]
puts $channel [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $channel [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts $channel [format "export QAP_LANE_BAND = %.3f" $lane_band]
puts $channel [format "# cell area %.1f um2, utilization %.3f, width by area %.2f um" $cell_area $utilization $area_width]
close $channel
