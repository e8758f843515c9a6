source [file join [file dirname [info script]] scan.tcl]
qap_swap_scan_flops
