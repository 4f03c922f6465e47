# ============================================================================
# report_spares.tcl: spare cells by kind, place and state
# ============================================================================

# SPARES_DB names the database, SPARES_REPORT the report and SPARES_USED
# the list of spares that a change of function has taken (flow/spares_used
# by default). SPARES_BASE names the spare report of the base that a change
# in metal was made on. Every rule prints PASS or FAIL and the verdict comes
# last; any FAIL, or an error, fails the run.

source flow/settings.tcl
source flow/scan.tcl
source flow/ports.tcl
source flow/spare_plan.tcl

foreach name {SPARES_DB SPARES_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare report: $name is not set"
  }
}
set used_path [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : "flow/spares_used"}]
if {![file exists $::env(SPARES_DB)]} {
  error "spare report: no database $::env(SPARES_DB)"
}
read_db $::env(SPARES_DB)

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(SPARES_REPORT) w]
set passed 0
set failed 0

# Largest distance of a band or channel cluster's centre from its planned
# point (um). Legalization moves the clusters at the band's ends by about
# half a cluster's width.
set place_tolerance 30.0

# Step of the grid of band points whose distance to a cluster is measured
# (um)
set radius_step 5.0

proc line {text} {
  puts $::report $text
  puts $text
}

proc title {text} {
  line ""
  line "# [string repeat - 76]"
  line "# $text"
  line "# [string repeat - 76]"
}

# A failing rule with more faults than its line names lists them all in
# the report.
proc rule {name ok detail {faults {}}} {
  global passed failed
  line [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {$ok} {
    incr passed
  } else {
    incr failed
    if {[llength $faults] > 6} {
      foreach fault $faults {
        puts $::report "    $fault"
      }
    }
  }
}

# First few items of a list, with the count of the rest
proc some {items {count 6}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] "; "]
  if {[llength $items] > $count} {
    append text "; and [expr {[llength $items] - $count}] more"
  }
  return $text
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driver of a net: an output pin or an input port, or an empty string
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Other pins on the net of a pin, ports included
proc others_on {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# The loads of a net, seen through repeaters
proc loads_through {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Input port that drives a net through repeaters, or an empty string
proc port_behind {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Plan and database
# ----------------------------------------------------------------------------

set planned [dict create]
foreach cluster [spare_clusters $block] {
  lassign $cluster name x y place
  dict set planned $name [list [microns $x] [microns $y] $place]
}
set contents [dict create]
foreach {suffix master kind} $spare_contents {
  dict set contents $suffix [list $master $kind]
}

# Spare cells by cluster and suffix
set found [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${spare_prefix}*" $name]} {
    continue
  }
  set parts [spare_name_parts $name]
  if {[llength $parts] == 0} {
    lappend strays $name
    continue
  }
  dict set found {*}$parts $inst
}

# Used spares, one name a line, # starting a comment
set used [dict create]
set used_bad {}
if {![file exists $used_path]} {
  lappend used_bad "no list $used_path"
} else {
  set handle [open $used_path]
  set number 0
  foreach text [split [read $handle] "\n"] {
    incr number
    set text [string trim [regsub {#.*} $text ""]]
    if {$text eq ""} {
      continue
    }
    if {![regexp {^\S+$} $text]} {
      lappend used_bad "line $number not a single name: $text"
      continue
    }
    set parts [spare_name_parts $text]
    if {[llength $parts] == 0 || ![dict exists $found {*}$parts]} {
      lappend used_bad "line $number: no spare cell $text"
      continue
    }
    dict set used $text 1
  }
  close $handle
}

# Built clock tree: the clock port drives a tree cell, not the registers.
set tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[is_repeater [$iterm getInst]]} {
    set tree_built 1
  }
}

line "spare report: database $::env(SPARES_DB)"
set cell_count 0
dict for {cluster cells} $found {
  incr cell_count [dict size $cells]
}
line [format "spare report: %d spare cells in %d clusters, %d marked used in %s, clock tree %s" $cell_count \
  [dict size $found] [dict size $used] $used_path [expr {$tree_built ? "built" : "not built"}]]
rule used_list [expr {[llength $used_bad] == 0}] \
  [expr {[llength $used_bad] ? [some $used_bad] : "[dict size $used] names, every one a spare cell of the database"}] $used_bad

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Centre of each cluster: the centroid of its placed cells
set centres [dict create]
dict for {cluster cells} $found {
  set sx 0.0
  set sy 0.0
  set count 0
  dict for {suffix inst} $cells {
    if {[$inst isPlaced]} {
      lassign [centre $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {$count > 0} {
    dict set centres $cluster [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
}

set bad {}
set farthest 0.0
set farthest_name ""
set unit_counts [dict create]
dict for {name plan} $planned {
  lassign $plan px py place
  if {![dict exists $found $name]} {
    lappend bad "$name ($place) missing"
    continue
  }
  if {![dict exists $centres $name]} {
    lappend bad "$name has no placed cell"
    continue
  }
  if {$place eq "unit"} {
    dict incr unit_counts [lindex [split $name _] 0]
    continue
  }
  lassign [dict get $centres $name] cx cy
  set offset [expr {hypot($cx - $px, $cy - $py)}]
  if {$offset > $farthest} {
    set farthest $offset
    set farthest_name $name
  }
  if {$offset > $place_tolerance} {
    lappend bad [format "%s %.1f um from its point (%.1f %.1f)" $name $offset $px $py]
  }
}
foreach {unit count} $spare_unit_clusters {
  set unit [string range $unit 2 end]
  set have [expr {[dict exists $unit_counts $unit] ? [dict get $unit_counts $unit] : 0}]
  if {$have != $count} {
    lappend bad "$have clusters beside $unit, $count planned"
  }
}
foreach name [dict keys $found] {
  if {![dict exists $planned $name]} {
    lappend bad "$name not planned"
  }
}
foreach name $strays {
  lappend bad "$name of no cluster"
}
set places [dict create]
dict for {name plan} $planned {
  dict incr places [lindex $plan 2]
}
rule clusters [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [some $bad] : [format "%d as planned (%s), band and channel clusters within %.1f um of their points (%s), unit clusters by name" \
    [dict size $planned] [join [lmap {place count} $places {format "%d %s" $count $place}] ", "] \
    $farthest $farthest_name]}] $bad

# Each cluster holds exactly its cells, each of its kind at drive 1 or 2.
proc same_kind {master planned} {
  set name [$master getName]
  return [expr {[regsub {_[0-9]+$} $name ""] eq [regsub {_[0-9]+$} $planned ""] && \
                [regexp {_[12]$} $name]}]
}
set bad {}
dict for {cluster cells} $found {
  dict for {suffix plan} $contents {
    if {![dict exists $cells $suffix]} {
      lappend bad "[spare_cell_name $cluster $suffix] missing"
    } elseif {![same_kind [[dict get $cells $suffix] getMaster] [lindex $plan 0]]} {
      lappend bad "[spare_cell_name $cluster $suffix] is [[[dict get $cells $suffix] getMaster] getName]"
    }
  }
  dict for {suffix inst} $cells {
    if {![dict exists $contents $suffix]} {
      lappend bad "[$inst getName] not planned"
    }
  }
}
rule contents [expr {[llength $bad] == 0 && [dict size $found] > 0}] \
  [expr {[llength $bad] ? [some $bad] : "[dict size $contents] cells of the planned kinds in each of [dict size $found] clusters"}] $bad

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

title "Spare cells"
line [format "%-30s %-11s %-12s %-8s %9s %9s  %s" cell kind cluster place x y state]
set kind_counts [dict create]
set place_counts [dict create]
dict for {cluster cells} $found {
  set place [expr {[dict exists $planned $cluster] ? [lindex [dict get $planned $cluster] 2] : "none"}]
  dict for {suffix inst} $cells {
    set kind [expr {[dict exists $contents $suffix] ? [lindex [dict get $contents $suffix] 1] : "none"}]
    lassign [centre $inst] x y
    set state [expr {[dict exists $used [$inst getName]] ? "used" : "free"}]
    puts $report [format "%-30s %-11s %-12s %-8s %9.2f %9.2f  %s" [$inst getName] $kind $cluster $place $x $y $state]
    dict incr kind_counts "$kind $state"
    dict incr place_counts "$place $state"
  }
}
puts "(one line a cell in $::env(SPARES_REPORT))"

# After a change in metal every spare stands as in its base: same cell,
# kind, cluster and place
if {[info exists ::env(SPARES_BASE)] && $::env(SPARES_BASE) ne ""} {
  set bad {}
  set base_cells [dict create]
  if {[catch {open $::env(SPARES_BASE)} handle]} {
    lappend bad "no base report $::env(SPARES_BASE)"
  } else {
    foreach text [split [read $handle] \n] {
      if {[regexp {^(spare_\S+)\s+(\S+\s+\S+\s+\S+\s+\S+\s+\S+)\s+(free|used)$} $text -> name where]} {
        dict set base_cells $name [regexp -all -inline {\S+} $where]
      }
    }
    close $handle
  }
  set compared 0
  dict for {cluster cells} $found {
    set place [expr {[dict exists $planned $cluster] ? [lindex [dict get $planned $cluster] 2] : "none"}]
    dict for {suffix inst} $cells {
      set kind [expr {[dict exists $contents $suffix] ? [lindex [dict get $contents $suffix] 1] : "none"}]
      set here [list $kind $cluster $place {*}[lmap value [centre $inst] {format %.2f $value}]]
      if {![dict exists $base_cells [$inst getName]]} {
        lappend bad "[$inst getName] not in the base"
      } elseif {[dict get $base_cells [$inst getName]] ne $here} {
        lappend bad "[$inst getName] [join $here] against [join [dict get $base_cells [$inst getName]]]"
      } else {
        incr compared
      }
    }
  }
  if {$compared != [dict size $base_cells]} {
    lappend bad "[expr {[dict size $base_cells] - $compared}] cells of the base missing"
  }
  rule base [expr {[llength $bad] == 0 && $compared > 0}] \
    [expr {[llength $bad] ? [some $bad] : "$compared cells as in [file tail $::env(SPARES_BASE)] of the base"}] $bad
}

title "Counts"
line [format "%-12s %6s %6s %6s" kind free used total]
foreach kind [lsort -unique [lmap key [dict keys $kind_counts] {lindex $key 0}]] {
  set free [expr {[dict exists $kind_counts "$kind free"] ? [dict get $kind_counts "$kind free"] : 0}]
  set taken [expr {[dict exists $kind_counts "$kind used"] ? [dict get $kind_counts "$kind used"] : 0}]
  line [format "%-12s %6d %6d %6d" $kind $free $taken [expr {$free + $taken}]]
}
line ""
line [format "%-12s %8s %6s %6s %6s" place clusters free used total]
foreach place [lsort -unique [lmap key [dict keys $place_counts] {lindex $key 0}]] {
  set free [expr {[dict exists $place_counts "$place free"] ? [dict get $place_counts "$place free"] : 0}]
  set taken [expr {[dict exists $place_counts "$place used"] ? [dict get $place_counts "$place used"] : 0}]
  set clusters [llength [lmap cluster [dict keys $found] {
    expr {[dict exists $planned $cluster] && [lindex [dict get $planned $cluster] 2] eq $place ? $cluster : [continue]}}]]
  line [format "%-12s %8d %6d %6d %6d" $place $clusters $free $taken [expr {$free + $taken}]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and macros over the core, as the floorplan check counts them, and
# with taps as the placement report counts them. Filler is left out.
title "Utilization"
set area(cells) 0.0
set area(spares) 0.0
set area(physical) 0.0
set area(macros) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set area(macros) [expr {$area(macros) + $size}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
    set area(physical) [expr {$area(physical) + $size}]
  } else {
    set area(cells) [expr {$area(cells) + $size}]
    if {[string match "${spare_prefix}*" [$inst getName]]} {
      set area(spares) [expr {$area(spares) + $size}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set with    [expr {100 * ($area(cells) + $area(macros)) / $core_area}]
set without [expr {100 * ($area(cells) - $area(spares) + $area(macros)) / $core_area}]
set taps    [expr {100 * $area(physical) / $core_area}]
line [format "%-28s %12s %9s %12s" "" "area (um2)" "of core" "with taps"]
line [format "%-28s %12.0f %8.2f%% %11.2f%%" "cells and macros" [expr {$area(cells) + $area(macros)}] $with [expr {$with + $taps}]]
line [format "%-28s %12.0f %8.2f%% %11.2f%%" "without spares" [expr {$area(cells) - $area(spares) + $area(macros)}] $without [expr {$without + $taps}]]
line [format "%-28s %12.0f %8.2f%%" "spare cells" $area(spares) [expr {$with - $without}]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain from scan_in[i] to scan_out[i], through hold buffers
title "Scan chains"
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flop_count
  }
}
set chain_of [dict create]
set bad {}
line [format "%-6s %-8s %6s %6s" chain clock flops spare]
for {set number 0} {$number <= $register_chain} {incr number} {
  set clock [expr {$number == $register_chain ? "reg_clk" : "clk"}]
  set port [$block findBTerm "scan_in\[$number\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set spare 0
  set ended 0
  while {$net ne "NULL" && $length <= $flop_count} {
    set next ""
    foreach load [loads_through $net] {
      if {[string match "*dbBTerm*" $load]} {
        if {[$load getName] eq "scan_out\[$number\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        if {$next ne ""} {
          lappend bad "chain $number forks at [[$load getInst] getName]"
        }
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    if {[dict exists $chain_of [$next getName]]} {
      lappend bad "[$next getName] twice in the chains"
      break
    }
    dict set chain_of [$next getName] $number
    incr length
    if {[string match "${spare_prefix}*" [$next getName]]} {
      incr spare
    }
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended} {
    lappend bad "chain $number does not reach scan_out\[$number\]"
  }
  line [format "%-6d %-8s %6d %6d" $number $clock $length $spare]
}
set spare_chained [llength [lmap name [dict keys $chain_of] {
  expr {[string match "${spare_prefix}*" $name] ? $name : [continue]}}]]
rule chains [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [some $bad] : "nine chains from scan_in to scan_out, [dict size $chain_of] flops, $spare_chained of them spare"}] $bad

# ----------------------------------------------------------------------------
# Connections and state
# ----------------------------------------------------------------------------

# Outputs: a free cell drives nothing but its tie net or, for a flop, the
# next link of its chain. A used cell drives logic.
set bad {}
dict for {cluster cells} $found {
  dict for {suffix inst} $cells {
    set kind [expr {[dict exists $contents $suffix] ? [lindex [dict get $contents $suffix] 1] : ""}]
    set driving 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [others_on $iterm] == 0} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {($kind eq "tie_low" && $pin eq "LO") || ($kind eq "tie_high" && $pin eq "HI")} {
        continue
      }
      if {$kind in {flop flop_reset} && $pin eq "Q"} {
        foreach load [loads_through [$iterm getNet]] {
          if {!([string match "*dbBTerm*" $load] && [string match "scan_out*" [$load getName]]) && \
              !([string match "*dbITerm*" $load] && [[$load getMTerm] getName] eq "SCD")} {
            set driving 1
          }
        }
        continue
      }
      set driving 1
    }
    set state_used [dict exists $used [$inst getName]]
    if {$driving && !$state_used} {
      lappend bad "[$inst getName] is free but drives logic"
    } elseif {!$driving && $state_used} {
      lappend bad "[$inst getName] is used but drives nothing"
    }
  }
}
rule outputs [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [some $bad] : "free cells drive only their tie nets and chains, used cells drive logic"}] $bad

# Inputs: none floating; a free cell's on its cluster's tie nets, a free
# flop's clock on clk, its scan enable behind scan_en and its scan input
# in a chain.
set bad {}
set clock_net [[$block findBTerm clk] getNet]
dict for {cluster cells} $found {
  set low  [spare_cell_name $cluster lo]
  set high [spare_cell_name $cluster hi]
  dict for {suffix inst} $cells {
    set kind [expr {[dict exists $contents $suffix] ? [lindex [dict get $contents $suffix] 1] : ""}]
    set free [expr {![dict exists $used [$inst getName]]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [driver_of $net] eq ""} {
        lappend bad "[pin_name $iterm] floating"
        continue
      }
      if {!$free} {
        continue
      }
      set name [$net getName]
      if {$kind in {flop flop_reset}} {
        switch -- $pin {
          CLK {
            set ok [expr {[clock_port $iterm] eq "clk" && ($tree_built != ($net eq $clock_net))}]
          }
          SCE {
            set ok [expr {[port_behind $net] eq "scan_en"}]
          }
          SCD {
            set ok [dict exists $chain_of [$inst getName]]
          }
          RESET_B {
            set ok [expr {$name eq $high}]
          }
          default {
            set ok [expr {$name eq $low}]
          }
        }
      } else {
        set ok [expr {$name eq $low}]
      }
      if {!$ok} {
        lappend bad "[pin_name $iterm] on $name"
      }
    }
  }
}
rule inputs [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [some $bad] : [format "none floating; free cells on their tie nets, flops on %s, scan_en and the chains" \
    [expr {$tree_built ? "clock leaves of clk" : "clk"}]]}] $bad

# Tie nets: each driven by its own cluster's tie cell alone, and loading
# only cells of that cluster
set bad {}
dict for {cluster cells} $found {
  foreach {suffix pin} {lo LO hi HI} {
    set name [spare_cell_name $cluster $suffix]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend bad "no net $name"
      continue
    }
    set tie [spare_cell_name $cluster [expr {$suffix eq "lo" ? "tielo" : "tiehi"}]]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [pin_name $iterm] : [continue]}}]
    if {$drivers ne [list "$tie/$pin"] || [llength [$net getBTerms]] > 0} {
      lappend bad "$name driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
    }
    foreach iterm [$net getITerms] {
      set parts [spare_name_parts [[$iterm getInst] getName]]
      if {![$iterm isOutputSignal] && [lindex $parts 0] ne $cluster} {
        lappend bad "$name loads [pin_name $iterm]"
      }
    }
  }
}
rule ties [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [some $bad] : "every tie net driven by its own cluster's tie cell and loading its own cluster alone"}] $bad

# Held: gates, tie cells and tie nets from their creation, flops once the
# tree is built
set bad {}
set held 0
dict for {cluster cells} $found {
  dict for {suffix inst} $cells {
    set kind [expr {[dict exists $contents $suffix] ? [lindex [dict get $contents $suffix] 1] : ""}]
    if {$kind in {flop flop_reset} && !$tree_built} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      incr held
    } else {
      lappend bad "[$inst getName] not held"
    }
  }
  foreach suffix {lo hi} {
    set net [$block findNet [spare_cell_name $cluster $suffix]]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      lappend bad "net [$net getName] not held"
    }
  }
}
rule held [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [some $bad] : [format "%d cells and the tie nets held (%s)" $held \
    [expr {$tree_built ? "flops too, the tree being built" : "flops free until the tree is built"}]]}] $bad

# ----------------------------------------------------------------------------
# Coverage of the band
# ----------------------------------------------------------------------------

# Distance from each point of a grid over the band to the nearest cluster
# centre, every cluster counted. Only clusters within window of the point's
# column are tried: a point farther than that from all of them fails anyway.
title "Coverage"
lassign [dict get [spare_geometry $block] band] bx0 by0 bx1 by1
lassign [list [microns $bx0] [microns $by0] [microns $bx1] [microns $by1]] bx0 by0 bx1 by1
set window [expr {2 * $spare_radius_limit}]
set points [dict values $centres]
set worst -1.0
set worst_at {}
set columns [expr {int(floor(($bx1 - $bx0) / $radius_step + 1e-9))}]
set rows    [expr {int(floor(($by1 - $by0) / $radius_step + 1e-9))}]
for {set i 0} {$i <= $columns} {incr i} {
  set x [expr {min($bx0 + $i * $radius_step, $bx1)}]
  set near [lmap point $points {expr {abs([lindex $point 0] - $x) <= $window ? $point : [continue]}}]
  for {set j 0} {$j <= $rows} {incr j} {
    set y [expr {min($by0 + $j * $radius_step, $by1)}]
    set best $window
    foreach point $near {
      set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    if {$best > $worst} {
      set worst $best
      set worst_at [list $x $y]
    }
  }
}
set nearest ""
set distance 1e9
dict for {name point} $centres {
  set d [expr {hypot([lindex $point 0] - [lindex $worst_at 0], [lindex $point 1] - [lindex $worst_at 1])}]
  if {$d < $distance} {
    set distance $d
    set nearest $name
  }
}
line [format "band %.2f to %.2f um in x, %.2f to %.2f um in y; grid of %.1f um, %d points" \
  $bx0 $bx1 $by0 $by1 $radius_step [expr {($columns + 1) * ($rows + 1)}]]
line [format "farthest point (%.1f %.1f) is %.1f um from the nearest cluster centre (%s)" \
  {*}$worst_at $worst $nearest]
rule radius [expr {[dict size $centres] > 0 && $worst >= 0 && $worst <= $spare_radius_limit}] \
  [format "farthest band point (%.1f %.1f) %.1f um from the nearest cluster centre (%s), limit %.1f um" \
    {*}$worst_at $worst $nearest $spare_radius_limit]

# ----------------------------------------------------------------------------
# Change made
# ----------------------------------------------------------------------------

# Once a change has taken spares, the report lists them with what they
# drive in place of the readiness for it, and every one must stand in the
# two clusters beside the register block.
if {[dict size $used] > 0} {
  title "Spare cells used"
  line [format "%-26s %-10s %8s %8s  %-24s %s" cell kind x y output loads]
  set bad {}
  dict for {cluster cells} $found {
    dict for {suffix inst} $cells {
      if {![dict exists $used [$inst getName]]} {
        continue
      }
      set kind [expr {[dict exists $contents $suffix] ? [lindex [dict get $contents $suffix] 1] : "none"}]
      if {$cluster ni {registers_0 registers_1}} {
        lappend bad "[$inst getName] outside registers_0 and registers_1"
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isOutputSignal] ? [continue] : [pin_name $load]}}]
        line [format "%-26s %-10s %8.1f %8.1f  %-24s %s" [$inst getName] $kind {*}[centre $inst] \
          [[$iterm getNet] getName] [join $loads " "]]
      }
    }
  }
  rule change [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [some $bad] : "[dict size $used] cells used, all in registers_0 and registers_1"}] $bad
  line ""
  line "spare report: $passed passed, $failed failed: [expr {$failed ? "FAIL" : "PASS"}]"
  close $report
  if {$failed > 0} {
    exit 1
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Readiness for the change of STATUS[5:4] SLOTS
# ----------------------------------------------------------------------------

# The change takes two reset flops (the count), two XOR2 and an AND2 (its
# next state), an AND-OR for each of read bits 5 and 4, and an OR for ID
# bit 0, from the free cells of the clusters beside the register block.
# An AND-OR is an a22o, or an and2 with an or2 where no a22o is left.
title "Readiness for the change of STATUS\[5:4\] SLOTS"
set bad {}

# Read-data flops of bits 5, 4 and 0
set anchors [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_registers\.rdata_q\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit in {5 4 0} && \
      [$inst findITerm CLK] ne "NULL"} {
    if {[dict exists $anchors "rdata_q\[$bit\]"]} {
      lappend bad "two flops of rdata_q\[$bit\]"
    }
    dict set anchors "rdata_q\[$bit\]" [centre $inst]
    line [format "%-14s %-44s %9.2f %9.2f" "rdata_q\[$bit\]" [$inst getName] {*}[centre $inst]]
  }
}

# Pins of the load enable of CYCLES: the slot-done flop's output followed
# through repeaters to the gates that feed the cycles_q flops, and to those
# flops where it enters them directly
set slot_done {}
set cycles_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_sequencer\.slot_done(\$|$)} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    lappend slot_done $inst
  }
  if {[regexp {^u_registers\.cycles_q\\?\[} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    dict set cycles_flops [$inst getName] 1
  }
}
proc feeds_cycles {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::cycles_flops [$inst getName]]} {
    return [expr {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {SCD SCE}}]
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[dict exists $::cycles_flops [[$load getInst] getName]] && [[$load getMTerm] getName] in {D DE}} {
          return 1
        }
      }
    }
  }
  return 0
}
set enable_pins {}
if {[llength $slot_done] != 1} {
  lappend bad "[llength $slot_done] slot-done flops found, one wanted"
} elseif {[dict size $cycles_flops] == 0} {
  lappend bad "no cycles_q flop found"
} else {
  set queue [list [list [[[lindex $slot_done 0] findITerm Q] getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set flip [regexp {__(inv|clkinv|bufinv)_} [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {[feeds_cycles $iterm]} {
        lappend enable_pins [list $iterm $inverted]
      }
    }
  }
  set true_pins [llength [lmap pin $enable_pins {expr {[lindex $pin 1] ? [continue] : $pin}}]]
  line [format "%-14s %-44s %d pins, %d of them inverted" "CYCLES load" \
    "[[lindex $slot_done 0] getName]/Q" [llength $enable_pins] [expr {[llength $enable_pins] - $true_pins}]]
  if {[llength $enable_pins] == 0} {
    lappend bad "no pin of the slot-done net reaches a cycles_q flop"
  }
}
foreach anchor {rdata_q[5] rdata_q[4] rdata_q[0]} {
  if {![dict exists $anchors $anchor]} {
    lappend bad "no flop of $anchor"
  }
}

proc enable_distance {point} {
  set best ""
  foreach pin $::enable_pins {
    lassign $pin iterm inverted
    set d [manhattan $point [pin_centre $iterm]]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d [pin_name $iterm] $inverted]
    }
  }
  return $best
}

# Free cells of the two clusters by kind
set pool [dict create]
foreach cluster {registers_0 registers_1} {
  if {![dict exists $found $cluster]} {
    lappend bad "no cluster $cluster"
    continue
  }
  dict for {suffix inst} [dict get $found $cluster] {
    if {![dict exists $used [$inst getName]] && [dict exists $contents $suffix]} {
      dict lappend pool [lindex [dict get $contents $suffix] 1] $inst
    }
  }
}

# Distance of a point from an anchor: a read-data flop, or the nearest pin
# of the enable
proc anchor_distance {point anchor} {
  if {$anchor eq "enable"} {
    return [lindex [enable_distance $point] 0]
  }
  return [manhattan $point [dict get $::anchors $anchor]]
}

# Each role, scarcest kinds first, takes the free cell of its kind nearest
# its anchor.
proc take {kind anchor} {
  if {![dict exists $::pool $kind] || [llength [dict get $::pool $kind]] == 0} {
    return ""
  }
  if {$anchor eq "enable" ? [llength $::enable_pins] == 0 : ![dict exists $::anchors $anchor]} {
    return ""
  }
  set ranked [lsort -real -index 0 [lmap cell [dict get $::pool $kind] {
    list [anchor_distance [centre $cell] $anchor] $cell}]]
  dict set ::pool $kind [lmap item [lrange $ranked 1 end] {lindex $item 1}]
  return [lindex $ranked 0 1]
}
set roles {
  "SLOTS bit 1 flop"     flop_reset rdata_q[5]
  "SLOTS bit 0 flop"     flop_reset rdata_q[4]
  "bit 0 next state"     xor2       enable
  "bit 1 next state"     xor2       enable
  "bit 1 carry"          and2       enable
  "read bit 5 AND-OR"    a22o       rdata_q[5]
  "read bit 4 AND-OR"    a22o       rdata_q[4]
  "ID bit 0 OR"          or2        rdata_q[0]
}
set taken {}
foreach {role kind anchor} $roles {
  set cell [take $kind $anchor]
  if {$cell eq "" && $kind eq "a22o"} {
    set first [take and2 $anchor]
    set second [take or2 $anchor]
    if {$first ne "" && $second ne ""} {
      lappend taken [list "$role (AND)" and2 $first] [list "$role (OR)" or2 $second]
      continue
    }
  }
  if {$cell eq ""} {
    lappend bad "no free $kind for $role"
    continue
  }
  lappend taken [list $role $kind $cell]
}

line ""
line [format "%-24s %-10s %-26s %8s %8s %10s %10s %10s %10s" role kind cell x y \
  "rdata_q\[5\]" "rdata_q\[4\]" "rdata_q\[0\]" enable]
foreach item $taken {
  lassign $item role kind cell
  set point [centre $cell]
  set distances {}
  foreach anchor {rdata_q[5] rdata_q[4] rdata_q[0] enable} {
    set known [expr {$anchor eq "enable" ? [llength $enable_pins] > 0 : [dict exists $anchors $anchor]}]
    lappend distances [expr {$known ? [format %.1f [anchor_distance $point $anchor]] : "-"}]
  }
  line [format "%-24s %-10s %-26s %8.1f %8.1f %10s %10s %10s %10s" $role $kind [$cell getName] {*}$point {*}$distances]
}
line "Distances are Manhattan, in um, from the cell's centre to the flop's centre or to the enable's nearest pin:"
foreach item $taken {
  lassign $item role kind cell
  if {[llength $enable_pins] > 0} {
    lassign [enable_distance [centre $cell]] distance pin inverted
    line [format "  %-26s %s (%s)" [$cell getName] $pin [expr {$inverted ? "inverted" : "true"}]]
  }
}
set left [llength [concat {*}[dict values $pool]]]
rule eco_fit [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [some $bad] : "registers_0 and registers_1 take the change in [llength $taken] free cells, $left left free"}] $bad

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

line ""
line "spare report: $passed passed, $failed failed: [expr {$failed ? "FAIL" : "PASS"}]"
close $report
if {$failed > 0} {
  exit 1
}
