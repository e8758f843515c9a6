# Each result goes out as one line of words, which budget_table.py reads.
# Times are in ps.
set results [open $::env(RESULTS) w]

proc record {args} {
  puts $::results [join $args " "]
  flush $::results
}

# LIBRARIES AND NETLIST
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
set link_make_black_boxes 0
link_design $::env(TOP)
read_spef $::env(SPEF)

# CONSTRAINT SOURCES
# Each port delay, bound and hold exception is noted with the file, line and
# text that state it, as the constraints are read. The trace only observes
# the commands.
proc source_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      return [list [dict get $frame file] [dict get $frame line] [string map {"\n" " "} [dict get $frame cmd]]]
    }
  }
  return [list unknown 0 unknown]
}

proc port_names {objects} {
  set names {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Port"} {
      lappend names [get_full_name $object]
    }
  }
  return $names
}

proc note_constraint {command operation} {
  lassign [source_line] file line text
  set name [lindex $command 0]
  set words [lrange $command 1 end]
  set clock -
  set sides {}
  set value ""
  set from {}
  set hold 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr index]]
        if {[sta::is_object $clock]} {
          set clock [get_name $clock]
        }
      }
      -reference_pin - -to - -through {
        incr index
      }
      -from {
        set from [lindex $words [incr index]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -hold {
        set hold 1
      }
      -setup - -ignore_clock_latency - -add_delay {
      }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        }
      }
    }
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  switch -- $name {
    set_input_delay - set_output_delay {
      set kind [string map {set_ "" _delay ""} $name]
      foreach port [port_names [lindex $words end]] {
        foreach side $sides {
          record constraint $port ${kind}_$side $value $clock $file $line | $text
        }
      }
    }
    set_max_delay {
      foreach port [port_names $from] {
        record constraint $port max_delay $value - $file $line | $text
      }
    }
    set_false_path {
      set kind [expr {$hold ? "false_path_hold" : "false_path"}]
      foreach port [port_names $from] {
        record constraint $port $kind - - $file $line | $text
      }
    }
    set_clock_uncertainty {
      foreach clock [lindex $words end] {
        if {[sta::is_object $clock]} {
          set clock [get_name $clock]
        }
        foreach side [expr {[lsearch $words -setup] >= 0 ? "setup" : [lsearch $words -hold] >= 0 ? "hold" : "setup hold"}] {
          record uncertainty $clock $side $value $file $line | $text
        }
      }
    }
  }
}

foreach command {set_input_delay set_output_delay set_max_delay set_false_path set_clock_uncertainty} {
  trace add execution $command enter note_constraint
}

# CONSTRAINTS
# The port delays count from the mean arrival of the built tree, so the tree
# counts as built and the clocks are propagated before they are read.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# A clock gate whose test enable is held at 1 passes no rising edge here,
# so in shift the enable's value moves from the port to the scan
# flip-flops' SE pins, and the gated registers are clocked.
if {$::env(SCAN_ENABLE_HIGH) ne ""} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_HIGH)]
  set scan_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
    lappend scan_pins [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
  set_case_analysis 1 $scan_pins
  puts "Scan enable moved onto [llength $scan_pins] scan flip-flops"
}

foreach clock [all_clocks] {
  record clock [get_name $clock] [get_property $clock period]
}

# ANNOTATION
# A driver with no load, such as an adder's unused carry, has no parasitics
# and nothing to time, so it is left out of the count.
proc load_count {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [load_count $pin] > 0} {
      incr unannotated
    }
  }
}
record unannotated $unannotated

# WORST PATHS
# Inputs are ends of paths and outputs are passed through, since the
# partition's abstract starts each output path at its clock pin. Each group
# gives its worst path of the session's check over all its objects.
# The path ends that OpenSTA returns last only until its next search, so the
# worst one is copied out as slack, startpoint and endpoint.
proc worst_path {option objects delay args} {
  set worst ""
  foreach path_end [find_timing_paths $option $objects -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# The objects of a group without a timed path. One search over the whole
# group gives the worst path to each end that it reaches, and each object
# that starts, ends or is passed by one of those paths is timed. Only the
# others are searched one by one, since a search for each object took most
# of the session.
proc untimed_objects {option objects delay} {
  set role [dict get {-from start -to end -through any} $option]
  set found [dict create]
  foreach path_end [find_timing_paths $option $objects -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1] {
    switch -- $role {
      start {
        dict set found [get_full_name [get_property $path_end startpoint]] 1
      }
      end {
        dict set found [get_full_name [get_property $path_end endpoint]] 1
      }
      any {
        foreach point [get_property $path_end points] {
          dict set found [get_full_name [get_property $point pin]] 1
        }
      }
    }
  }
  set untimed {}
  foreach object $objects {
    if {![dict exists $found [get_full_name $object]] && [worst_path $option $object $delay] eq ""} {
      lappend untimed $object
    }
  }
  return $untimed
}

# A register whose clock pin sees no rising edge of any clock times nothing
# on its rising-edge checks.
proc rising_clock {pin} {
  foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
    if {![sta::is_clock $clock_pin]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival $clock_pin
    set text [sta::redirect_string_end]
    return [regexp {\) r -?[\d.]+:} $text]
  }
  return 0
}

# The clock gate that the register's clock passes through, found by walking
# back from its clock pin through the clock buffers.
proc clock_gate {pin} {
  set instance [$pin instance]
  for {set step 0} {$step < 40} {incr step} {
    set clock_pin ""
    foreach input [get_pins -quiet -of_objects $instance -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set clock_pin $input
      }
    }
    if {$clock_pin eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set instance [[lindex $driver 0] instance]
    if {[string match ICG* [get_property $instance ref_name]]} {
      return [get_full_name $instance]
    }
  }
  return ""
}

# What stands in place of a timed path: a constant, no register beyond the
# object, registers that no rising clock edge reaches, or none of these. The
# abstract's pins are clocked, so at a partition's pins the registers that
# count are the top's, on the far side of the wires.
proc absence {object kind} {
  if {[sta::object_type $object] eq "Pin" && [sta::pin_sim_logic_value $object] in {0 1}} {
    return constant
  }
  if {$kind in {port_in pin_out}} {
    set far [get_fanout -from $object -endpoints_only -flat]
  } else {
    set far [get_fanin -to $object -startpoints_only -flat]
  }
  set registers {}
  foreach pin $far {
    if {[sta::object_type $pin] eq "Pin" && ![$pin is_top_level_port] && $pin ne $object} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    return no_register
  }
  set unclocked [lsort [lmap pin $registers {expr {[rising_clock $pin] ? [continue] : [get_full_name $pin]}}]]
  if {[llength $unclocked] == [llength $registers]} {
    set gated 0
    foreach name $unclocked {
      if {[clock_gate [get_pins $name]] ne ""} {
        incr gated
      }
    }
    return [list no_rising_clock [llength $registers] $gated [lindex $unclocked 0]]
  }
  return [list unexplained [llength $registers] [llength $unclocked]]
}

set delay [dict get {setup max hold min} $::env(CHECK)]
set paths [open $::env(PATHS) w]
foreach group [split [string trim $::env(PORT_GROUPS)] ";"] {
  lassign [string trim $group] name kind pattern
  switch -- $kind {
    port_in {
      set objects [get_ports -quiet $pattern]
      set option -from
    }
    port_out {
      set objects [get_ports -quiet $pattern]
      set option -to
    }
    pin_in {
      set objects [get_pins -quiet $pattern]
      set option -to
    }
    pin_out {
      set objects [get_pins -quiet $pattern]
      set option -through
    }
    default {
      error "group $name has no kind port_in, port_out, pin_in or pin_out"
    }
  }
  record group $name $kind [llength $objects]
  if {[llength $objects] == 0} {
    continue
  }
  foreach object $objects {
    record member $name [get_full_name $object]
  }

  set untimed [untimed_objects $option $objects $delay]
  set worst [worst_path $option $objects $delay]
  if {$worst eq ""} {
    record path $name $::env(CHECK) none
  } else {
    lassign $worst slack start end
    record path $name $::env(CHECK) [format %.1f $slack] [expr {[llength $objects] - [llength $untimed]}] $start $end
    sta::redirect_string_begin
    report_checks $option $objects -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
    puts $paths [sta::redirect_string_end]
  }
  foreach object $untimed {
    record untimed $name $::env(CHECK) [get_full_name $object] {*}[absence $object $kind]
  }
}
close $paths

record finished
close $results
