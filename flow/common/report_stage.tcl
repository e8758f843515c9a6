set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach vt {R L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner_tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

# DESIGN AND PARASITICS
# As at sign-off, the constraints are read once the wires are known, with
# the tree marked as built.
read_db $::env(DATABASE)
source $platform/setRC.tcl
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extract {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  default {
    read_spef $::env(PARASITICS)
  }
}
set ::clock_tree_built 1
source $::env(SDC)

set report [open $::env(REPORT) w]
puts $report "stage $::env(STAGE), corner $corner, parasitics [file tail $::env(PARASITICS)]"

# SLACK
puts $report [format "setup worst %.1f ps, total %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold worst %.1f ps, total %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# CLOCK ARRIVAL
# Each sink's arrival is taken midway between its early and its late
# arrival. Flip-flops and the register files' clock pins are counted apart,
# and clock gates not at all.
proc arrival_at {clock pin} {
  set head "($clock ^) r "
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc clock_arrivals {clock} {
  set block [ord::get_db_block]
  set arrivals {flops {} macros {}}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    }
    set arrival [arrival_at $clock $pin]
    if {$arrival eq ""} {
      error "No arrival of $clock at [get_full_name $pin]."
    }
    dict lappend arrivals flops $arrival
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set arrival [arrival_at $clock $pin]
        if {$arrival ne ""} {
          dict lappend arrivals macros $arrival
        }
      }
    }
  }
  return $arrivals
}

foreach clock [lsort [array names ::clock_insertion_budget]] {
  dict for {kind times} [clock_arrivals $clock] {
    if {[llength $times] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "clock %s %s: %d pins, mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps, budget %d ps" \
      $clock $kind [llength $times] $mean $low $high [expr {$high - $low}] $::clock_insertion_budget($clock)]
  }
}

# CELLS
# Hold buffers are the cells that hold repair names hold*. The shares count
# standard cells without taps and fillers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt_cells 0
set hold_cells 0
set physical [dict create TAPCELL 0 FILLER 0 DECAP 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind]} {
    dict incr physical $kind
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts $report [format "cells %d, area %.1f um2" $cells $cell_area]
puts $report [format "placed cells %d with %d taps, %d fillers and %d decaps" \
  [expr {$cells + [dict get $physical TAPCELL] + [dict get $physical FILLER] + [dict get $physical DECAP]}] \
  [dict get $physical TAPCELL] [dict get $physical FILLER] [dict get $physical DECAP]]
puts $report [format "hold buffers %d, %.1f um2, %.1f%% of cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $report [format "SLVT cells %d, %.1f%% of cells" $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]

# LIMITS
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [string trim [sta::redirect_string_end]]
if {$limits eq ""} {
  puts $report "limit violations none"
} else {
  puts $report "limit violations\n$limits"
}
# ROUTER CHECK
# A routed design is checked against the rules afresh, fillers included.
if {$::env(PARASITICS) ni {placement global_routing}} {
  drt::check_drc -output_file $::env(REPORT).drc
  set channel [open $::env(REPORT).drc]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts $report "router check markers $markers"
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(REPORT).paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $::env(REPORT).paths
