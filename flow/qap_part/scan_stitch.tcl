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
    utl::error FLW 920 "Scan flip-flops clocked from $source, which has no chain."
  }
}
set synchronizers [qap_synchronizer_prefixes]
set block [ord::get_db_block]
set band [expr {5 * [$block getDbUnitsPerMicron]}]

# CORE CLOCK CHAINS
# The clk flip-flops are split at their median height: chain 0 takes the
# north half and chain 1 the south half, each starting beside its pin.
set core_flops [lsort -integer -command {apply {{a b} {
  expr {[lindex [qap_center $a] 1] - [lindex [qap_center $b] 1]}
}}} [dict get $domains clk]]
set half [expr {[llength $core_flops] / 2}]
set halves [list [lrange $core_flops $half end] [lrange $core_flops 0 [expr {$half - 1}]]]

foreach chain {0 1} flops $halves {
  set start_y [qap_port_y "scan_in\[$chain\]"]
  set ordered [qap_end_off_synchronizer [qap_serpentine $flops $start_y $band] $synchronizers]
  set last [qap_stitch [qap_port_net "scan_in\[$chain\]"] $ordered]
  qap_join $last [$block findBTerm "scan_out\[$chain\]"]
  qap_report_chain "scan_in\[$chain\]" $ordered
}

# RING CLOCK CHAIN
set ring_flops [dict get $domains ring_clk]
set start_y [qap_port_y scan_ring_in]
set ordered [qap_end_off_synchronizer [qap_serpentine $ring_flops $start_y $band] $synchronizers]
set last [qap_stitch [qap_port_net scan_ring_in] $ordered]
qap_join $last [$block findBTerm scan_ring_out]
qap_report_chain scan_ring_in $ordered
