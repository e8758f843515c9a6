set platform $::env(PLATFORM_DIR)

# LIBRARIES AND THE ROUTED TOP
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# SOURCE OF A SCAN PIN
# Walks back from a sink through buffers and inverters, which only hold or
# repair the net, to a port or to the output pin of a flip-flop or a block.
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] "" $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none "" "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[string match TIE* $master]} {
      return [list tie $master "" $inversions]
    } else {
      return [list pin [$inst getName] [[$driver getMTerm] getName] $inversions]
    }
  }
  utl::error FLW 950 "No source found for net [$net getName]."
}

# MAP
# One line a scan sink: kind, sink, pin, master, then the source's kind,
# name, pin and the inversions on the way.
set channel [open $::env(SCAN_MAP) w]
set sinks 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set pins {SI}
  } elseif {$master eq "qap_part"} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp {^(scan_in|scan_ring_in)} $name]} {
        lappend pins $name
      }
    }
  } else {
    continue
  }
  foreach pin $pins {
    puts $channel [list flop [$inst getName] $pin $master {*}[scan_source [[$inst findITerm $pin] getNet]]]
    incr sinks
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [string match scan_* [$bterm getName]]} {
    puts $channel [list port [$bterm getName] "" "" {*}[scan_source [$bterm getNet]]]
    incr sinks
  }
}
close $channel
utl::info FLW 951 "Scan map: $sinks sinks."
