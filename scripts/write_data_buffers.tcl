# Counts the buffers and inverters between the SRAMs' write-data pins and
# the logic that drives them, by the name prefix that the flow's repairs
# give them (hold, rebuffer, ...; none for synthesis's own).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $::env(DATABASE)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set found [dict create]
set pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    incr pins
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      set cell [$driver getInst]
      dict set found [$cell getName] 1
      set input ""
      foreach term [$cell getITerms] {
        if {[$term isInputSignal]} {
          set input $term
        }
      }
      set driver [driver_of [$input getNet]]
    }
  }
}
if {$pins != 1024} {
  error "Found $pins SRAM write-data pins, not 1024."
}
set kinds [dict create]
foreach name [dict keys $found] {
  set kind [regsub {[0-9_]+$} $name {}]
  dict incr kinds [expr {$kind eq "" ? "synthesis" : $kind}]
}
puts "write-data pins $pins, buffers and inverters behind them [dict size $found]: $kinds"
