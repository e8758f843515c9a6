# PIN ORDER
# Every pin lies on the east edge, which faces the tile center. From north to
# south: the ring, test and reset controls, the clock at the middle of the
# edge, the broadcast and the return.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set north_pins [concat \
  ring_clk ring_rst_n scan_ring_in scan_ring_out ring_in_valid [bus_bits ring_in_data 16] \
  ring_out_valid [bus_bits ring_out_data 16] \
  rst_n [bus_bits part_id 2] scan_en test_mode [bus_bits scan_in 2] [bus_bits scan_out 2] \
  bcast_valid [bus_bits bcast_data 96]]
set south_pins [concat ret_valid [bus_bits ret_data 64]]

# PIN POSITIONS
# Pins are spread evenly along the edge, corners kept free, and the clock
# pin sits exactly at the middle. The north group ends just above the clock
# and the south group starts just below it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_x [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set corner_space 2.0
set middle [expr {($die_bottom + $die_top) / 2.0}]

set north_pitch [expr {($die_top - $corner_space - $middle) / ([llength $north_pins] + 1)}]
set south_pitch [expr {($middle - $die_bottom - $corner_space) / ([llength $south_pins] + 1)}]
set pitch [expr {min($north_pitch, $south_pitch)}]

place_pin -pin_name clk -layer M4 -location [list $edge_x $middle] -force_to_die_boundary
set y [expr {$middle + $pitch * [llength $north_pins]}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer M4 -location [list $edge_x $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
set y [expr {$middle - $pitch}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer M4 -location [list $edge_x $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
