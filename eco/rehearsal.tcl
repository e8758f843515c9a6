# METAL-ONLY ECO REHEARSAL
# Three changes from spares alone on a copy of the routed database: a spare
# inverter pair in one register's D net, and a spare flip-flop of each clock
# domain that takes its D from a register of its own domain. Only the
# changed nets are routed, on M2 to M4.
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

proc cluster_indices {pattern} {
  set indices {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend indices $index
    }
  }
  return [lsort -integer $indices]
}

set clusters [cluster_indices {^spare_(\d+)_tie_low$}]
set ring_clusters [cluster_indices {^spare_ring_(\d+)_tie_low$}]

# Registers of one clock domain, spares and synchronizers left out
proc domain_registers {domains clock synchronizers} {
  set kept {}
  if {![dict exists $domains $clock]} {
    return $kept
  }
  foreach inst [dict get $domains $clock] {
    if {![string match spare_* [$inst getName]] && ![qap_is_synchronizer $inst $synchronizers]} {
      lappend kept $inst
    }
  }
  return $kept
}

set domains [qap_scan_flops_by_clock]
set synchronizers [qap_synchronizer_prefixes]
set registers [domain_registers $domains clk $synchronizers]
set ring_registers [domain_registers $domains ring_clk $synchronizers]
note "start [file tail $::env(START)]: [llength $clusters] clk clusters, [llength $ring_clusters] ring_clk clusters,\
 [llength $registers] clk registers, [llength $ring_registers] ring_clk registers"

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

# LINK SOURCES
# A spare flip-flop takes its D from the register of its domain within
# 15 um whose clock arrives latest against the spare's at FF, so that the
# link has the most hold margin. The register's output must meet setup with
# 100 ps or more, since it gains a load.
proc link_source {spare registers} {
  set capture [get_property [get_pins [$spare getName]/CLK] arrival_min_rise]
  set best ""
  foreach register $registers {
    set reach [distance $register $spare]
    if {$reach > 15.0} {
      continue
    }
    set output [[$register findITerm QN] getNet]
    if {$output eq "NULL" || [wire_level $output] > 4 || [slack [$register getName]/QN slack_max] < 100.0} {
      continue
    }
    set lead [expr {[get_property [get_pins [$register getName]/CLK] arrival_min_rise] - $capture}]
    if {$best eq "" || $lead > [lindex $best 0]} {
      set best [list $lead $register $reach]
    }
  }
  return $best
}

# The first of the given clusters, in order, whose tie net lies on M4 or
# below and whose first flip-flop has a source within reach. Returns the
# cluster and the source.
proc link_target {clusters registers} {
  foreach cluster $clusters {
    if {[wire_level [$::block findNet spare_${cluster}_low]] > 4} {
      continue
    }
    set source [link_source [$::block findInst spare_${cluster}_sdf0] $registers]
    if {$source ne ""} {
      return [list $cluster {*}$source]
    }
  }
  return ""
}

proc note_link {change target} {
  lassign $target cluster lead register reach
  set name [$register getName]
  note [format "change %d: spare_%s_sdf0 takes its D from %s/QN (%.1f um away), whose clock leads the spare's by %.1f ps at FF, QN setup %.1f ps" \
    $change $cluster $name $reach $lead [slack $name/QN slack_max]]
}

# LINK TARGETS
# The clk link is looked for from the cluster after the pair's onwards, and
# the ring link from the first ring cluster. A cluster that covers a channel
# or the core's edge can stand more than 15 um from every register.
set at [lsearch $clusters $pair_cluster]
set flop_target [link_target [concat [lrange $clusters [expr {$at + 1}] end] [lrange $clusters 0 [expr {$at - 1}]]] $registers]
if {$flop_target eq ""} {
  utl::error FLW 971 "No clk spare flip-flop has a clk register within 15 um."
}
note_link 2 $flop_target

set ring_target [link_target [lmap index $ring_clusters {string cat ring_ $index}] $ring_registers]
if {$ring_target eq ""} {
  utl::error FLW 973 "No ring spare flip-flop has a ring_clk register within 15 um."
}
note_link 3 $ring_target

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

# HELD NETS
# The router makes room for new wires by redrawing the pin access of
# neighbouring nets. Every other signal net whose wires come within 10 um
# of a changed net's pin is therefore held while the changed nets are
# routed. Its wire is detached and its shapes stand in as special wires,
# which the router takes as fixed obstacles. Both are put back afterwards.
proc pin_areas {nets margin} {
  set areas {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $areas
}

# Whether any shape of a wire overlaps one of the areas
proc wire_near {wire areas} {
  set bounds [$wire getBBox]
  if {$bounds eq "NULL"} {
    return 0
  }
  set close [lmap area $areas {
    lassign $area x1 y1 x2 y2
    if {[$bounds xMax] < $x1 || [$bounds xMin] > $x2 || [$bounds yMax] < $y1 || [$bounds yMin] > $y2} {
      continue
    }
    set area
  }]
  if {[llength $close] == 0} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    foreach area $close {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        return 1
      }
    }
  }
  return 0
}

proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc release_net {net wire} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# ROUTING OF THE CHANGED NETS
# The timer keeps the parasitics that it read first, and extraction alone
# would leave the start's SPEF and estimates in it. The routed extraction is
# therefore written and read again for both corners.
set routed_spef [file rootname $::env(RESULT)].spef
if {[info exists ::env(ROUTED_SPEF)]} {
  set routed_spef $::env(ROUTED_SPEF)
}

proc route_changed {nets} {
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set areas [pin_areas $nets [expr {10 * $::dbu}]]
  set held {}
  foreach net [$::block getNets] {
    if {[dict exists $names [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[wire_near [$net getWire] $areas]} {
      lappend held [list $net [hold_net $net]]
    }
  }
  note "held nets: [llength $held] with wires within 10 um of the pins of [dict size $names] changed nets"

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

  foreach item $held {
    release_net {*}$item
  }

  set high {}
  foreach net $nets {
    if {[wire_level $net] > 4} {
      lappend high "[$net getName] (level [wire_level $net])"
    }
  }
  if {[llength $high] > 0} {
    utl::error FLW 974 "Changed nets routed above M4: $high"
  }

  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::routed_spef
  read_spef -corner slow $::routed_spef
  read_spef -corner fast $::routed_spef
}

set changed [insert_pair $pair_cluster $pair_register D]
set links [lmap target [list $flop_target $ring_target] {list [lindex $target 0] [lindex $target 2]}]
foreach link $links {
  lassign $link cluster register
  set link_net [[$register findITerm QN] getNet]
  move_pin [$block findInst spare_${cluster}_sdf0] D $link_net
  lappend changed $link_net [$block findNet spare_${cluster}_low]
}
route_changed $changed

# LINK HOLD REPAIR
# Should a link still miss hold at FF, the spare's own cluster gives it an
# inverter pair, as a metal-only fix would.
set repaired {}
set repair_nets {}
foreach link $links {
  set cluster [lindex $link 0]
  set link_hold [slack spare_${cluster}_sdf0/D slack_min]
  note [format "spare_%s_sdf0 link hold %.1f ps at FF" $cluster $link_hold]
  if {$link_hold < 0} {
    lappend repaired $cluster
    lappend repair_nets {*}[insert_pair $cluster [$block findInst spare_${cluster}_sdf0] D]
  }
}
if {[llength $repaired] > 0} {
  route_changed $repair_nets
  lappend changed {*}$repair_nets
  foreach cluster $repaired {
    note [format "link repaired with spare_%s_inv0 and inv1: hold %.1f ps" $cluster \
      [slack spare_${cluster}_sdf0/D slack_min]]
  }
}

# TIMING OF THE CHANGE
# Routed parasitics, setup at SS and hold at FF
note [format "after: %s/D setup %.1f ps, hold %.1f ps" $pair_name [slack $pair_name/D slack_max] [slack $pair_name/D slack_min]]
foreach link $links {
  lassign $link cluster register
  set name [$register getName]
  note [format "after: spare_%s_sdf0/D setup %.1f ps, hold %.1f ps, %s/QN setup %.1f ps" $cluster \
    [slack spare_${cluster}_sdf0/D slack_max] [slack spare_${cluster}_sdf0/D slack_min] $name [slack $name/QN slack_max]]
}
note [format "after: worst setup %.1f ps, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set changed [lsort -unique [lmap net $changed {$net getName}]]
note "changed nets ([llength $changed]): $changed"
close $log

write_db $::env(RESULT)
