# ============================================================================
# eco_trunks.tcl: trunk nets routed again where tapers remain
# ============================================================================

# A trunk net whose wire still runs at default width past the pin access
# allowance after the widening is taken out and routed again, now among
# the finished routing, and its tapers are widened once more. The router
# may move other trunks to make way, so the rounds do not always gain: the
# round with the fewest failing nets is kept.
set eco_def [report_file 5_4_trunks_eco.def]
set eco_best [report_file 5_4_trunks_best.odb]
set best_count inf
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
  if {[llength $failing] < $best_count} {
    set best_count [llength $failing]
    set best_round $eco_round
    set best_failing $failing
    write_db $eco_best
  }
  if {$eco_round > $trunk_eco_rounds} {
    if {[llength $failing] > $best_count} {
      reopen_route_session $eco_best
    }
    puts "Trunk repair: stopped after $trunk_eco_rounds rounds, kept round $best_round with $best_count trunk nets\
      left tapered: [join $best_failing { }]"
    break
  }
  foreach name $failing {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "trunk repair: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc [report_file 5_4_trunks_eco_drc.rpt] \
    -bottom_routing_layer met1 -top_routing_layer met5 -first_nets $failing -verbose 0
  source flow/widen_tapers.tcl
}
file delete $eco_def
if {[file exists $eco_best]} {
  file delete $eco_best
}
