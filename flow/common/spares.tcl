# SPARE CELL CLUSTERS
# Clusters sit on a centered square lattice whose pitch is twice the design
# reach, which is the lattice of Manhattan diamonds that tiles the plane.
# Lattice points that land in a macro's keep-out are dropped, and the
# standard-cell area that they leave uncovered gets clusters of its own.
# Every spare input is tied to the cluster's own tie cells, so that an ECO
# frees an input by cutting metal alone.

# Cells of one cluster: name, master, tie level of its inputs. The flip-flops
# take their scan input from the chains and their clock from clk.
set ::qap_spare_cells {
  sdf0  SDFHx1_ASAP7_75t_R   low
  sdf1  SDFHx1_ASAP7_75t_R   low
  ao0   AO22x1_ASAP7_75t_R   low
  ao1   AO22x1_ASAP7_75t_R   low
  xor0  XOR2x1_ASAP7_75t_R   low
  oai0  OAI21x1_ASAP7_75t_R  low
  nand0 NAND2x1_ASAP7_75t_R  high
  nand1 NAND2x1_ASAP7_75t_R  high
  nor0  NOR2x1_ASAP7_75t_R   low
  nor1  NOR2x1_ASAP7_75t_R   low
  buf0  BUFx2_ASAP7_75t_R    low
  inv0  INVx1_ASAP7_75t_R    low
  inv1  INVx1_ASAP7_75t_R    low
  inv2  INVx1_ASAP7_75t_R    low
  inv3  INVx1_ASAP7_75t_R    low
}

# Cells of one ring_clk cluster, for a fix in a ring station: a decode term,
# a state bit or a valid stage with its hold select, a polarity or hold fix.
set ::qap_ring_spare_cells {
  sdf0  SDFHx1_ASAP7_75t_R   low
  sdf1  SDFHx1_ASAP7_75t_R   low
  ao0   AO22x1_ASAP7_75t_R   low
  nand0 NAND2x1_ASAP7_75t_R  high
  nor0  NOR2x1_ASAP7_75t_R   low
  inv0  INVx1_ASAP7_75t_R    low
  inv1  INVx1_ASAP7_75t_R    low
}

# Design reach, 7 um inside the specification's 20 um, for the spread of a
# cluster's cells about its site and for later moves of the registers. The
# margin keeps sites far enough from the 1.08 um macro halos and the core's
# edge for a cluster to legalize there, while the area to cover reaches to
# both.
set ::qap_spare_reach 13.0
set ::qap_spare_step 1.0
set ::qap_spare_margin 2.0
set ::qap_spare_halo 1.08
set ::qap_ring_spare_spacing 3.0

# Macros grown by a margin, as boxes in microns
proc qap_spare_keepouts {extra} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {double([$box xMin]) / $dbu - $extra}] [expr {double([$box yMin]) / $dbu - $extra}] \
        [expr {double([$box xMax]) / $dbu + $extra}] [expr {double([$box yMax]) / $dbu + $extra}]]
    }
  }
  return $boxes
}

proc qap_spare_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Sites of the clusters, in microns, from the core and the macros' keep-outs,
# for a lattice moved by the given offsets.
proc qap_spare_lattice_sites {offset_x offset_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach $::qap_spare_reach
  set step $::qap_spare_step
  set margin $::qap_spare_margin
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_right [expr {double([$core xMax]) / $dbu}]
  set core_bottom [expr {double([$core yMin]) / $dbu}]
  set core_top [expr {double([$core yMax]) / $dbu}]
  set left [expr {$core_left + $margin}]
  set right [expr {$core_right - $margin}]
  set bottom [expr {$core_bottom + $margin}]
  set top [expr {$core_top - $margin}]

  # Macros with their halos, and with the margin as well for sites
  set boxes [qap_spare_keepouts $::qap_spare_halo]
  set site_boxes [qap_spare_keepouts [expr {$::qap_spare_halo + $margin}]]

  # Lattice points in the standard-cell area
  set pitch [expr {2 * $reach}]
  set sites {}
  for {set row 0} {$bottom + $row * $pitch / 2 <= $top} {incr row} {
    set y [expr {$bottom + $offset_y + $row * $pitch / 2}]
    set shift [expr {($row % 2) * $reach}]
    for {set x [expr {$left + $offset_x + $shift}]} {$x <= $right} {set x [expr {$x + $pitch}]} {
      if {$y <= $top && ![qap_spare_blocked $x $y $site_boxes]} {
        lappend sites [list $x $y]
      }
    }
  }

  # Samples of the standard-cell area, and those of them that can be sites
  set samples {}
  set candidates {}
  set rows [dict create]
  for {set y $core_bottom} {$y <= $core_top} {set y [expr {$y + $step}]} {
    for {set x $core_left} {$x <= $core_right} {set x [expr {$x + $step}]} {
      if {![qap_spare_blocked $x $y $boxes]} {
        lappend samples [list $x $y]
        dict lappend rows $y $x
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top && ![qap_spare_blocked $x $y $site_boxes]} {
          lappend candidates [list $x $y]
        }
      }
    }
  }

  # Uncovered samples, taken from the south-west, each get the site within
  # reach that covers the most of the uncovered ones. Where the sample's row
  # of standard-cell area is narrower than a reach, the site must cover that
  # row from one side to the other, so that a channel gets one column.
  set uncovered {}
  foreach sample $samples {
    lassign $sample x y
    set near 0
    foreach site $sites {
      if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend uncovered $sample
    }
  }
  while {[llength $uncovered] > 0} {
    lassign [lindex $uncovered 0] first_x first_y
    set row [dict get $rows $first_y]
    set at [lsearch -exact -real $row $first_x]
    set span_left $first_x
    set span_right $first_x
    for {set index [expr {$at - 1}]} {$index >= 0 && $span_left - [lindex $row $index] < 1.5 * $step} {incr index -1} {
      set span_left [lindex $row $index]
    }
    for {set index [expr {$at + 1}]} {$index < [llength $row] && [lindex $row $index] - $span_right < 1.5 * $step} {incr index} {
      set span_right [lindex $row $index]
    }
    if {$span_right - $span_left > $reach} {
      set span_left $first_x
      set span_right $first_x
    }
    set best ""
    set best_count -1
    foreach candidate $candidates {
      lassign $candidate cx cy
      if {abs($cx - $first_x) + abs($cy - $first_y) > $reach || abs($cx - $span_left) + abs($cy - $first_y) > $reach
          || abs($cx - $span_right) + abs($cy - $first_y) > $reach} {
        continue
      }
      set count 0
      foreach sample $uncovered {
        if {abs($cx - [lindex $sample 0]) + abs($cy - [lindex $sample 1]) <= $reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best eq ""} {
      utl::error FLW 951 "No spare site within reach of the standard-cell area at ($first_x, $first_y)."
    }
    lappend sites $best
    lassign $best bx by
    set remaining {}
    foreach sample $uncovered {
      if {abs($bx - [lindex $sample 0]) + abs($by - [lindex $sample 1]) > $reach} {
        lappend remaining $sample
      }
    }
    set uncovered $remaining
  }
  return $sites
}

# The lattice is tried at sixteen offsets within one reach, and the one that
# needs the fewest clusters is kept.
proc qap_spare_sites {} {
  set best {}
  foreach offset_x {0 1 2 3} {
    foreach offset_y {0 1 2 3} {
      set sites [qap_spare_lattice_sites [expr {$offset_x * $::qap_spare_reach / 4}] \
        [expr {$offset_y * $::qap_spare_reach / 4}]]
      if {[llength $best] == 0 || [llength $sites] < [llength $best]} {
        set best $sites
      }
    }
  }
  return $best
}

proc qap_spare_tie {block name net_name master_name} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm [expr {[string match TIELO* $master_name] ? "L" : "H"}]] connect $net
  return [list $inst $net]
}

# One cluster at its site, in two rows centered on it; the legalizer takes
# them from there.
proc qap_spare_cluster {prefix cells clock x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  lassign [qap_spare_tie $block ${prefix}_tie_low ${prefix}_low TIELOx1_ASAP7_75t_R] low_inst low_net
  lassign [qap_spare_tie $block ${prefix}_tie_high ${prefix}_high TIEHIx1_ASAP7_75t_R] high_inst high_net
  set insts [list $low_inst $high_inst]

  foreach {name master_name level} $cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
    set tie [expr {$level eq "high" ? $high_net : $low_net}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$pin ne "SI"} {
        $iterm connect $tie
      }
    }
    lappend insts $inst
  }

  # Two rows
  set half [expr {([llength $insts] + 1) / 2}]
  set widths {0 0}
  set position 0
  foreach inst $insts {
    set row [expr {$position < $half ? 0 : 1}]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
    incr position
  }
  set row_x [lmap width $widths {expr {round($x * $dbu) - $width / 2}}]
  set position 0
  foreach inst $insts {
    set row [expr {$position < $half ? 0 : 1}]
    set cell_x [lindex $row_x $row]
    $inst setLocation $cell_x [expr {round($y * $dbu) + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    lset row_x $row [expr {$cell_x + [[$inst getMaster] getWidth]}]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr position
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  return $insts
}

# Creates the clk clusters before the scan chains are stitched, and returns
# their sites.
proc qap_insert_spares {} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm clk] getNet]
  set sites [qap_spare_sites]
  set index 0
  set count 0
  foreach site $sites {
    lassign $site x y
    incr count [llength [qap_spare_cluster spare_$index $::qap_spare_cells $clock $x $y]]
    incr index
  }
  global_connect
  utl::info FLW 950 "Inserted $index spare clusters, $count cells."
  return $sites
}

# RING CLOCK CLUSTERS
# The ring_clk registers stand in a few stations, so their clusters cover
# the registers as global placement put them rather than the whole area.
# Each pass takes the candidate site that covers the most registers still
# uncovered. The cover is made twice, once over all candidates and once
# over those that cover the westmost uncovered register, and the one with
# fewer sites is kept, since along the top's long station the second needs
# fewer. A site keeps 3 um from every clk site, so that the two clusters
# legalize apart.
proc qap_ring_spare_sites {registers clk_sites} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach $::qap_spare_reach
  set step $::qap_spare_step
  set margin $::qap_spare_margin
  set spacing $::qap_ring_spare_spacing
  set site_boxes [qap_spare_keepouts [expr {$::qap_spare_halo + $margin}]]
  if {[llength $registers] == 0} {
    return {}
  }

  # Register centers, west to east
  set points [lmap inst $registers {lmap value [qap_center $inst] {expr {double($value) / $dbu}}}]
  set points [lsort -real -index 0 [lsort -real -index 1 $points]]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_bottom [expr {double([$core yMin]) / $dbu}]
  set left [expr {max($core_left + $margin, [tcl::mathfunc::min {*}$xs] - $reach)}]
  set right [expr {min(double([$core xMax]) / $dbu - $margin, [tcl::mathfunc::max {*}$xs] + $reach)}]
  set bottom [expr {max($core_bottom + $margin, [tcl::mathfunc::min {*}$ys] - $reach)}]
  set top [expr {min(double([$core yMax]) / $dbu - $margin, [tcl::mathfunc::max {*}$ys] + $reach)}]

  # Candidates on the clk clusters' grid, with the registers that each covers
  set candidates {}
  for {set row [expr {int(ceil(($bottom - $core_bottom) / $step))}]} {$core_bottom + $row * $step <= $top} {incr row} {
    set y [expr {$core_bottom + $row * $step}]
    for {set column [expr {int(ceil(($left - $core_left) / $step))}]} {$core_left + $column * $step <= $right} {incr column} {
      set x [expr {$core_left + $column * $step}]
      if {[qap_spare_blocked $x $y $site_boxes]} {
        continue
      }
      set clear 1
      foreach site $clk_sites {
        if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) < $spacing} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set covered {}
      set index 0
      foreach point $points {
        if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $reach} {
          lappend covered $index
        }
        incr index
      }
      if {[llength $covered] > 0} {
        lappend candidates [list $x $y $covered]
      }
    }
  }

  # Greedy covers
  set best_sites {}
  foreach westmost {0 1} {
    set uncovered [dict create]
    for {set index 0} {$index < [llength $points]} {incr index} {
      dict set uncovered $index 1
    }
    set sites {}
    while {[dict size $uncovered] > 0} {
      set first [lindex [dict keys $uncovered] 0]
      set best ""
      set best_count 0
      foreach candidate $candidates {
        if {$westmost && [lsearch -exact -integer -sorted [lindex $candidate 2] $first] < 0} {
          continue
        }
        set count 0
        foreach index [lindex $candidate 2] {
          if {[dict exists $uncovered $index]} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best $candidate
          set best_count $count
        }
      }
      if {$best eq ""} {
        lassign [lindex $points $first] x y
        utl::error FLW 954 [format "No ring spare site within reach of the ring_clk register at (%.2f, %.2f)." $x $y]
      }
      lappend sites [lrange $best 0 1]
      foreach index [lindex $best 2] {
        dict unset uncovered $index
      }
    }
    if {[llength $best_sites] == 0 || [llength $sites] < [llength $best_sites]} {
      set best_sites $sites
    }
  }
  return $best_sites
}

# Creates the ring_clk clusters, after the clk clusters and before the scan
# chains are stitched.
proc qap_insert_ring_spares {clk_sites} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm ring_clk] getNet]
  set domains [qap_scan_flops_by_clock]
  set registers [expr {[dict exists $domains ring_clk] ? [dict get $domains ring_clk] : {}}]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set count 0
  set area 0.0
  foreach site [qap_ring_spare_sites $registers $clk_sites] {
    lassign $site x y
    foreach inst [qap_spare_cluster spare_ring_$index $::qap_ring_spare_cells $clock $x $y] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
    incr index
  }
  global_connect
  utl::info FLW 953 [format "Inserted %d ring_clk spare clusters, %d cells, %.3f um2, for %d ring_clk flip-flops." \
    $index $count $area [llength $registers]]
}

# After legalization the spares are fixed where they stand, so that later
# placement passes cannot spread a cluster or move it off its site.
proc qap_fix_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  utl::info FLW 952 "Fixed the places of $count spare cells."
}
