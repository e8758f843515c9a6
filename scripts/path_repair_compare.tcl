# CLASS AND BAR
set period_ps 800.0
set bar_ps [expr {0.05 * $period_ps}]
set start_word u_top.u_broadcast.beat
set end_word u_top.u_broadcast.bcast_data

# NAMES AND MASTERS
proc word_of {name} {
  return [regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+$} $name {}] {}]
}

proc escaped {name} {
  return [string map {[ {\[} ] {\]}} $name]
}

proc plain {name} {
  return [string map {{\[} [ {\]} ]} $name]
}

proc vt_of {master} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    return ""
  }
  return $vt
}

proc with_vt {master vt} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt"]
}

# CELL IDENTITY
# The repair gives the names of buffers it removed to new ones elsewhere.
# A cell named by the repair is the placed cell of the same name only if it
# drives the same nets and shares one of its input nets. The repair names
# its cells by its own prefixes, so a name from synthesis stays with its cell.
proc nets_of {inst} {
  set outputs {}
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isOutputSignal]} {
      lappend outputs [plain [$net getName]]
    } elseif {[$term isInputSignal]} {
      lappend inputs [plain [$net getName]]
    }
  }
  return [list [lsort $outputs] [lsort $inputs]]
}

proc name_kind {name} {
  if {[regexp {(^|/)([a-z_]+)[0-9]+$} $name -> divider prefix]} {
    return "$prefix*"
  }
  return "synthesis cell"
}

proc same_cell {cells_before name nets} {
  if {![dict exists $cells_before $name]} {
    return 0
  }
  if {![regexp {(^|/)(rebuffer|hold|remap|input|output|load_slew|port_buffer)[0-9]+$} $name]} {
    return 1
  }
  lassign [lrange [dict get $cells_before $name] 3 4] outputs inputs
  if {$outputs ne [lindex $nets 0]} {
    return 0
  }
  foreach net $inputs {
    if {$net in [lindex $nets 1]} {
      return 1
    }
  }
  return 0
}

# PATH REPORT
# The worst path between two registers, read from the timer's own report:
# launch clock at the start register's clock pin, each arc of the data path
# (a cell where the instance repeats, a wire into the next input pin), and
# the terms of the required time.
proc path_between {start end} {
  sta::redirect_string_begin
  report_checks -path_delay max -from [get_cells [escaped $start]] -to [get_pins [escaped $end]] \
    -format full_clock_expanded -fields {input_pin} -digits 3
  set text [sta::redirect_string_end]
  if {![regexp -line {^Startpoint: (\S+)} $text -> found_start] || $found_start ne $start} {
    error "No path from $start to $end."
  }
  set row_pattern {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$}
  set term_pattern {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)}
  set rows {}
  set launch ""
  set arrival ""
  set required ""
  set terms [dict create]
  set previous ""
  set section arrival
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival]} {
      set section required
    } elseif {$section eq "arrival" && [regexp $row_pattern $line -> delay time pin master]} {
      set instance [file dirname $pin]
      if {$pin eq "$start/CLK"} {
        set launch $time
      } elseif {$launch ne ""} {
        lappend rows [list $instance $master [expr {$instance eq $previous ? "cell" : "wire"}] $delay]
      }
      set previous $instance
    } elseif {$section eq "required" && [regexp $term_pattern $line -> delay time term]} {
      dict set terms $term $delay
    } elseif {$section eq "required" && [regexp {^\s*(-?[\d.]+)\s+data required time} $line -> required]} {
      break
    }
  }
  if {$launch eq "" || $arrival eq "" || $required eq "" || [llength $rows] == 0 || [dict size $terms] != 3
      || ![regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> slack]} {
    error "The path from $start to $end could not be read."
  }
  set data [tcl::mathop::+ {*}[lmap row $rows {lindex $row 3}]]
  if {abs($launch + $data - $arrival) > 0.001 * [llength $rows] + 0.002
      || abs($required - $arrival - $slack) > 0.002} {
    error "The arcs of the path from $start to $end do not add up to its arrival and slack."
  }
  set capture [expr {$required - [tcl::mathop::+ {*}[dict values $terms]]}]
  return [dict create start $start end $end slack $slack launch $launch capture $capture \
    uncertainty [dict get $terms "clock uncertainty"] crpr [dict get $terms "clock reconvergence pessimism"] \
    setup [dict get $terms "library setup time"] rows $rows]
}

# DESIGN
proc read_stage {} {
  set platform $::env(PLATFORM_DIR)
  set partition $::env(PARTITION_VIEWS)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
      $platform/lef/fakeram7_64x256.lef $partition/qap_part.lef] {
    read_lef $lef
  }
  foreach vt {R L SL} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty $partition/qap_part_slow.lib
  read_def $::env(DATABASE)
  source $platform/setRC.tcl
  if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(PARASITICS)
  }
  if {$::env(STAGE) eq "place"} {
    read_sdc $::env(SDC)
  } else {
    set ::clock_tree_built 1
    source $::env(SDC)
  }
}

# DUMPS
proc read_dump {file} {
  set dump [dict create paths {} cells {} whatif {}]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    switch [lindex $line 0] {
      stage - class {
        dict set dump [lindex $line 0] [lrange $line 1 end]
      }
      path {
        set path [lrange $line 1 end]
        set data [tcl::mathop::+ {*}[lmap row [dict get $path rows] {lindex $row 3}]]
        set slack [expr {[dict get $path capture] + [dict get $path uncertainty] + [dict get $path crpr]
          + [dict get $path setup] - [dict get $path launch] - $data}]
        if {abs($slack - [dict get $path slack]) > 0.001 * [llength [dict get $path rows]] + 0.005} {
          error "$file: the path from [dict get $path start] to [dict get $path end] gives $slack ps against [dict get $path slack] ps."
        }
        dict set dump paths "[dict get $path start] [dict get $path end]" $path
      }
      cell {
        dict set dump cells [lindex $line 1] [lrange $line 2 end]
      }
      whatif {
        dict set dump whatif [lindex $line 1] [lrange $line 2 end]
      }
    }
  }
  close $channel
  return $dump
}

# WHAT IF
# The routed layout is taken back towards the placed one with the placement
# estimate throughout: ideal clocks, then the placed Vt and size of each
# placed cell in both orders, and last its placed location with the new
# cells left where they are. What is then left against the placed slack is
# the repair's new and removed cells. The routed masters are put back
# between the two orders, which must give the ideal-clock slacks again.
# A changed cell drops the estimate of its nets, so each step estimates the
# wires again.
proc write_whatif {out pairs step count} {
  estimate_parasitics -placement
  set slacks [lmap pair $pairs {dict get [path_between {*}$pair] slack}]
  puts $out [list whatif $step $count {*}$slacks]
}

proc swap_masters {placed_cells rule} {
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain [$inst getName]]
    if {![same_cell $placed_cells $name [nets_of $inst]]} {
      continue
    }
    set old [lindex [dict get $placed_cells $name] 0]
    set now [[$inst getMaster] getName]
    set routed [expr {[info exists ::routed_masters($name)] ? $::routed_masters($name) : $now}]
    set ::routed_masters($name) $routed
    switch $rule {
      vt {set target [with_vt $now [vt_of $old]]}
      size {set target [with_vt $old [vt_of $now]]}
      routed {set target $routed}
    }
    if {$target eq $now} {
      continue
    }
    set master [$db findMaster $target]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      error "[$inst getName] could not take $target."
    }
    incr count
  }
  return $count
}

proc take_back {out pairs placed_cells} {
  write_whatif $out $pairs estimate 0
  unset_propagated_clock [all_clocks]
  write_whatif $out $pairs ideal_clock 0

  foreach {step rule} {placed_vt vt vt_then_size size restored routed size_first size size_then_vt vt} {
    write_whatif $out $pairs $step [swap_masters $placed_cells $rule]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[$inst isFixed] || ![same_cell $placed_cells $name [nets_of $inst]]} {
      continue
    }
    lassign [dict get $placed_cells $name] master x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {[list $x $y] ne [$inst getLocation]} {
      $inst setLocation $x $y
      incr count
    }
  }
  write_whatif $out $pairs placed_location $count
}

# STAGE
proc time_stage {} {
  global bar_ps start_word end_word
  read_stage
  set out [open $::env(DUMP) w]
  puts $out [list stage $::env(STAGE) worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]

  # CLASS MARGIN
  set starts [lmap cell [get_cells *] {
    expr {[word_of [get_full_name $cell]] eq $start_word ? $cell : [continue]}}]
  set ends [lmap cell [get_cells *] {
    expr {[word_of [get_full_name $cell]] eq $end_word ? $cell : [continue]}}]
  set class [find_timing_paths -path_delay max -from $starts -to $ends \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $class] == 0} {
    error "No path from $start_word to $end_word."
  }
  set slacks [lmap path_end $class {sta::time_sta_ui [$path_end slack]}]
  puts $out [list class endpoints [llength $slacks] worst [format %.1f [tcl::mathfunc::min {*}$slacks]] \
    within_bar [llength [lmap slack $slacks {expr {$slack < $bar_ps ? 1 : [continue]}}]] \
    failing [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]]

  # PAIRS
  set pairs {}
  if {$::env(STAGE) eq "place"} {
    foreach path_end $class {
      if {[sta::time_sta_ui [$path_end slack]] >= 0} {
        continue
      }
      foreach pin [[$path_end path] pins] {
        set start [file dirname [get_full_name $pin]]
        if {[word_of $start] eq $start_word} {
          break
        }
      }
      lappend pairs [list $start [get_full_name [$path_end pin]]]
    }
  } else {
    set placed [read_dump $::env(PLACED)]
    set pairs [lmap pair [dict keys [dict get $placed paths]] {split $pair " "}]
  }
  foreach pair $pairs {
    puts $out [concat path [path_between {*}$pair]]
  }

  # CELLS
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [list cell [plain [$inst getName]] $master \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] {*}[nets_of $inst]]
  }

  if {[info exists ::env(TAKE_BACK)]} {
    take_back $out $pairs [dict get $placed cells]
  }
  close $out
}

# COMPARISON
proc cell_delay {path kind} {
  set total 0.0
  foreach row [dict get $path rows] {
    if {[lindex $row 2] eq $kind} {
      set total [expr {$total + [lindex $row 3]}]
    }
  }
  return $total
}

proc vt_mix {path} {
  set counts [dict create R 0 L 0 SL 0]
  foreach instance [lsort -unique [lmap row [dict get $path rows] {lindex $row 0}]] {
    set master [lindex [lsearch -inline -index 0 [dict get $path rows] $instance] 1]
    if {[vt_of $master] ne ""} {
      dict incr counts [vt_of $master]
    }
  }
  return "R [dict get $counts R], L [dict get $counts L], SL [dict get $counts SL]"
}

proc compare_stages {} {
  global period_ps
  lassign $::env(COMPARE) before_file after_file whatif_file
  set before [read_dump $before_file]
  set after [read_dump $after_file]
  if {$whatif_file ne ""} {
    set whatif [dict get [read_dump $whatif_file] whatif]
  }
  set out [open $::env(REPORT) w]
  puts $out "[dict get $before stage] -> [dict get $after stage]"
  puts $out "class before: [dict get $before class]"
  puts $out "class after: [dict get $after class]"
  if {$whatif_file ne ""} {
    puts $out "what-if cells changed: [join [lmap {step values} $whatif {format "%s %d" $step [lindex $values 0]}] {, }]"
  }

  set index 0
  set changes {}
  set summary [dict create]
  dict for {pair path_before} [dict get $before paths] {
    if {![dict exists $after paths $pair]} {
      error "The later stage has no path for $pair."
    }
    set path_after [dict get $after paths $pair]
    set on_before [lsort -unique [lmap row [dict get $path_before rows] {lindex $row 0}]]
    set on_after [lsort -unique [lmap row [dict get $path_after rows] {lindex $row 0}]]
    set change [expr {[dict get $path_after slack] - [dict get $path_before slack]}]
    lappend changes $change
    puts $out ""
    puts $out "path $pair"
    puts $out [format "  slack %.1f -> %.1f ps, change %+.1f ps" [dict get $path_before slack] [dict get $path_after slack] $change]
    puts $out [format "  launch %.1f -> %.1f ps, capture %.1f -> %.1f ps, skew %+.1f ps, pessimism removed %.1f ps" \
      [dict get $path_before launch] [dict get $path_after launch] \
      [dict get $path_before capture] [dict get $path_after capture] \
      [expr {[dict get $path_after capture] - [dict get $path_after launch] - $period_ps}] [dict get $path_after crpr]]
    puts $out [format "  cells %.1f -> %.1f ps, wires %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
      [cell_delay $path_before cell] [cell_delay $path_after cell] \
      [cell_delay $path_before wire] [cell_delay $path_after wire] \
      [expr {-[dict get $path_before setup]}] [expr {-[dict get $path_after setup]}]]
    puts $out "  Vt of the cells: [vt_mix $path_before] -> [vt_mix $path_after]"
    foreach path [list $path_before $path_after] label {before after} {
      dict incr summary "SL cells $label" [lindex [split [vt_mix $path] ", "] end]
      dict incr summary "cells $label" [llength [lsort -unique [lmap row [dict get $path rows] {lindex $row 0}]]]
    }

    # CELLS ON THE PATHS
    set resized {}
    set added {}
    set moves {}
    set cells_before [dict get $before cells]
    set kept {}
    foreach instance $on_after {
      set cell [dict get $after cells $instance]
      if {![same_cell $cells_before $instance [lrange $cell 3 4]]} {
        lappend added "$instance [lindex $cell 0]"
        dict incr summary "new [name_kind $instance]"
        continue
      }
      lappend kept $instance
      lassign [dict get $cells_before $instance] old x0 y0
      lassign $cell new x1 y1
      if {$old ne $new} {
        lappend resized "$instance $old -> $new"
        set kind [expr {[with_vt $old [vt_of $new]] eq $new ? "Vt" : [vt_of $old] eq [vt_of $new] ? "size" : "size and Vt"}]
        dict incr summary "changed master, $kind"
      }
      if {$instance in $on_before} {
        lappend moves [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
    }
    set removed {}
    set left 0
    foreach instance $on_before {
      if {$instance in $kept} {
        continue
      }
      if {[dict exists $after cells $instance]
          && [same_cell $cells_before $instance [lrange [dict get $after cells $instance] 3 4]]} {
        incr left
      } else {
        lappend removed "$instance [lindex [dict get $cells_before $instance] 0]"
        dict incr summary "removed [name_kind $instance]"
      }
    }
    puts $out "  cells on both paths [llength $moves], moved at most [format %.2f [tcl::mathfunc::max 0 {*}$moves]] um;\
      placed cells kept but off the routed path $left"
    puts $out "  changed master on the routed path: [expr {[llength $resized] ? [join $resized {, }] : {none}}]"
    puts $out "  new on the routed path: [expr {[llength $added] ? [join $added {, }] : {none}}]"
    puts $out "  removed from the placed path: [expr {[llength $removed] ? [join $removed {, }] : {none}}]"

    # STEPS
    if {$whatif_file ne ""} {
      set slacks [dict create extracted [dict get $path_after slack] placed [dict get $path_before slack]]
      foreach step [dict keys $whatif] {
        dict set slacks $step [lindex [dict get $whatif $step] [expr {$index + 1}]]
      }
      foreach {check against} {restored ideal_clock size_then_vt vt_then_size} {
        if {abs([dict get $slacks $check] - [dict get $slacks $against]) > 0.01} {
          error "The what-if of $pair gives [dict get $slacks $check] ps at $check against [dict get $slacks $against] ps at $against."
        }
      }
      # Vt and sizing are each the mean of their share in the two orders.
      set vt [expr {([dict get $slacks ideal_clock] - [dict get $slacks placed_vt]
        + [dict get $slacks size_first] - [dict get $slacks size_then_vt]) / 2}]
      set size [expr {([dict get $slacks placed_vt] - [dict get $slacks vt_then_size]
        + [dict get $slacks ideal_clock] - [dict get $slacks size_first]) / 2}]
      set booked [list \
        extraction [expr {[dict get $slacks extracted] - [dict get $slacks estimate]}] \
        clock [expr {[dict get $slacks estimate] - [dict get $slacks ideal_clock]}] \
        Vt $vt sizing $size \
        moves [expr {[dict get $slacks vt_then_size] - [dict get $slacks placed_location]}] \
        netlist [expr {[dict get $slacks placed_location] - [dict get $slacks placed]}]]
      foreach {name value} $booked {
        dict lappend totals $name $value
      }
      dict lappend totals vt_first [expr {[dict get $slacks ideal_clock] - [dict get $slacks placed_vt]}]
      dict lappend totals vt_last [expr {[dict get $slacks size_first] - [dict get $slacks size_then_vt]}]
      set sum [tcl::mathop::+ {*}[dict values $booked]]
      if {abs($sum - $change) > 0.01} {
        error "The steps of $pair add to $sum ps against a change of $change ps."
      }
      puts $out "  steps: [join [lmap {name value} $booked {format "%s %+.1f" $name $value}] {, }] ps"
    }
    incr index
  }

  # TOTALS
  set count [llength $changes]
  puts $out ""
  set slacks_before [lmap path [dict values [dict get $before paths]] {dict get $path slack}]
  set slacks_after [lmap path [dict values [dict get $after paths]] {dict get $path slack}]
  puts $out [format "%d paths: worst %.1f -> %.1f ps, mean %.1f -> %.1f ps, mean change %+.1f ps" $count \
    [tcl::mathfunc::min {*}$slacks_before] [tcl::mathfunc::min {*}$slacks_after] \
    [expr {[tcl::mathop::+ {*}$slacks_before] / $count}] [expr {[tcl::mathop::+ {*}$slacks_after] / $count}] \
    [expr {[tcl::mathop::+ {*}$changes] / $count}]]
  puts $out "  cells over all paths: [join [lmap {key value} $summary {format "%s %d" $key $value}] {, }]"
  if {[info exists totals]} {
    dict for {name values} $totals {
      puts $out [format "  %-16s mean %+6.1f ps, least %+6.1f ps, most %+6.1f ps" $name \
        [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  close $out
}

# ENTRY
if {[info exists ::env(COMPARE)]} {
  compare_stages
} else {
  time_stage
}
