# PIN EDGES OF THE REGISTER FILES
# The register files' M4 supply stripes end 24 nm from some of their pins.
# A via dropped onto such a pin reaches over the stripe's end, so M5 is
# kept off a band along each pin edge, and wires leave the pins on M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(0.3 * $dbu)}]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $m5 [expr {$edge - $band}] [$box yMin] [expr {$edge + $band}] [$box yMax]
}

source [file join [file dirname [info script]] built_constraints.tcl]
