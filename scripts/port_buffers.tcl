# Counts the buffers and inverters that follow the input ports matching
# PORTS, up to the first other cell, by the name prefix that the flow's
# repairs give them (hold, rebuffer, ...; none for synthesis's own).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set found [dict create]
set ports 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || ![string match $::env(PORTS) [$port getName]]} {
    continue
  }
  incr ports
  set nets [list [$port getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]] || [dict exists $found [$cell getName]]} {
        continue
      }
      dict set found [$cell getName] 1
      foreach term [$cell getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend nets [$term getNet]
        }
      }
    }
  }
}
if {$ports == 0} {
  error "No input port matches $::env(PORTS)."
}
set kinds [dict create]
foreach name [dict keys $found] {
  set kind [regsub {[0-9_]+$} $name {}]
  dict incr kinds [expr {$kind eq "" ? "synthesis" : $kind}]
}
puts "ports $ports matching $::env(PORTS), buffers and inverters after them [dict size $found]: $kinds"
