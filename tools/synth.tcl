lassign $argv top file_list sdc out_dir threads
set blackboxes [lrange $argv 5 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
# The slow corner sets the units, so it comes first. LVT, RVT and SLVT are
# mixed; the macros' typical views come last.
foreach vt {L R SL} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, and scan and clock-gate cells are
# left to the layout flow and the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Registers keep their names and stored polarity so that the netlist pairs
# with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set files {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend files $line
  }
}
close $list_channel

set read_options [list -top $top]
foreach blackbox $blackboxes {
  lappend read_options -blackbox $blackbox
}
read_rtl {*}$read_options {*}$files

# Synchronizers stay modules of their own, so that the scan stitcher can
# find their flip-flops by instance path.
set_keep_hierarchy qap_*sync

read_sdc -read_dir /opt/signoff $sdc

# High effort builds twice and keeps the better. At 0.8 ns it took the top
# from -58.0 to -29.8 ps at placement, with the same area.
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v

# SYNCHRONIZER LIST
# Instances of the synchronizer modules in the top module, for the scan
# stitcher. Those nested inside another synchronizer lie under its path.
set netlist_channel [open $out_dir/$top.v]
set sync_channel [open $out_dir/synchronizers.txt w]
set module ""
foreach line [split [read $netlist_channel] "\n"] {
  regexp {^module\s+(\S+?)\s*\(} $line -> module
  if {$module eq $top && [regexp {^\s*qap_\w*sync\S*\s+\\?(\S+)\s*\($} $line -> instance]} {
    puts $sync_channel $instance
  }
}
close $sync_channel
close $netlist_channel
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt

# CELL COUNT REPORT
# Flip-flops that the layout flow swaps to scan flip-flops count with the
# area of their scan twin.
proc scan_twin {cell} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $cell -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

set groups {macros clock_gates scan_flops other_flops ties buffers logic}
foreach group $groups {
  set count($group) 0
  set area($group) 0.0
}
foreach vt {L R SL} {
  set vt_count($vt) 0
}

set counts_channel [open $out_dir/cell_usage.rpt]
foreach line [split [read $counts_channel] "\n"] {
  if {![regexp {^\s*([0-9]+)\s+([0-9.]+)\s+(\S+)$} $line -> number cell_area cell] || $cell eq "cells"} {
    continue
  }
  set twin [scan_twin $cell]
  if {[string match fake* $cell] || $cell in $blackboxes} {
    set group macros
  } elseif {[string match ICG* $cell]} {
    set group clock_gates
  } elseif {$twin ne ""} {
    set group scan_flops
    set cell_area [expr {$number * [get_property [get_lib_cells $twin] area]}]
  } elseif {[string match DFF* $cell]} {
    set group other_flops
  } elseif {[string match TIE* $cell]} {
    set group ties
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    set group buffers
  } else {
    set group logic
  }
  incr count($group) $number
  set area($group) [expr {$area($group) + $cell_area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    incr vt_count($vt) $number
  }
}
close $counts_channel

set standard_cells 0
set standard_area 0.0
foreach group [lrange $groups 1 end] {
  incr standard_cells $count($group)
  set standard_area [expr {$standard_area + $area($group)}]
}

set report [open $out_dir/cell_count.rpt w]
puts $report [format "%-14s %8s %12s" group cells "area um2"]
foreach group $groups {
  puts $report [format "%-14s %8d %12.2f" $group $count($group) $area($group)]
}
puts $report [format "%-14s %8d %12.2f" standard_cells $standard_cells $standard_area]
puts $report ""
puts $report [format "%-14s %8s %8s" threshold cells share]
foreach vt {L R SL} {
  puts $report [format "%-14s %8d %7.1f%%" ${vt}VT $vt_count($vt) [expr {100.0 * $vt_count($vt) / max(1, $standard_cells)}]]
}
close $report
