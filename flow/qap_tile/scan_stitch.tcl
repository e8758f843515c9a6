source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

# SPARE CELLS
# Created before the chains, so that their flip-flops are stitched and
# clocked like any other.
set spare_sites [qap_insert_spares]
qap_insert_ring_spares $spare_sites

# DOMAINS
set domains [qap_scan_flops_by_clock]
foreach source [dict keys $domains] {
  if {$source ni {clk ring_clk}} {
    utl::error FLW 940 "Scan flip-flops clocked from $source, which has no chain."
  }
}
set synchronizers [qap_synchronizer_prefixes]
set block [ord::get_db_block]
set band [expr {5 * [$block getDbUnitsPerMicron]}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qap_part"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# CORE CLOCK CHAINS
# Chain n runs from scan_in[n] through a top segment into chain n mod 2 of
# partition n / 2, whose scan output is the tile's scan_out[n]. The top's
# clk flip-flops are dealt out west to east in quarters, one for each
# partition, and each quarter is split at its median height between the
# partition's two chains.
set core_flops [expr {[dict exists $domains clk] ? [dict get $domains clk] : {}}]
set by_x {apply {{a b} {expr {[lindex [qap_center $a] 0] - [lindex [qap_center $b] 0]}}}}
set by_y {apply {{a b} {expr {[lindex [qap_center $b] 1] - [lindex [qap_center $a] 1]}}}}
set core_flops [lsort -integer -command $by_x $core_flops]
set quarter [expr {([llength $core_flops] + 3) / 4}]

for {set chain 0} {$chain < 8} {incr chain} {
  set part_index [expr {$chain / 2}]
  set part_chain [expr {$chain % 2}]
  set quarter_flops [lsort -integer -command $by_y \
    [lrange $core_flops [expr {$part_index * $quarter}] [expr {($part_index + 1) * $quarter - 1}]]]
  set half [expr {([llength $quarter_flops] + 1) / 2}]
  if {$part_chain == 0} {
    set flops [lrange $quarter_flops 0 [expr {$half - 1}]]
  } else {
    set flops [lrange $quarter_flops $half end]
  }
  set partition [lindex $partitions $part_index]
  set ordered [qap_serpentine $flops [qap_port_y "scan_in\[$chain\]"] $band]
  if {[llength $ordered] > 0} {
    set ordered [qap_end_off_synchronizer $ordered $synchronizers]
  }
  set last [qap_stitch [qap_port_net "scan_in\[$chain\]"] $ordered]
  qap_join $last [$partition findITerm "scan_in\[$part_chain\]"]
  set out [qap_output_net [$partition findITerm "scan_out\[$part_chain\]"]]
  qap_join $out [$block findBTerm "scan_out\[$chain\]"]
  qap_report_chain "scan_in\[$chain\] ([$partition getName])" $ordered
}

# RING CLOCK CHAIN
# The top's ring_clk flip-flops come first, then the partitions west to east.
set ring_flops [expr {[dict exists $domains ring_clk] ? [dict get $domains ring_clk] : {}}]
set ordered [qap_serpentine $ring_flops [qap_port_y scan_ring_in] $band]
if {[llength $ordered] > 0} {
  set ordered [qap_end_off_synchronizer $ordered $synchronizers]
}
set net [qap_stitch [qap_port_net scan_ring_in] $ordered]
foreach partition $partitions {
  qap_join $net [$partition findITerm scan_ring_in]
  set net [qap_output_net [$partition findITerm scan_ring_out]]
}
qap_join $net [$block findBTerm scan_ring_out]
qap_report_chain scan_ring_in $ordered

source [file join [file dirname [info script]] port_nets.tcl]
