set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# One corner a session, with the partition's view of the same corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach vt {R L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner_tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

# DESIGN
read_db $::env(DATABASE)
source $platform/setRC.tcl
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# VIEWS
write_timing_model -library_name qap_tile_$corner qap_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers qap_tile.lef
}
