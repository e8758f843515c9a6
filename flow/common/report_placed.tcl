# DESIGN
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach vt {R L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_db $results/3_place.odb

# The constraints are read as written, since the flow's own copy has lost
# the derates.
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_def placed.def
write_verilog -remove_cells {TAPCELL*} placed.v

# TIMING AT THE SLOW CORNER
# The constraints hold the uncertainty and the 5% derates; clocks are ideal
# until the tree is built.
set report [open placed_timing.rpt w]
puts $report "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> placed_timing.rpt
report_checks -path_delay min -group_path_count 2 >> placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> placed_timing.rpt

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[string match SDF* $name]} {
    dict incr counts scan_flops
  } elseif {[string match DFF* $name]} {
    dict incr counts other_flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
}
set report [open placed_area.rpt w]
puts $report [format "core area %.1f um2, macro area %.1f um2, cell area %.1f um2" $core_area $macro_area $cell_area]
puts $report [format "utilization %.3f (cells over core less macros)" [expr {$cell_area / ($core_area - $macro_area)}]]
dict for {group count} $counts {
  puts $report [format "%-12s %8d" $group $count]
}
close $report
