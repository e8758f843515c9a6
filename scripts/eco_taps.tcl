# Load and slack of each net that an ECO's pin list taps, at one corner: the
# nets of the list that are neither new (eco_*) nor a spare cluster's ties.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach vt {R L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set tapped {}
set source [open $::env(ECO_PATCH)]
while {[gets $source line] >= 0} {
  if {[llength $line] != 3 || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex $line 2]
  if {![string match eco_* $name] && ![regexp {^spare_\d+_(low|high)$} $name] && $name ni $tapped} {
    lappend tapped $name
  }
}
close $source

foreach name [lsort $tapped] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  puts [format "%s %s driver %s loads %d load %.2f fF setup %.1f ps hold %.1f ps" $corner $name \
    [get_full_name $driver] [expr {[llength [get_pins -of_objects $net]] - 1}] \
    [get_property $net capacitance] [get_property $driver slack_max] [get_property $driver slack_min]]
}
