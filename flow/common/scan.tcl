# SCAN FLIP-FLOP SWAP
# The kit's scan flip-flops have different pins from the plain ones, so each
# flip-flop is rebuilt under its own name with the scan master and its nets.
proc qap_scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

proc qap_swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [qap_scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 910 "Swapped $swapped flip-flops for scan flip-flops."
}

# CLOCK DOMAINS
# A flip-flop's clock is found by walking back from its clock pin through
# clock gates, buffers and inverters to a port or a macro pin.
proc qap_clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

proc qap_scan_flops_by_clock {} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend domains [qap_clock_source [$inst findITerm CLK]] $inst
  }
  return $domains
}

# SYNCHRONIZERS
proc qap_synchronizer_prefixes {} {
  set prefixes {}
  if {[info exists ::env(QAP_SYNCHRONIZERS)] && [file exists $::env(QAP_SYNCHRONIZERS)]} {
    set channel [open $::env(QAP_SYNCHRONIZERS)]
    foreach line [split [read $channel] "\n"] {
      if {[string trim $line] ne ""} {
        lappend prefixes "[string trim $line]/"
      }
    }
    close $channel
  }
  return $prefixes
}

proc qap_is_synchronizer {inst prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}

# CHAIN ORDER
# Flip-flops are taken in bands of rows, west to east and back again, from
# the band nearest the chain's start.
proc qap_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc qap_port_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc qap_band_order {keyed {flip 0}} {
  set ordered {}
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  foreach band $bands {
    set members [lsearch -all -inline -index 0 -integer $keyed $band]
    set members [lsort -real -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] $members]
    foreach member $members {
      lappend ordered [lindex $member 2]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Flip-flops on one clock net, which is one clock gate's output or the
# ungated clock, are taken together. Most links then join flip-flops on one
# branch of the tree, whose small skew needs no hold buffer in func mode,
# where the scan inputs are still timed. The groups follow each other in
# bands by their centers, and each group starts at its band nearest to where
# the last one ended, in the direction that the last band took.
proc qap_serpentine {insts start_y band_height} {
  set groups [dict create]
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }

  set keyed {}
  dict for {name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [qap_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set center_y [expr {$sum_y / $count}]
    lappend keyed [list [expr {int(abs($center_y - $start_y) / $band_height)}] [expr {$sum_x / $count}] $name]
  }

  set ordered {}
  set from_y $start_y
  set flip 0
  foreach name [qap_band_order $keyed] {
    set members [dict get $groups $name]
    set top_y [tcl::mathfunc::max {*}[lmap inst $members {lindex [qap_center $inst] 1}]]
    set bottom_y [tcl::mathfunc::min {*}[lmap inst $members {lindex [qap_center $inst] 1}]]
    set group_start [expr {abs($top_y - $from_y) < abs($bottom_y - $from_y) ? $top_y : $bottom_y}]
    set keyed_members {}
    foreach inst $members {
      lassign [qap_center $inst] x y
      lappend keyed_members [list [expr {int(abs($y - $group_start) / $band_height)}] $x $inst]
    }
    set group_order [qap_band_order $keyed_members $flip]
    lappend ordered {*}$group_order
    set bands [llength [lsort -integer -unique [lmap item $keyed_members {lindex $item 0}]]]
    set flip [expr {($flip + $bands) % 2}]
    set from_y [lindex [qap_center [lindex $group_order end]] 1]
  }
  return $ordered
}

# A chain must not end on a synchronizer, whose first stage would then drive
# the scan output. The last flip-flop that is not one moves to the end.
proc qap_end_off_synchronizer {chain prefixes} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![qap_is_synchronizer [lindex $chain $index] $prefixes]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  utl::error FLW 911 "A scan chain holds synchronizer flip-flops only."
}

# CHAIN WIRING
# The scan input's net feeds the first flip-flop, each QN feeds the next
# scan input, and the last QN drives the scan output. A tie cell that the
# RTL put on a scan pin goes once nothing else reads it.
proc qap_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 912 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc qap_drop_if_tied {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

proc qap_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] [regsub -all {[^A-Za-z0-9_]} $name _]]
    $iterm connect $net
  }
  return $net
}

# Joins a net to a sink: a scan input pin, a block's input pin or a port.
proc qap_join {net sink} {
  set old [$sink getNet]
  if {$old ne "NULL"} {
    $sink disconnect
    qap_drop_if_tied $old
  }
  $sink connect $net
}

proc qap_stitch {net flops} {
  foreach inst $flops {
    qap_join $net [$inst findITerm SI]
    set net [qap_output_net [$inst findITerm QN]]
  }
  return $net
}

proc qap_report_chain {name flops} {
  utl::info FLW 913 "Scan chain $name: [llength $flops] flip-flops."
}
