# METAL-ONLY ECO: FROZEN STATUS BIT
# Applies the pin list of eco/frozen.eco to a copy of the routed top of
# release 1.4 and routes only the nets that it changes, on M2 to M4.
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
set log [open $::env(REPORT) w]
proc note {text} {
  puts $::log $text
  puts $text
}

# The highest routing level of a net's wires. A net that the ECO draws
# again must lie on M4 or below, or its old wire would change M5 and up.
proc wire_level {net} {
  set wire [$net getWire]
  set level 0
  if {$wire eq "NULL"} {
    return $level
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
      set level [$layer getRoutingLevel]
    }
  }
  return $level
}

proc slacks {pin} {
  set pin [get_pins $pin]
  return [format "setup %.1f ps, hold %.1f ps" [get_property $pin slack_max] [get_property $pin slack_min]]
}

proc timing_note {stage} {
  foreach pin $::timed_pins {
    note "$stage: $pin [slacks $pin]"
  }
  note [format "%s: worst setup %.1f ps, worst hold %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# PIN LIST
set connections {}
set source [open $::env(ECO_PATCH)]
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    utl::error FLW 980 "Unreadable line in [file tail $::env(ECO_PATCH)]: $line"
  }
  lappend connections $line
}
close $source
note "patch [file tail $::env(ECO_PATCH)]: [llength $connections] pin connections"

# Every cell and pin must exist, and every net that is not new must be a
# net of the start layout.
foreach connection $connections {
  lassign $connection cell pin net_name
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 981 "No pin $cell/$pin in the start layout."
  }
  if {![string match eco_* $net_name] && [$block findNet $net_name] eq "NULL"} {
    utl::error FLW 982 "No net $net_name in the start layout."
  }
  if {[string match eco_* $net_name] && [$block findNet $net_name] ne "NULL"} {
    utl::error FLW 983 "Net $net_name already exists in the start layout."
  }
}

# The new registers' D pins and the read data register's D pin.
set timed_pins {}
foreach connection $connections {
  lassign $connection cell pin net_name
  if {$pin eq "D"} {
    lappend timed_pins "$cell/D"
  }
}
timing_note before

# EDITS
# A pin leaves its old net, a spare's tie or a signal, and joins the listed
# net. Spares and their tie nets are dont_touch, which an edit lifts and
# puts back.
set changed [dict create]
foreach connection $connections {
  lassign $connection cell pin net_name
  set inst [$block findInst $cell]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set kept_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept_old
    dict set changed [$old getName] $old
  }
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept_net
  $inst setDoNotTouch $kept_inst
  dict set changed $net_name $net
}

# Each changed net that had wires must have kept to M4 and below.
set high {}
dict for {name net} $changed {
  if {[wire_level $net] > 4} {
    lappend high "$name (level [wire_level $net])"
  }
}
if {[llength $high] > 0} {
  utl::error FLW 984 "Nets above M4 would be drawn again: $high"
}
note "changed nets: [dict size $changed] ([llength [lsearch -all -glob [dict keys $changed] eco_*]] new)"

# Before routing, the new nets have no wires, so their timing is an
# estimate without wire load.
timing_note "estimate without new wires"

# HELD NETS
# The router makes room for new wires by moving the wires of neighbouring
# nets, over M5 and M6 where it must, which would change masks above M4.
# Every other signal net with wires within 10 um of a changed net's pins is
# therefore held while the changed nets are routed. Its wire is detached
# and its shapes stand in as special wires, which the router takes as fixed
# obstacles. Both are put back after routing.
proc pin_area {nets margin} {
  set area {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$area eq ""} {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
  }
  lassign $area x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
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

set dbu [$block getDbUnitsPerMicron]
lassign [pin_area [dict values $changed] [expr {10 * $dbu}]] area_x1 area_y1 area_x2 area_y2
set held [dict create]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set box [[$net getWire] getBBox]
  if {$box eq "NULL" || [$box xMax] < $area_x1 || [$box xMin] > $area_x2 || [$box yMax] < $area_y1 || [$box yMin] > $area_y2} {
    continue
  }
  dict set held [$net getName] [list $net [hold_net $net]]
}
note "held nets: [dict size $held] with wires within 10 um of the changed nets' pins"

# ROUTING
# Only the changed nets lose their wires and are drawn again.
global_route -start_incremental
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
qap_eco_layers [lmap name [dict keys $changed] {get_nets $name}] M2-M4
global_route -end_incremental
detailed_route -verbose 0

dict for {name item} $held {
  release_net {*}$item
}

# The timer keeps the parasitics that it read first, so the new extraction
# is written and read again for both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ROUTED_SPEF)
read_spef -corner slow $::env(ROUTED_SPEF)
read_spef -corner fast $::env(ROUTED_SPEF)

set high {}
dict for {name net} $changed {
  if {[wire_level $net] > 4} {
    lappend high "$name (level [wire_level $net])"
  }
}
if {[llength $high] > 0} {
  utl::error FLW 985 "Nets routed above M4: $high"
}

# TIMING OF THE CHANGE
timing_note routed
foreach pin $timed_pins {
  set item [get_pins $pin]
  if {[get_property $item slack_max] < 0 || [get_property $item slack_min] < 0} {
    utl::error FLW 986 "$pin misses timing after routing: [slacks $pin]"
  }
}
note "changed nets: [lsort [dict keys $changed]]"
close $log

write_db $::env(RESULT)
