proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_row {pins edge layer start step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set position $start
  foreach pin $pins {
    switch $edge {
      top {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
      left {set location [list [expr {double([$die xMin]) / $dbu}] $position]}
      right {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pitch 0.576

# NORTH EDGE
# The streams and the clock at the center, the clock exactly in the middle.
# Scan chains 0 to 3 feed the western partitions and sit west of the streams,
# chains 4 to 7 east of them with the test controls.
set west_streams [concat rst_n load_valid load_ready [bus_bits load_data 0 63]]
set east_streams [concat unload_valid unload_ready [bus_bits unload_data 0 63]]
set west_scan [concat [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]]
set east_scan [concat scan_en test_mode [bus_bits scan_in 4 7] [bus_bits scan_out 4 7]]

place_pin -pin_name clk -layer M5 -location [list $middle_x [expr {double([$die yMax]) / $dbu}]] -force_to_die_boundary
set west_pins [concat $west_scan $west_streams]
place_row $west_pins top M5 [expr {$middle_x - $pitch * [llength $west_pins]}] $pitch
set east_pins [concat $east_streams $east_scan]
place_row $east_pins top M5 [expr {$middle_x + $pitch}] $pitch

# RING EDGES
# The ring enters at the west end and leaves at the east end, on M6 so that
# the wires can pass over the outer partitions.
set ring_in [concat ring_clk ring_rst_n scan_ring_in ring_in_valid [bus_bits ring_in_data 0 15]]
set ring_out [concat scan_ring_out ring_out_valid [bus_bits ring_out_data 0 15]]
place_row $ring_in left M6 [expr {$middle_y - $pitch * [llength $ring_in] / 2}] $pitch
place_row $ring_out right M6 [expr {$middle_y - $pitch * [llength $ring_out] / 2}] $pitch
