source [file join [file dirname [info script]] late_leaves.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
source [file join [file dirname [info script]] port_nets.tcl]
