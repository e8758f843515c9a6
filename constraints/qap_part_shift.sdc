# SCAN SHIFT MODE
set clk_period 10000
set scan_shift 1
source [file join [file dirname [info script]] qap_part.sdc]
