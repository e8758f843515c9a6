# MEMORY CLOCK PINS
# The tree builder would put the memories on one tree with the partitions,
# apart from the registers around them. Their clock pins are taken off the
# clock here and joined to the register tree once it is built.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne "fakeram7_64x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 950 "Took [llength $::memory_clock_pins] memory clock pins off the clock for the tree."
