# STAGE DUMP
# A session holds one database only, so each stage is read in a session of
# its own, started from this script with STAGE_DATABASE and STAGE_DUMP set.
proc dump_stage {database dump} {
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $dump.part w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $channel [join [list [$inst getName] [$master getName] [$master getType] \
      [format %.5f $area] [format %.3f $x] [format %.3f $y]] "\t"]
  }
  close $channel
  file rename -force $dump.part $dump
}

if {[info exists ::env(STAGE_DATABASE)]} {
  dump_stage $::env(STAGE_DATABASE) $::env(STAGE_DUMP)
  exit 0
}

# STAGES
# Synthesis, each floorplan and placement step, the tree, global route,
# detailed route, fill and the final database, in the order of the flow.
set stages {
  1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
  4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_final
}
foreach name {RESULTS SYNTHESIS DUMPS} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set missing 0
foreach stage $stages {
  set database [file join $::env(RESULTS) $stage.odb]
  if {![file readable $database]} {
    puts "FAIL stage database $database is missing"
    incr missing
  }
}
if {![file readable $::env(SYNTHESIS)]} {
  puts "FAIL synthesis netlist $::env(SYNTHESIS) is missing"
  incr missing
}
if {$missing > 0} {
  exit 1
}

file mkdir $::env(DUMPS)
set order [open [file join $::env(DUMPS) stages.txt] w]
foreach stage $stages {
  set dump [file join $::env(DUMPS) $stage.tsv]
  set ::env(STAGE_DATABASE) [file join $::env(RESULTS) $stage.odb]
  set ::env(STAGE_DUMP) $dump
  file delete $dump
  if {[catch {exec [info nameofexecutable] -no_init -threads 1 -exit [info script] 2>@1} message] \
      || ![file exists $dump]} {
    set reason [lsearch -inline -regexp [split $message \n] {^(Error|\[ERROR)}]
    puts "FAIL stage $stage could not be read: [expr {$reason eq "" ? [lindex [split $message \n] end] : $reason}]"
    exit 1
  }
  puts $order $stage
}
close $order
unset ::env(STAGE_DATABASE) ::env(STAGE_DUMP)

# TABLE
set table [file join [file dirname [file normalize [info script]]] cell_growth.py]
if {[catch {exec python3 $table $::env(DUMPS) --synthesis $::env(SYNTHESIS) \
    --results $::env(RESULTS) >@stdout 2>@stderr}]} {
  exit 1
}
