# METAL-ONLY ECO REHEARSAL
# Two changes from spares alone on a copy of the routed database: a spare
# inverter pair in one register's D net, and one spare flip-flop that takes
# its D from a register. Only the changed nets are routed, on M2 to M4.
source $::env(FLOW_COMMON)/scan.tcl
source $::env(QAP_ECO_ROUTE)

# LIBRARIES AND DESIGN
# Both corners are loaded, setup is read at SS and hold at FF.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {R L SL} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $::env(EXTRA_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(START)
source $platform/setRC.tcl
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
set ::clock_tree_built 1
source $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $::env(REPORT) w]
proc note {text} {
  puts $::log $text
  puts $text
}

# CLUSTERS AND REGISTERS
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie_low$} [$inst getName] -> index]} {
    lappend clusters $index
  }
}
set clusters [lsort -integer $clusters]

set synchronizers [qap_synchronizer_prefixes]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  if {[qap_is_synchronizer $inst $synchronizers] || [qap_clock_source [$inst findITerm CLK]] ne "clk"} {
    continue
  }
  lappend registers $inst
}
note "start [file tail $::env(START)]: [llength $clusters] clusters, [llength $registers] clk registers"

# The highest routing level of a net's wires. A net that the rehearsal
# draws again must lie on M4 or below, or its old wire would change M5.
proc wire_level {net} {
  set wire [$net getWire]
  set level 0
  if {$wire eq "NULL"} {
    return $level
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
      set level [$layer getRoutingLevel]
    }
  }
  return $level
}

proc slack {pin kind} {
  return [get_property [get_pins $pin] $kind]
}

# INVERTER PAIR TARGET
# The first cluster, by index, with a register within 12 um of both its
# inverters whose D meets setup with 150 ps or more at SS. The D net must
# be driven by a cell, so that the pair goes between two cells, and every
# net that changes must lie on M4 or below.
set pair_margin 150.0
set pair_reach 12.0
set pair_target ""
foreach index $clusters {
  if {[wire_level [$block findNet spare_${index}_low]] > 4} {
    continue
  }
  set first [$block findInst spare_${index}_inv0]
  set second [$block findInst spare_${index}_inv1]
  set near {}
  foreach register $registers {
    set reach [expr {max([distance $register $first], [distance $register $second])}]
    if {$reach <= $pair_reach} {
      lappend near [list $reach $register]
    }
  }
  foreach item [lsort -real -index 0 $near] {
    set register [lindex $item 1]
    set data [$register findITerm D]
    set net [$data getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch] || [wire_level $net] > 4} {
      continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {!$driven || [slack [$register getName]/D slack_max] < $pair_margin} {
      continue
    }
    set pair_target [list $index $register [lindex $item 0]]
    break
  }
  if {$pair_target ne ""} {
    break
  }
}
if {$pair_target eq ""} {
  utl::error FLW 970 "No register within $pair_reach um of a spare inverter pair has $pair_margin ps of setup slack."
}
lassign $pair_target pair_cluster pair_register pair_reach_um
set pair_name [$pair_register getName]
note [format "change 1: spare_%d_inv0 and inv1 into the D net of %s (%.1f um away), setup %.1f ps, hold %.1f ps before" \
  $pair_cluster $pair_name $pair_reach_um [slack $pair_name/D slack_max] [slack $pair_name/D slack_min]]

# SPARE FLIP-FLOP TARGET
# The next cluster's first flip-flop takes its D from the register within
# 15 um whose clock arrives latest against the spare's at FF, so that the
# link has the most hold margin. The register's output must meet setup with
# 100 ps or more, since it gains a load.
set flop_cluster ""
foreach index [concat [lrange $clusters [expr {[lsearch $clusters $pair_cluster] + 1}] end] $clusters] {
  if {$index != $pair_cluster && [wire_level [$block findNet spare_${index}_low]] <= 4} {
    set flop_cluster $index
    break
  }
}
set spare_flop [$block findInst spare_${flop_cluster}_sdf0]
set capture [get_property [get_pins spare_${flop_cluster}_sdf0/CLK] arrival_min_rise]
set best ""
foreach register $registers {
  set reach [distance $register $spare_flop]
  if {$reach > 15.0} {
    continue
  }
  set output [[$register findITerm QN] getNet]
  if {$output eq "NULL" || [wire_level $output] > 4 || [slack [$register getName]/D slack_max] < 100.0} {
    continue
  }
  set lead [expr {[get_property [get_pins [$register getName]/CLK] arrival_min_rise] - $capture}]
  if {$best eq "" || $lead > [lindex $best 0]} {
    set best [list $lead $register $reach]
  }
}
if {$best eq ""} {
  utl::error FLW 971 "No clk register within 15 um of spare_${flop_cluster}_sdf0."
}
lassign $best flop_lead flop_register flop_reach
set flop_name [$flop_register getName]
note [format "change 2: spare_%d_sdf0 takes its D from %s/QN (%.1f um away), whose clock leads the spare's by %.1f ps at FF" \
  $flop_cluster $flop_name $flop_reach $flop_lead]

# EDITS
# A spare input leaves its tie net and joins a signal net. The changed nets'
# old wires go, and the router draws them again.
# Spares and their tie nets are dont_touch, which an edit lifts and puts back.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $old setDoNotTouch [lindex $kept 1]
  $net setDoNotTouch [lindex $kept 2]
}

proc connect_pin {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $kept
}

# Puts a cluster's inverters inv0 and inv1 in series ahead of a pin, and
# returns the nets that changed.
proc insert_pair {cluster sink pin} {
  set first [$::block findInst spare_${cluster}_inv0]
  set second [$::block findInst spare_${cluster}_inv1]
  set source_net [[$sink findITerm $pin] getNet]
  set middle_net [odb::dbNet_create $::block eco_${cluster}_pair_middle]
  set end_net [odb::dbNet_create $::block eco_${cluster}_pair_end]
  move_pin $first A $source_net
  connect_pin $first Y $middle_net
  move_pin $second A $middle_net
  connect_pin $second Y $end_net
  move_pin $sink $pin $end_net
  return [list $source_net $middle_net $end_net [$::block findNet spare_${cluster}_low]]
}

proc route_changed {nets} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  qap_eco_layers [lmap net $nets {get_nets [$net getName]}] M2-M4
  global_route -end_incremental
  detailed_route -verbose 0
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}

set changed [insert_pair $pair_cluster $pair_register D]
set link_net [[$flop_register findITerm QN] getNet]
move_pin $spare_flop D $link_net
lappend changed $link_net [$block findNet spare_${flop_cluster}_low]
route_changed $changed

# LINK HOLD REPAIR
# Should the link still miss hold at FF, the spare's own cluster gives it an
# inverter pair, as a metal-only fix would.
set link_hold [slack spare_${flop_cluster}_sdf0/D slack_min]
note [format "link hold %.1f ps at FF" $link_hold]
if {$link_hold < 0} {
  set repaired [insert_pair $flop_cluster $spare_flop D]
  route_changed $repaired
  lappend changed {*}$repaired
  note [format "link repaired with spare_%d_inv0 and inv1: hold %.1f ps" $flop_cluster \
    [slack spare_${flop_cluster}_sdf0/D slack_min]]
}

# TIMING OF THE CHANGE
# Extracted again, both changes are timed at the corner that judges them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
note [format "after: %s/D setup %.1f ps, hold %.1f ps" $pair_name [slack $pair_name/D slack_max] [slack $pair_name/D slack_min]]
note [format "after: spare_%d_sdf0/D setup %.1f ps, hold %.1f ps" $flop_cluster \
  [slack spare_${flop_cluster}_sdf0/D slack_max] [slack spare_${flop_cluster}_sdf0/D slack_min]]
note [format "after: worst setup %.1f ps, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
note "changed nets: [lsort [lmap net $changed {$net getName}]]"
close $log

write_db $::env(RESULT)
