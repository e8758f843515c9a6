# ROUTER SETTINGS
# Settings that only this router takes are kept apart with its other files.
if {[info exists ::env(QAP_ROUTER_SETTINGS)]} {
  source $::env(QAP_ROUTER_SETTINGS)
}

source [file join [file dirname [info script]] scan.tcl]
qap_swap_scan_flops
