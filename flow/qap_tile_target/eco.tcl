set platform $::env(PLATFORM_DIR)

# LIBRARIES AND THE ROUTED TOP OF RELEASE 1.1
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
source $platform/setRC.tcl
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
source $platform/fastroute.tcl

# START
# Each cell's master, place and nets, so that no start cell is lost.
proc is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set start [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}
utl::info FLW 960 "Start: [dict size $start] cells."

global_route -start_incremental

# NETLIST CHANGE
# The router's own netlist update brings the patched netlist's function to
# every register, block and port, and keeps the cells that still serve.
source $::env(QAP_ECO_NETLIST)

# NAMES OF THE NEW CELLS
# A new cell may come with the name of a start cell that the update took
# out, so every new gate is renamed. New registers keep their RTL names.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same 0
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
  }
  if {$same} {
    continue
  }
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst rename "eco_[regsub -all {[^A-Za-z0-9_]} $name {}]"
  }
  lappend added $inst
}

# START CELLS KEPT
# Gates whose logic the change replaced stay in place on their old nets.
# Their outputs drive only what the update left without a driver, so they
# serve as unloaded logic and no start cell is lost.
proc has_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set kept {}
dict for {name record} $start {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  lassign $record master location orient pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend kept $inst
}
foreach pass {output input} {
  foreach inst $kept {
    foreach {pin net_name} [lindex [dict get $start [$inst getName]] 3] {
      set iterm [$inst findITerm $pin]
      if {([$iterm isOutputSignal] ? "output" : "input") ne $pass} {
        continue
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      } elseif {$pass eq "output" && [has_driver $net]} {
        continue
      }
      $iterm connect $net
    }
  }
}

# An input whose old driver now feeds another net has nothing to read.
set open_inputs 0
foreach inst $kept {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![has_driver $net]} {
      incr open_inputs
      utl::warn FLW 963 "Kept cell [$inst getName] pin [[$iterm getMTerm] getName] on undriven net [$net getName]."
    }
  }
}
global_connect
utl::info FLW 961 "[llength $added] new cells, [llength $kept] start cells kept unloaded, $open_inputs of their inputs undriven."

# SCAN ENABLE OF THE NEW FLIP-FLOPS
# scan_en is a constant under case analysis in both modes, so repair does
# not see its load. The new flip-flops' enables hang on a buffer of their
# own next to them, in place of a leaf of the existing tree.
set enable_groups [dict create]
foreach inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend enable_groups [[$inst findITerm SE] getNet] $inst
  }
}
set enable_index 0
dict for {net flops} $enable_groups {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco_scan_enable_buffer_$enable_index]
  set buffered [odb::dbNet_create $block eco_scan_enable_$enable_index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $buffered
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  incr enable_index
}
global_connect

# ROOM FOR NEW CELLS
# Fillers under and beside each new cell are taken out, and the new cells
# are legalized with every other cell locked. A filler goes back under its
# own name where no new cell took its sites, and the rest of the gaps are
# filled anew.
set fill_masters {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
set removed_fillers {}

proc overlaps {box others} {
  foreach other $others {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      return 1
    }
  }
  return 0
}

proc legalize {cells} {
  global block db start removed_fillers
  set margin_x [expr {3 * [$block getDbUnitsPerMicron]}]
  set margin_y [expr {int(0.27 * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend windows [odb::Rect [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }
  set fillers_out [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst] && [overlaps [$inst getBBox] $windows]} {
      dict set fillers_out [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set taken [lmap inst $cells {$inst getBBox}]
  dict for {name record} $fillers_out {
    lassign $record master location orient
    set filler [odb::dbInst_create $block [$db findMaster $master] $name]
    $filler setOrient $orient
    $filler setLocation {*}$location
    if {[overlaps [$filler getBBox] $taken]} {
      odb::dbInst_destroy $filler
      if {[dict exists $start $name]} {
        lappend removed_fillers "$name $master"
      }
    } else {
      $filler setPlacementStatus PLACED
    }
  }
}

proc route_changes {} {
  global fill_masters
  filler_placement -prefix ECO_FILLER_ $fill_masters
  global_connect
  check_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

proc new_cells {} {
  global block start
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![is_filler $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

legalize $added
route_changes

# REPAIR
# Only the new cells and their nets are repaired, on the extracted wires:
# start cells and the nets between them are held.
set ::clock_tree_built 1
source $::env(SDC)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set new_set [new_cells]
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_set $inst] < 0} {
    lappend held_cells [$inst getName]
  }
}
set_dont_touch [get_cells $held_cells]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touches_new 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_set [$iterm getInst]] >= 0} {
      set touches_new 1
      break
    }
  }
  if {!$touches_new} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_nets $held_nets]
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin 100 -skip_pin_swap
report_worst_slack -max
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

global_route -start_incremental
legalize [new_cells]
route_changes
check_antennas

# FILLERS GIVEN UP
set channel [open $::env(REMOVED_FILLERS) w]
puts $channel [join [lsort -unique $removed_fillers] "\n"]
close $channel
utl::info FLW 962 "[llength [lsort -unique $removed_fillers]] fillers of the start give their sites to new cells."

# CELLS OF THE CHANGE
set classes [dict create registers 0 buffers 0 inverters 0 ties 0 gates 0]
foreach inst [new_cells] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict incr classes registers
  } elseif {[regexp {^(BUF|HB)} $master]} {
    dict incr classes buffers
  } elseif {[string match INV* $master]} {
    dict incr classes inverters
  } elseif {[string match TIE* $master]} {
    dict incr classes ties
  } else {
    dict incr classes gates
  }
}
set channel [open $::env(REPORTS)/eco_cells.rpt w]
dict for {class count} $classes {
  puts $channel [format "%-24s %6d" "new $class" $count]
}
puts $channel [format "%-24s %6d" "start cells unloaded" [llength $kept]]
puts $channel [format "%-24s %6d" "start fillers given up" [llength [lsort -unique $removed_fillers]]]
close $channel

write_db $::env(RESULT)
