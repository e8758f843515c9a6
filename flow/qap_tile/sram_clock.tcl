# SRAM CLOCKS AHEAD OF THEIR INPUTS
# The SRAMs hold their inputs 50 ps after their clock edge, longer than the
# write word's flip-flops take to change at FF, and their clocks came out
# behind those flip-flops'. Each SRAM's clock gate therefore takes its clock
# one tree level higher at a time, until the macro is clocked LEAD ps ahead
# of the top's mean register arrival at SS. That also brings its read data
# earlier. Only buffers are climbed, so the clock's sense is kept.
source [file join [file dirname [info script]] built_constraints.tcl]

set lead 40.0
set most_levels 4
set block [ord::get_db_block]

proc qap_pin_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "No clk arrival at $pin."
  }
  return [expr {($early + $late) / 2}]
}

proc qap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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
  lappend moved [format "%s %d levels, %.1f to %.1f ps" [$inst getName] $levels $before [qap_pin_arrival $macro_pin]]
}
utl::info FLW 940 [format "SRAM clocks against the top's mean register arrival of %.1f ps at SS: %s" \
  $flop_mean [join $moved "; "]]
