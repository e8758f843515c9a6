# Each result goes to results.txt as one line of words, which
# handoff_sdc.py reads. Slacks are in ps. The last line is "done", so that a
# session that stopped early shows.
set output $::env(OUTPUT)
file mkdir $output
set results [open [file join $output results.txt] w]

proc record {args} {
  puts $::results [join $args " "]
  flush $::results
}

# LIBRARIES
# Setup is signed off at the slow corner and hold at the slow and the fast
# one, so both are loaded. The reference pins that the constraints choose
# are those nearest the mean clock arrival at both.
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

# DESIGN
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
# Every message of the read is recorded, and a read that stops ends the
# session, since nothing after it can be trusted. The parasitics are read
# again after the constraints, because a load that the constraints set on a
# port is timed wrongly until its net's parasitics are read again.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set said [sta::redirect_string_end]
puts -nonewline $said
foreach line [split $said "\n"] {
  if {[string trim $line] ne ""} {
    record said $line
  }
}
if {$failed} {
  record read failed [string map {"\n" " "} $message]
  record done
  close $results
  exit 0
}
record read ok
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# The installation keeps the reference pin that it chose for each clock.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    record reference $clock $pin
  }
}

# CONSTRAINTS AS HELD
# The timer writes back what it holds, so that the port delays are counted
# from the timer's state and not from the text that was read.
write_sdc -no_timestamp [file join $output held.sdc]

foreach quantity {time capacitance} {
  record unit $quantity [sta::unit_scale_abbrev_suffix $quantity]
}

foreach port [get_ports *] {
  record port [get_full_name $port] [get_property $port direction]
}

# WORST SLACK BY GROUP
# Each bus of ports is a group, from its inputs or to its outputs, and each
# pair of clocks is one, at each corner for setup and for hold.
proc worst_slack {side corner args} {
  set worst none
  foreach end [find_timing_paths {*}$args -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.4f $worst]
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  regsub {\[[0-9]+\]$} $name {} bus
  dict lappend groups [list $bus [get_property $port direction]] $port
}

foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    dict for {key ports} $groups {
      lassign $key bus direction
      if {$direction eq "input"} {
        set slack [worst_slack $side $corner -from $ports]
      } else {
        set slack [worst_slack $side $corner -to $ports]
      }
      record slack $bus $direction $check $corner $slack
    }
    foreach launch [all_clocks] {
      foreach capture [all_clocks] {
        set slack [worst_slack $side $corner -from $launch -to $capture]
        record slack [get_name $launch]>[get_name $capture] clocks $check $corner $slack
      }
    }
  }
}

record done
close $results
