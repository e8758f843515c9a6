# PORT NAMES ON INNER NETS
# The buffers that placement puts at the ports, and the scan stitcher's joins
# after them, can leave a port's name on a net that no longer holds the port.
# A netlist written with net names then reads that net as the port, which
# shows as a loop and as two drivers on the port. Each such net is renamed.
proc qap_rename_port_named_nets {} {
  set block [ord::get_db_block]
  set renamed {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$port getNet]} {
      continue
    }
    set base "[string trimright [regsub -all {[^A-Za-z0-9_]+} $name _] _]_internal"
    set new_name $base
    set suffix 0
    while {[$block findNet $new_name] ne "NULL"} {
      incr suffix
      set new_name "${base}_$suffix"
    }
    $net rename $new_name
    lappend renamed "$name ($new_name)"
  }
  utl::info FLW 960 "Renamed [llength $renamed] inner nets that carried a port's name: $renamed"
}

qap_rename_port_named_nets
