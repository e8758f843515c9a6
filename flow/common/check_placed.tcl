# DESIGN
set platform $::env(PLATFORM_DIR)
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

set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# While the constraints are read, each pattern of an object query is also
# looked up alone, so that one pattern that matches nothing is seen even
# where others in the same query match.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::qap_plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        return [qap_plain_QUERY {*}$args]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $flags} {
      foreach pattern $patterns {
        if {[llength [qap_plain_QUERY -quiet {*}$flags $pattern]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return [qap_plain_QUERY {*}$args]
  }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::qap_plain_$query ::$query
}
foreach item $unmatched {
  lappend failures "constraint matches nothing: $item"
}

# UNCONSTRAINED ENDPOINTS
source $platform/setRC.tcl
estimate_parasitics -placement
# The check lists endpoints that no clock times. An endpoint whose paths a
# set_max_delay bounds, such as a reset synchronizer's first stage, counts
# as constrained when the timer finds a finite slack there.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  if {[string match Warning* $line]} {
    lappend failures "constraint check: $line"
    continue
  }
  set endpoint [get_pins -quiet $line]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $line]
  }
  set paths [find_timing_paths -to $endpoint -path_delay max]
  set bounded 0
  foreach path $paths {
    if {[string is double -strict [get_property $path slack]]} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend failures "unconstrained endpoint: $line"
  }
}

# MACRO PLACEMENT
# Macros must be placed and fixed, inside the core, apart from each other,
# and turned only in ways that keep the fins' direction.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macros found"
}

# CELL PLACEMENT
if {[catch {check_placement -verbose -report_file_name placement.rpt} message]} {
  lappend failures "placement: $message"
}

# SUPPLY PINS
# Every supply pin must be on VDD or VSS, and each net's grid must reach all
# of its pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file power_grid_$net.rpt} message]} {
    lappend failures "grid of $net: $message"
  } elseif {[file exists power_grid_$net.rpt] && [file size power_grid_$net.rpt] > 0} {
    lappend failures "grid of $net: faults in power_grid_$net.rpt"
  }
}

# VERDICT
set report [open flow_checks.rpt w]
foreach failure $failures {
  puts $report $failure
}
puts $report "[llength $failures] failures"
close $report
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "Flow checks failed: [llength $failures] failures, listed in flow_checks.rpt."
  exit 1
}
puts "Flow checks passed."
