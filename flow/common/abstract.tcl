set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# Each session reads one corner alone, so that each view holds its own
# corner's clock-to-output times.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {R L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner_tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN
# A placed design is timed on estimated wires with ideal clocks, since the
# timing model counts clock latency from the pin and no tree is built yet.
# A routed one is timed on its extracted wires and its built tree.
read_db $::env(DATABASE)
if {$::env(PARASITICS) eq "placement"} {
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
} else {
  source $platform/setRC.tcl
  read_spef $::env(PARASITICS)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

# VIEWS
write_timing_model -library_name $::env(LEVEL)_$corner $::env(LEVEL)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL).lef
}
