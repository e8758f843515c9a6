set platform $::env(PLATFORM_DIR)
set tag $::env(TAG)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] { read_lef $lef }
foreach vt {R L SL} { foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*] { read_liberty $lib } }
foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)

# MEMORY CLOCK GATES
# Gating checks at the enables of the gates in the memory wrappers, at the
# corner of the libraries read (TAG is SS or FF).
set pins {}
foreach p [get_pins -hierarchical */ENA] {
  set n [get_full_name $p]
  if {[regexp {u_(read|write|clock)_gate} $n]} { lappend pins $p }
}
if {[llength $pins] == 0} {
  error "no memory clock gate found"
}
puts "memory clock gates: [llength $pins]"
report_checks -to $pins -path_delay max -format end -group_path_count 3 -digits 1
report_checks -to $pins -path_delay min -format end -group_path_count 3 -digits 1
report_checks -to $pins -path_delay max -digits 1
