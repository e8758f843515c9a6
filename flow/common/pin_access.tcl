# DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $::env(DATABASE)
source $platform/setRC.tcl

# GLOBAL ROUTE
# Every net is routed, so that each macro pin is reached through its
# neighbours as it will be. A route that ends with overflow fails.
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
set_routing_layers -signal $::env(ROUTING_LAYERS)
if {[catch {global_route -congestion_report_file congestion.rpt} message]} {
  puts "Pin access failed: $message"
  exit 1
}

# MACRO PINS
# Each macro pin on a net with another pin must have a route guide.
set block [ord::get_db_block]
set unreached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      puts "No route to [$inst getName]/[[$iterm getMTerm] getName]"
      incr unreached
    }
  }
}
if {$unreached > 0} {
  puts "Pin access failed: $unreached macro pins without a route."
  exit 1
}
puts "Pin access passed."
