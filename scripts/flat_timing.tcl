# Each result goes to the summary as one line of words, which the caller
# reads. A count of zero is written too, so that a missing line shows that
# the step did not run.
set summary [open [file join $::env(OUTPUT) summary.txt] w]

proc record {args} {
  puts $::summary [join $args " "]
  flush $::summary
}

proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

proc write_report {name text} {
  set channel [open [file join $::env(OUTPUT) $name] w]
  puts -nonewline $channel $text
  close $channel
}

# LIBRARIES AND NETLISTS
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
set link_make_black_boxes 0
link_design $::env(TOP)

# LINK CHECK
# Each partition instance must be a module of its own netlist, and every
# leaf cell must have a timing view.
foreach name $::env(INSTANCES) {
  set instance [get_cells -quiet $name]
  if {$instance eq ""} {
    record instance $name missing
  } elseif {![$instance is_leaf]} {
    record instance $name hierarchical
  } else {
    record instance $name leaf
  }
}

set unlinked 0
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] in {"" NULL}} {
    incr unlinked
    puts "Unlinked instance [get_full_name $instance]"
  }
}
record unlinked $unlinked

# PARASITICS
# The top's and the partition's parasitics come joined into one file, in
# which each net that crosses a partition's edge is one network. They are
# read again after the constraints, because a load that the constraints set
# on a port is timed wrongly until the net's parasitics are read again.
read_spef $::env(SPEF)

# CONSTRAINTS
# The constraints place the port delays at the mean arrival of the built
# tree, so the tree counts as built and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SCAN ENABLE
# A clock gate whose test enable is held at 1 passes no rising edge here,
# which would leave every register behind a gate untimed in shift. The
# enable's value moves from the port to the scan flip-flops' SE pins, so
# that the gates pass the clock and the flip-flops still shift.
if {[info exists ::env(SCAN_ENABLE_HIGH)]} {
  set port [get_ports $::env(SCAN_ENABLE_HIGH)]
  unset_case_analysis $port
  set scan_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
    lappend scan_pins [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
  set_case_analysis 1 $scan_pins
  record scan_enable [llength $scan_pins]
}

# The tile's constraints derate only its own memory, since the partitions
# are macros there. Each memory that has only a typical view gets the same
# doubled derate here, inside the partitions too.
foreach cell $::env(TYPICAL_ONLY) {
  set library_cells [get_lib_cells -quiet */$cell]
  if {$library_cells eq ""} {
    record derate $cell missing
    continue
  }
  set_timing_derate -early -cell_delay 0.90 $library_cells
  set_timing_derate -late -cell_delay 1.10 $library_cells
  record derate $cell set
}
read_spef $::env(SPEF)

# ANNOTATION
# A driver with no load, such as an adder's unused carry or an output that
# the top leaves open, has no parasitics and nothing to time, so it is
# counted apart.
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

set annotation [capture {report_parasitic_annotation -report_unannotated}]
write_report annotation.rpt $annotation
set unannotated 0
set floating 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [load_count $pin] == 0} {
      incr floating
    } else {
      incr unannotated
    }
  }
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  record unannotated $unannotated
  record partially_unannotated $partial
  record floating_drivers $floating
}

# SLACK BY PATH GROUP
# Each group gets its worst slack, its total negative slack over endpoints
# and its count of failing endpoints, for setup and for hold, read from the
# endpoint reports.
proc endpoint_slacks {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $line -> pin slack]} {
      lappend found [list $pin $slack]
    }
  }
  return $found
}

set checks {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach {check delay} {setup max hold min} {
    set worst [endpoint_slacks [capture {report_checks -path_group [list $group] -path_delay $delay \
      -format end -group_path_count 1 -digits 3}]]
    if {[llength $worst] == 0} {
      record slack $check [string map {" " _} $group] none
      continue
    }
    set failing [endpoint_slacks [capture {report_checks -path_group [list $group] -path_delay $delay \
      -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -digits 3}]]
    set total 0.0
    foreach endpoint $failing {
      set total [expr {$total + [lindex $endpoint 1]}]
    }
    record slack $check [string map {" " _} $group] [lindex $worst 0 1] $total [llength $failing]
    append checks [capture {report_checks -path_group [list $group] -path_delay $delay -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2}]
  }
}
write_report paths.rpt $checks

# PATHS ACROSS THE PARTITION BOUNDARY
# Into each partition through its input pins, and out of it through its
# output pins, the clock pins aside, for each path group on its own, so that
# the ring's crossings are seen apart from the core clock's.
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set boundary ""
foreach name $::env(INSTANCES) {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -quiet $name/*] {
    set pin_name [get_full_name $pin]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin_name
    } elseif {![regexp {/(clk|ring_clk)$} $pin_name]} {
      lappend inputs $pin_name
    }
  }
  foreach {side through} [list into $inputs out_of $outputs] {
    foreach {check delay} {setup max hold min} {
      foreach group $groups {
        set group_name [string map {" " _} $group]
        set worst [endpoint_slacks [capture {report_checks -through [get_pins $through] -path_delay $delay \
          -path_group [list $group] -format end -digits 3}]]
        if {[llength $worst] == 0} {
          record boundary $name $side $check $group_name none
          continue
        }
        record boundary $name $side $check $group_name [lindex $worst 0 1] [lindex $worst 0 0]
        append boundary [capture {report_checks -through [get_pins $through] -path_delay $delay \
          -path_group [list $group] -format full_clock_expanded -fields {slew cap fanout} -digits 2}]
      }
    }
  }
}
write_report boundary.rpt $boundary

# PATHS AT THE MEMORIES
# Each memory's worst path into its inputs and out from its clock pins,
# with the typical-only derate above.
set memory_paths ""
foreach cell $::env(TYPICAL_ONLY) {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell" *] {
    set name [get_full_name $instance]
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend clock_pins [get_full_name $pin]
      } else {
        lappend data_pins [get_full_name $pin]
      }
    }
    foreach {side option pins} [list to -to $data_pins from -from $clock_pins] {
      foreach {check delay} {setup max hold min} {
        if {[llength $pins] == 0} {
          record memory $name $side $check none
          continue
        }
        set worst [endpoint_slacks [capture {report_checks $option [get_pins $pins] -path_delay $delay \
          -format end -digits 3}]]
        if {[llength $worst] == 0} {
          record memory $name $side $check none
          continue
        }
        record memory $name $side $check [lindex $worst 0 1] [lindex $worst 0 0]
        append memory_paths [capture {report_checks $option [get_pins $pins] -path_delay $delay \
          -format full_clock_expanded -fields {slew cap fanout} -digits 2}]
      }
    }
  }
}
write_report memories.rpt $memory_paths

# CONSTRAINT CHECK
# Each kind of finding is counted by its item lines, which are indented.
set setup_check [capture {check_setup -verbose}]
write_report check_setup.rpt $setup_check
set kind ""
set problems [dict create]
foreach line [split $setup_check "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
    set kind [string map {" " _} $kind]
    dict set problems $kind 0
  } elseif {$kind ne "" && [string match "  *" $line]} {
    dict incr problems $kind
  }
}
record check_setup [dict size $problems]
dict for {kind count} $problems {
  record check_setup_item $kind $count
}

# CLOCK ARRIVALS
# Every flip-flop of both levels (clock gates, dividers and memories left out) and every
# memory clock pin, each midway between its early and late arrival, and the
# clock pin of each partition instance as the arrival at the inputs of the
# partition's first buffers. The insertion counts from the clock's port,
# whose arrival is written too. The driving cell that the constraints set on
# the port adds its delay to every sink.
proc arrival_at {clock pin} {
  set head "($clock ^) r "
  set text [capture {report_arrival -digits 3 $pin}]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc level_of {name} {
  foreach instance $::env(INSTANCES) {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

if {[info exists ::env(ARRIVALS)]} {
  set arrivals [open $::env(ARRIVALS) w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set port [arrival_at $clock [get_ports $clock]]
    puts $arrivals "port $clock $clock $port"

    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
        continue
      }
      # The memories are registers to the timer too, and are written below.
      if {[get_property $cell ref_name] in $::env(TYPICAL_ONLY)} {
        continue
      }
      set name [get_full_name $pin]
      set arrival [arrival_at $clock $pin]
      puts $arrivals "flop $clock [level_of $name] $name [expr {$arrival eq "" ? "none" : $arrival}]"
    }

    foreach cell $::env(TYPICAL_ONLY) {
      foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell" *] {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
          if {[sta::is_clock $pin]} {
            set name [get_full_name $pin]
            set arrival [arrival_at $clock $pin]
            if {$arrival ne ""} {
              puts $arrivals "macro $clock [level_of $name] $name $arrival"
            }
          }
        }
      }
    }

    foreach name $::env(INSTANCES) {
      set inner {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/$clock] -filter "direction == input"] {
        if {[string first "$name/" [get_full_name $pin]] == 0} {
          set arrival [arrival_at $clock $pin]
          if {$arrival ne ""} {
            lappend inner $arrival
          }
        }
      }
      set arrival [expr {[llength $inner] ? [tcl::mathfunc::min {*}$inner] : "none"}]
      puts $arrivals "partition_pin $clock $name $name/$clock $arrival"
    }
  }
  close $arrivals
  record arrivals written
}

# ENDPOINT SLACKS
# On request, the worst path to each constrained endpoint, with its slack in
# ps, its startpoint and the levels that it passes through. The last line
# marks the list as complete.
if {[info exists ::env(ENDPOINTS)]} {
  set endpoints [open [file join $::env(OUTPUT) endpoints.txt] w]
  foreach {check delay} {setup max hold min} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set levels {}
      foreach point [get_property $path_end points] {
        set level [level_of [get_full_name [get_property $point pin]]]
        if {$level ni $levels} {
          lappend levels $level
        }
      }
      puts $endpoints [join [list $check [get_full_name [get_property $path_end endpoint]] \
        [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] [join $levels ,]]]
    }
  }
  puts $endpoints end
  close $endpoints
}

# WORST PATHS
# On request, the worst paths of the session over all path groups, for setup
# and for hold, each marked when it crosses a partition's edge. A path
# crosses when its points lie in more than one level, or when a wire between
# two of its points passes an instance pin, which shows as a net of another
# name on each side. The last line marks the list as complete.
#
# Each search frees the paths that the one before it found, so each path is
# read out before the next group is searched.
if {[info exists ::env(WORST_PATHS)]} {
  set count $::env(WORST_PATHS)
  set listing [open [file join $::env(OUTPUT) worst_paths.txt] w]
  set reports ""
  foreach {check delay} {setup max hold min} {
    set found {}
    foreach group $groups {
      foreach path_end [find_timing_paths -path_group [list $group] -path_delay $delay \
        -group_path_count $count -endpoint_path_count 1] {
        set levels {}
        set crossed {}
        set previous ""
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          set level [level_of [get_full_name $pin]]
          if {$level ni $levels} {
            lappend levels $level
          }
          if {$previous ne "" && [$previous instance] ne [$pin instance]} {
            set nets [lmap end [list $previous $pin] {
              set net [$end net]
              expr {$net eq "NULL" ? "" : [get_full_name $net]}
            }]
            if {[lindex $nets 0] ne [lindex $nets 1]} {
              foreach side [list [level_of [get_full_name $previous]] $level] {
                if {$side ne "top" && $side ni $crossed} {
                  lappend crossed $side
                }
              }
            }
          }
          set previous $pin
        }
        if {[llength $levels] > 1} {
          foreach level $levels {
            if {$level ne "top" && $level ni $crossed} {
              lappend crossed $level
            }
          }
        }
        set mark [expr {[llength $crossed] ? "crossing" : "inside"}]
        set where [expr {[llength $crossed] ? [join [lsort $crossed] ,] : [lindex $levels 0]}]
        lappend found [list [get_property $path_end slack] $group $mark $where \
          [get_property $path_end startpoint] [get_property $path_end endpoint]]
      }
    }

    set rank 0
    foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
      lassign $entry slack group mark where startpoint endpoint
      incr rank
      set group_name [string map {" " _} $group]
      puts $listing [join [list path $check $rank $group_name $slack $mark $where [get_full_name $startpoint] \
        [get_full_name $endpoint]]]
      append reports "Worst $check path $rank of $count, group $group_name, $mark $where\n"
      append reports [capture {report_checks -to $endpoint -path_group [list $group] \
        -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 2}]
    }
  }
  puts $listing end
  close $listing
  write_report worst_paths.rpt $reports
}

record finished
close $summary
