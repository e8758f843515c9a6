# FUNCTIONAL MODE
set clk_period 800
set scan_shift 0
source [file join [file dirname [info script]] qap_tile.sdc]
