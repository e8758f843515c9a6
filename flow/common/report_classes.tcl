set platform $::env(PLATFORM_DIR)

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach vt {R L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
estimate_parasitics -placement
read_sdc $::env(SDC)

# PATH CLASSES
# A class is the register word (or port) at each end of a path, with bit
# indices and the synthesis suffix taken off, so that the 32 bits of one sum
# count as one class and their endpoints are counted in it.
proc word_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [regsub -all {\[[0-9]+\]} $name {}]
  }
  set instance [file dirname $name]
  set instance [regsub {\$_[A-Z0-9_]+$} $instance {}]
  return [regsub -all {\[[0-9]+\]} $instance {}]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set classes [dict create]
foreach path_end $ends {
  set key "[word_of [$path_end startpoint]] -> [word_of [$path_end endpoint]]"
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack]
  }
  lassign [dict get $classes $key] count worst
  dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
}

set report [open $::env(REPORT) w]
puts $report [format "failing setup endpoints at SS: %d in %d classes" [llength $ends] [dict size $classes]]
puts $report [format "%9s %9s  %s" "worst ps" endpoints "start word -> end word"]
set rows {}
dict for {key value} $classes {
  lappend rows [list [lindex $value 1] [lindex $value 0] $key]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count key
  puts $report [format "%9.1f %9d  %s" $worst $count $key]
}
close $report
