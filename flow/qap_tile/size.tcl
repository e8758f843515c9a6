lassign $argv build platform output

proc lef_size {file macro} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "MACRO $macro" $text]
  regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
  return [list $width $height]
}

# The partitions set the core height; the tile is a 5:1 rectangle around it.
set height_step 2.16                ;# rows and M5 pitch
set width_step 0.432                ;# sites and M4 pitch
set core_margin 2.16
set aspect_ratio 5.0
set channel_width 10.0              ;# plain channel between neighbours, 12 um at most

lassign [lef_size $build/qap_part/abstract/qap_part.lef qap_part] partition_width partition_height
lassign [lef_size $platform/lef/fakeram7_64x256.lef fakeram7_64x256] ram_width ram_height

set die_height [expr {$partition_height + 2 * $core_margin}]
set die_width [expr {round($aspect_ratio * $die_height / $width_step) * $width_step}]
set core_width [expr {$die_width - 2 * $core_margin}]

# West to east: two partitions, the flow memories, the top logic, the
# distance memories, two partitions, with a channel between neighbours.
set center_width [expr {$core_width - 4 * $partition_width - 4 * $channel_width}]
set logic_width [expr {$center_width - 2 * $ram_width}]
if {$logic_width < 40.0} {
  error "The top logic band is only $logic_width um wide."
}

set channel [open $output w]
puts $channel [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $channel [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts $channel [format "export QAP_CHANNEL = %.3f" $channel_width]
puts $channel [format "# center %.2f um wide, top logic band %.2f um" $center_width $logic_width]
close $channel
