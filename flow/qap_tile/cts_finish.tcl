source [file join [file dirname [info script]] cts_repair.tcl]
source [file join [file dirname [info script]] port_nets.tcl]
