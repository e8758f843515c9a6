source [file join [file dirname [info script]] spares.tcl]
qap_fix_spares
