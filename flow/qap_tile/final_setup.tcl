# M8 AND M9 RESISTANCE
# The platform gives the grid's M8 and M9 no resistance, which stops the
# supply drop analysis of the final report. They take the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file join [file dirname [info script]] port_nets.tcl]
source [file join [file dirname [info script]] built_constraints.tcl]
