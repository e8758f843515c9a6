source [file join [file dirname [info script]] built_constraints.tcl]

# ROOT DELAY
# A tree that arrives early is delayed at its root: buffers go in at the
# clock port one at a time until the mean arrival at the registers, at the
# slow corner, lies within half a buffer of the budget. The placement
# estimate reads the tree longer than the extraction of the routed tree
# (197.3 against 187.5 ps for the partition's clk in run r16), so the aim is
# 10 ps above the budget. Later repairs leave the buffers in place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set root_master BUFx4_ASAP7_75t_L
set port_master BUFx2_ASAP7_75t_R
foreach clock [lsort [array names ::clock_insertion_budget]] {
  set budget $::clock_insertion_budget($clock)
  set port [$block findBTerm $clock]
  set port_net [[$port getNet] getName]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {double([$core xMax]) / $dbu - 2.0}]
  set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

  set mean [mean_clock_arrival $clock slow]
  set step 15.0
  set added 0
  while {$budget + 10.0 - $mean > $step / 2 && $added < 16} {
    set buffer [insert_buffer -buffer_cell $root_master -net $port_net -location [list $x $y] \
      -buffer_name ${clock}_root -net_name ${clock}_root]
    set_dont_touch [get_full_name $buffer]
    estimate_parasitics -placement
    set before $mean
    set mean [mean_clock_arrival $clock slow]
    set step [expr {max($mean - $before, 1.0)}]
    incr added
  }
  utl::info FLW 930 [format "Clock %s: %d root buffers, mean arrival %.1f ps at the slow corner, budget %d ps." \
    $clock $added $mean $budget]
  if {abs($mean - $budget) > $::clock_insertion_tolerance} {
    utl::warn FLW 933 "Clock $clock misses its insertion budget by more than $::clock_insertion_tolerance ps."
  }
}

# PORT BUFFERS
# The scan chains are stitched after the ports get their buffers, so a
# chain can meet its port with no buffer between them. An input other than
# a clock that reaches a cell other than a buffer gets one, and so does an
# output that such a cell drives.
set buffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [info exists ::clock_insertion_budget([$port getName])]} {
    continue
  }
  set side [expr {[$port getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm $side] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_master -net [$net getName] \
      -buffer_name port_buffer -net_name port_buffer
    lappend buffered [$port getName]
  }
}
utl::info FLW 932 "Added buffers at [llength $buffered] ports: $buffered"

# The port delays are placed anew against the delayed trees.
source [file join [file dirname [info script]] built_constraints.tcl]

# REPAIR
repair_timing_helper

# TEST CONTROL TREES
# Both modes hold scan_en and test_mode constant, and the wire estimate
# leaves out the wires of a constant net, so the flow's repairs see no load
# on their buffer trees. Sign-off judges those trees' slews like any other
# net's: one tree had an INVx1 driving ten inverters at 345 ps. The cases
# are lifted for one electrical repair with the wires estimated, and the
# trees are then held, since later repairs would size them down again. The
# margin of 15% covers the routed wires against the placed estimate.
set test_ports {scan_en test_mode}
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design -slew_margin 15

set held 0
foreach port $test_ports {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr held
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
utl::info FLW 934 "Held $held buffers and inverters of the test control trees."
source [file join [file dirname [info script]] built_constraints.tcl]
set result [catch {detailed_placement} message]
if {$result != 0} {
  error "Detailed placement after repair failed: $message"
}
check_placement -verbose

estimate_parasitics -placement
foreach clock [lsort [array names ::clock_insertion_budget]] {
  utl::info FLW 931 [format "Clock %s after repair: mean arrival %.1f ps at the slow corner." \
    $clock [mean_clock_arrival $clock slow]]
}
