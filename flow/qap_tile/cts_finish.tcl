# MEMORY CLOCK PINS
# Each memory's clock pin joins the leaf net of the register tree whose
# driver lies nearest to it, so that it is clocked with the registers that
# it talks to. Only nets reached from the root through buffers count, which
# keeps the memories off the gated branches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nets [list [$block findNet $root_name]]
  set nearest ""
  set nearest_distance 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    set has_registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        lappend nets [[[$load getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set has_registers 1
      }
    }
    if {!$has_registers || $driver eq "NULL"} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) \
      + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 951 "No buffered register net of $root_name for $inst_name."
  }
  $pin connect $nearest
  utl::info FLW 952 [format "Clock pin of %s joins %s, whose driver lies %.1f um away." \
    $inst_name [$nearest getName] [expr {double($nearest_distance) / $dbu}]]

  # The memory's clock pin and its wire add about 30 fF to a leaf sized for
  # its registers, which slowed the registers' clock edges past 60 ps at the
  # typical corner. The leaf's driver takes the strongest buffer of the tree.
  set leaf_master BUFx16f_ASAP7_75t_L
  set leaf_driver [[$nearest getFirstOutput] getInst]
  $leaf_driver swapMaster [[ord::get_db] findMaster $leaf_master]
  utl::info FLW 953 "Leaf driver [$leaf_driver getName] of $inst_name is now $leaf_master."
}

source [file join [file dirname [info script]] cts_repair.tcl]
source [file join [file dirname [info script]] port_nets.tcl]
