# LATE LEAVES
# In run r25 the top's registers spread over 53 ps at SS, and leaves in the
# east channel came out up to 31 ps behind the top's mean register arrival.
# A leaf whose registers arrive more than LIMIT ps after the mean takes its
# input one tree level higher, as the SRAM gates do after it, unless that
# brings them more than LIMIT ps ahead of it. Only buffers are climbed, so
# the clock's sense is kept.
source [file join [file dirname [info script]] built_constraints.tcl]

set limit 15.0
set most_levels 2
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

proc qap_is_buffer {iterm} {
  return [expr {$iterm ne "" && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}

proc qap_leaf_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [qap_pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Leaves of the clk tree that drive the top's flip-flops
set flop_mean [mean_clock_arrival clk slow]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins "[[$iterm getInst] getName]/CLK"
    }
  }
  if {[llength $pins] > 0 && ![catch {qap_pin_arrival [lindex $pins 0]}]} {
    lappend leaves [list $inst $pins]
  }
}

set moved {}
foreach leaf $leaves {
  lassign $leaf inst pins
  set input [$inst findITerm A]
  set before [qap_leaf_mean $pins]
  set mean $before
  set levels 0
  while {$mean - $flop_mean > $limit && $levels < $most_levels} {
    set upper_driver [qap_driver [$input getNet]]
    if {![qap_is_buffer $upper_driver]} {
      break
    }
    set lower [$input getNet]
    set upper [[[$upper_driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set climbed [qap_leaf_mean $pins]
    if {$flop_mean - $climbed > $limit} {
      $input disconnect
      $input connect $lower
      estimate_parasitics -placement
      break
    }
    set mean $climbed
    incr levels
  }
  if {$levels > 0} {
    lappend moved [format "%s %d levels, %d registers, %.1f to %.1f ps" [$inst getName] $levels [llength $pins] $before $mean]
  }
}
utl::info FLW 941 [format "Late leaves against the top's mean register arrival of %.1f ps at SS: %s" \
  $flop_mean [expr {[llength $moved] > 0 ? [join $moved "; "] : "none"}]]
