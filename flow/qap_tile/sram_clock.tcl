# SRAM CLOCKS AHEAD OF THEIR INPUTS
# The SRAMs hold their inputs 50 ps after their clock edge, longer than the
# write word's flip-flops take to change at FF, and their clocks came out
# behind those flip-flops'. Each SRAM's clock gate therefore takes its clock
# one tree level higher at a time, until the macro is clocked LEAD ps ahead
# of the top's mean register arrival at SS. That also brings its read data
# earlier. Only buffers are climbed, so the clock's sense is kept. A climb
# can overshoot by a whole tree level (41 ps in run r25), so the gate then
# takes a buffer of its own ahead of it while the lead stays met. The procs
# come from late_leaves.tcl, which runs first.

set lead 40.0
set most_levels 4
set pad_master BUFx4_ASAP7_75t_L
set pad_excess 15.0
set block [ord::get_db_block]

set flop_mean [mean_clock_arrival clk slow]
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set macro_pin "[$inst getName]/clk"
  set gate_output [qap_driver [[$inst findITerm clk] getNet]]
  while {$gate_output ne "" && [string match BUF* [[[$gate_output getInst] getMaster] getName]]} {
    set gate_output [qap_driver [[[$gate_output getInst] findITerm A] getNet]]
  }
  if {$gate_output eq "" || ![string match ICG* [[[$gate_output getInst] getMaster] getName]]} {
    error "The clock of [$inst getName] does not come from a clock gate."
  }
  set gate_clock [[$gate_output getInst] findITerm CLK]
  set before [qap_pin_arrival $macro_pin]
  set levels 0
  while {$flop_mean - [qap_pin_arrival $macro_pin] < $lead && $levels < $most_levels} {
    set buffer_output [qap_driver [$gate_clock getNet]]
    if {$buffer_output eq "" || ![string match BUF* [[[$buffer_output getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$buffer_output getInst] findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $upper
    estimate_parasitics -placement
    incr levels
  }

  # Pad
  set pads 0
  while {$levels > 0 && $pads < 2 && $flop_mean - [qap_pin_arrival $macro_pin] > $lead + $pad_excess} {
    set gate_name [[$gate_clock getInst] getName]
    set box [[$gate_clock getInst] getBBox]
    set location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
      [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
    set buffer [insert_buffer -buffer_cell $pad_master -load_pins [get_pins $gate_name/CLK] -location $location \
      -buffer_name ${gate_name}_pad -net_name ${gate_name}_pad]
    estimate_parasitics -placement
    if {$flop_mean - [qap_pin_arrival $macro_pin] < $lead} {
      set pad [$block findInst [get_full_name $buffer]]
      set pad_input [[$pad findITerm A] getNet]
      set pad_output [[$pad findITerm Y] getNet]
      $gate_clock disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_output
      $gate_clock connect $pad_input
      estimate_parasitics -placement
      break
    }
    incr pads
  }
  lappend moved [format "%s %d levels, %d pads, %.1f to %.1f ps" [$inst getName] $levels $pads $before \
    [qap_pin_arrival $macro_pin]]
}
utl::info FLW 940 [format "SRAM clocks against the top's mean register arrival of %.1f ps at SS: %s" \
  $flop_mean [join $moved "; "]]
