source [file join [file dirname [info script]] .. common report_stage.tcl]

# PARTITION TREES
# A partition's registers are reached through its own tree. Its final report
# at the same corner gives that tree's arrivals from the partition's pin.
set channel [open $::env(PARTITION_REPORT)]
set partition_report [read $channel]
close $channel
set inner [dict create]
foreach {line clock kind mean low high} [regexp -all -inline -line \
    {^clock (\S+) (\S+): \d+ pins, mean ([\d.]+) ps, min ([\d.]+) ps, max ([\d.]+) ps} $partition_report] {
  if {$kind eq "flops"} {
    dict set inner $clock [list $mean $low $high]
  }
}

# CLOCK ARRIVAL BY SINK
# The top's flip-flops (clock gates left out), the memories' clock pins and
# the partitions' clock pins are counted apart, each midway between its early
# and late arrival. The partitions' registers are the pin's arrival plus the
# partition's own tree, and the spread across both levels runs from the
# earliest to the latest of all sinks.
proc summary {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%d pins, mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps" \
    [llength $times] $mean $low $high [expr {$high - $low}]]
}

set block [ord::get_db_block]
set report [open $::env(REPORT) a]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set arrivals [clock_arrivals $clock]
  set flops [dict get $arrivals flops]
  if {[llength $flops] == 0} {
    error "No flip-flop of the top is clocked by $clock."
  }
  puts $report "clock $clock top flops: [summary $flops]"

  set by_master [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set arrival [arrival_at $clock $pin]
        if {$arrival ne ""} {
          dict lappend by_master [$master getName] $arrival
        }
      }
    }
  }
  set earliest [tcl::mathfunc::min {*}$flops]
  set latest [tcl::mathfunc::max {*}$flops]
  dict for {master times} $by_master {
    puts $report "clock $clock $master pins: [summary $times]"
    if {$master ne "qap_part"} {
      set earliest [tcl::mathfunc::min $earliest {*}$times]
      set latest [tcl::mathfunc::max $latest {*}$times]
      continue
    }
    if {![dict exists $inner $clock]} {
      error "The partition's report gives no arrivals of $clock."
    }
    lassign [dict get $inner $clock] mean low high
    set pin_low [tcl::mathfunc::min {*}$times]
    set pin_high [tcl::mathfunc::max {*}$times]
    puts $report [format "clock %s qap_part flops: pin plus %.1f ps, mean %.1f ps, min %.1f ps, max %.1f ps" \
      $clock $mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $mean}] \
      [expr {$pin_low + $low}] [expr {$pin_high + $high}]]
    set earliest [tcl::mathfunc::min $earliest [expr {$pin_low + $low}]]
    set latest [tcl::mathfunc::max $latest [expr {$pin_high + $high}]]
  }
  puts $report [format "clock %s all sinks: earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
    $clock $earliest $latest [expr {$latest - $earliest}]]
}
close $report

# EARLY ARRIVAL AT THE PARTITION INPUTS
# The partition's minimum input delay on bcast and scan_in counts from the
# mean clock arrival at its registers, which is its clk pin's arrival plus
# its own tree. The earliest data arrival at those pins, less that mean,
# bounds the minimum input delay that the partition may assume.
set inner_mean [lindex [dict get $inner clk] 0]
set earliest_lead ""
set earliest_pin ""
foreach inst [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "qap_part" ? [$inst getName] : [continue]}}]] {
  set register_clock [expr {[arrival_at clk [get_pins $inst/clk]] + $inner_mean}]
  foreach pin [get_pins [list $inst/bcast_* $inst/scan_in*]] {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    foreach {match early} [regexp -all -inline {\(clk \^\) [rf] ([-\d.]+):} $text] {
      set lead [expr {$early - $register_clock}]
      if {$earliest_lead eq "" || $lead < $earliest_lead} {
        set earliest_lead $lead
        set earliest_pin [get_full_name $pin]
      }
    }
  }
}
if {$earliest_lead eq ""} {
  error "No arrival was found at the partitions' bcast and scan_in pins."
}
set report [open $::env(REPORT) a]
puts $report [format "partition inputs: earliest bcast or scan_in arrival %.1f ps after the partition's mean register clock, at %s" \
  $earliest_lead $earliest_pin]
close $report
