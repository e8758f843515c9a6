set platform $::env(PLATFORM_DIR)

# LIBRARIES AND THE PATCHED NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design qap_tile
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(FLOW_COMMON)/scan.tcl

# SCAN FLIP-FLOPS
# Every register of the routed top keeps the scan master that it has there,
# so that the netlists differ in function only. New registers take their
# scan twin.
set map [dict create]
set channel [open $::env(SCAN_MAP)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 8} {
    lassign $line kind sink pin master
    dict set map [list $sink $pin] $line
  }
}
close $channel

set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set twin [qap_scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  if {[dict exists $map [list $name SI]]} {
    set twin [lindex [dict get $map [list $name SI]] 3]
  } else {
    lappend new_flops $name
  }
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
}
utl::info FLW 952 "[llength $new_flops] new flip-flops."

# CHAINS OF THE ROUTED TOP
proc source_net {kind name pin} {
  set block [ord::get_db_block]
  switch $kind {
    port {
      return [qap_port_net $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 953 "Scan source $name is not in the patched netlist."
      }
      return [qap_output_net [$inst findITerm $pin]]
    }
  }
  utl::error FLW 954 "Scan source of kind $kind."
}

dict for {key line} $map {
  lassign $line kind sink pin master source_kind source_name source_pin inversions
  if {$inversions % 2} {
    utl::error FLW 955 "Scan path into $sink $pin inverts."
  }
  set net [source_net $source_kind $source_name $source_pin]
  if {$kind eq "flop"} {
    qap_join $net [[$block findInst $sink] findITerm $pin]
  } else {
    qap_join $net [$block findBTerm $sink]
  }
}

# NEW FLIP-FLOPS
# Each joins the chain of its own clock net, right after a flip-flop of the
# routed top on that net.
foreach name [lsort -dictionary $new_flops] {
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  set anchor ""
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {[string match SDF* [[$other getMaster] getName]] && [$other getName] ni $new_flops} {
      set anchor $other
    }
  }
  if {$anchor eq ""} {
    utl::error FLW 956 "No flip-flop of the routed top shares the clock of $name."
  }
  set anchor_out [qap_output_net [$anchor findITerm QN]]
  set followers {}
  foreach iterm [$anchor_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend followers $iterm
    }
  }
  foreach bterm [$anchor_out getBTerms] {
    lappend followers $bterm
  }
  qap_join $anchor_out [$inst findITerm SI]
  set out [qap_output_net [$inst findITerm QN]]
  foreach follower $followers {
    qap_join $out $follower
  }
  utl::info FLW 957 "$name joins the chain after [$anchor getName]."
}

write_verilog $::env(OVERLAY)
