# ============================================================================
# eco_trunks.tcl: trunk nets routed again where tapers remain
# ============================================================================

# A trunk net whose wire still runs at default width past the pin access
# allowance after the widening is taken out and routed again, now among
# the finished routing, and its tapers are widened once more. The other
# trunk nets are held meanwhile, so that a round moves no trunk but those
# it routes.
set eco_def [report_file 5_4_trunks_eco.def]
set last_count inf
for {set eco_round 1} {1} {incr eco_round} {
  write_def $eco_def
  set failing [exec python3 flow/report_trunks.py --def $eco_def --lef $::env(TECH_LEF) --layers-only \
                 --out [report_file 5_4_trunks_eco.txt]]
  set failing [lsearch -all -inline -not [split $failing "\n"] ""]
  puts "Trunk repair round $eco_round: [llength $failing] trunk nets tapered past their pin access"
  if {[llength $failing] == 0} {
    puts "Trunk repair: converged after [expr {$eco_round - 1}] rounds"
    break
  }
  if {$eco_round > $trunk_eco_rounds} {
    puts "Trunk repair: stopped after $trunk_eco_rounds rounds, [llength $failing] trunk nets left tapered: [join $failing { }]"
    break
  }

  # Where a round gained nothing, the trunks that start beside a failing
  # net's pins are routed again with it, since the nets of one bunch block
  # each other.
  set routed $failing
  if {[llength $failing] >= $last_count} {
    set points {}
    foreach name $failing {
      foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        lappend points [centre_of [$iterm getInst]]
      }
    }
    foreach net [trunk_nets] {
      if {[$net getName] in $routed} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        lassign [centre_of [$iterm getInst]] x y
        foreach point $points {
          if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $bunch_reach * $units} {
            lappend routed [$net getName]
            break
          }
        }
      }
    }
    puts "Trunk repair round $eco_round: [expr {[llength $routed] - [llength $failing]}] trunk nets of the same bunches routed again too"
  }
  set last_count [llength $failing]

  foreach name $routed {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "trunk repair: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set others [lmap net [trunk_nets] {expr {[$net getName] in $routed ? [continue] : $net}}]
  route_holding $others -output_drc [report_file 5_4_trunks_eco_drc.rpt] \
    -bottom_routing_layer met1 -top_routing_layer met5 -first_nets $routed -verbose 0
  source flow/widen_tapers.tcl
}
file delete $eco_def
