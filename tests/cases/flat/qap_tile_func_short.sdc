# FUNCTIONAL MODE AT A SHORT PERIOD
# The layout was built for 1000 ps, so setup of clk must fail at 700 ps.
set clk_period 700
set scan_shift 0
source [file join [file dirname [info script]] .. .. .. constraints qap_tile.sdc]
