# ============================================================================
# check_handoff.tcl: hand-off views read back and compared
# ============================================================================

# CHECK_HANDOFF names the folder of views, CHECK_VIEWS their file names and
# CHECK_REPORT the report. Every rule prints PASS or FAIL; any FAIL, or an
# error, fails the run. A view that cannot be read fails its rule, and the
# others are still read.

set folder $::env(CHECK_HANDOFF)
set top    $::env(DESIGN_TOP)
set report [open $::env(CHECK_REPORT) w]
set passed 0
set failed 0
set shown  8

proc rule {name ok detail} {
  global report passed failed
  set line [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $report $line
  puts $line
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

# The error of a read, or empty where it succeeded
proc read_error {script} {
  if {[catch {uplevel 1 $script} message]} {
    return [lindex [split [string trim $message] \n] 0]
  }
  return ""
}

# A list cut to its first few items
proc few {items} {
  if {[llength $items] > $::shown} {
    return [concat [lrange $items 0 [expr {$::shown - 1}]] [list "[expr {[llength $items] - $::shown}] more"]]
  }
  return $items
}

# Differences between two dicts of name and direction
proc differences {reference other} {
  set found {}
  dict for {name direction} $reference {
    if {![dict exists $other $name]} {
      lappend found "$name missing"
    } elseif {[dict get $other $name] ne $direction} {
      lappend found "$name [dict get $other $name], not $direction"
    }
  }
  dict for {name direction} $other {
    if {![dict exists $reference $name]} {
      lappend found "$name extra"
    }
  }
  return [few $found]
}

proc compare {name reference other what} {
  set found [differences $reference $other]
  rule $name [expr {[llength $found] == 0 && [dict size $other] > 0}] \
    [expr {[llength $found] ? [join $found {; }] : "[dict size $other] $what, names and directions alike"}]
}

# ----------------------------------------------------------------------------
# Views present
# ----------------------------------------------------------------------------

set views [dict create]
set absent {}
foreach name $::env(CHECK_VIEWS) {
  set path [file join $folder $name]
  switch -glob -- $name {
    *.gds        { set kind gds }
    *.lef        { set kind lef }
    *_pg.v       { set kind netlist_pg }
    *.v          { set kind netlist }
    *.lib        { set kind liberty }
    *.spef       { set kind spef }
    *.sdc        { set kind sdc }
    *_trunks.txt { set kind trunks }
    default      { error "check_handoff: no rule for view $name" }
  }
  if {![file isfile $path] || [file size $path] == 0} {
    lappend absent $name
    continue
  }
  dict lappend views $kind $path
}
rule views_present [expr {[llength $absent] == 0}] \
  [expr {[llength $absent] ? "missing or empty: [join $absent {, }]" : \
         "[llength $::env(CHECK_VIEWS)] views in $folder"}]

proc views_of {kind} {
  if {[dict exists $::views $kind]} {
    return [dict get $::views $kind]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The cells' own views, against which the netlists are linked
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SIGNOFF)

proc design_ports {} {
  set ports [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
  return $ports
}

# The netlist with supplies is linked first, so that the plain netlist stays
# linked for the parasitics and constraints.
set ports_pg [dict create]
foreach path [views_of netlist_pg] {
  set message [read_error {read_verilog $path; link_design $top}]
  rule read_netlist_pg [expr {$message eq ""}] \
    "[file tail $path] [expr {$message eq "" ? "linked" : "not linked: $message"}]"
  if {$message eq ""} {
    set ports_pg [design_ports]
  }
}

set ports [dict create]
foreach path [views_of netlist] {
  set message [read_error {read_verilog $path; link_design $top}]
  rule read_netlist [expr {$message eq ""}] \
    "[file tail $path] [expr {$message eq "" ? "linked" : "not linked: $message"}]"
  if {$message eq ""} {
    set ports [design_ports]
  }
}

# Ports that only the netlist with supplies has
set supply_ports [dict create]
set signal_ports_pg [dict create]
dict for {name direction} $ports_pg {
  if {[dict exists $ports $name]} {
    dict set signal_ports_pg $name $direction
  } else {
    dict set supply_ports $name $direction
  }
}
compare netlist_pg_ports $ports $signal_ports_pg "signal ports"
rule netlist_pg_supplies [expr {[dict size $supply_ports] > 0}] \
  [expr {[dict size $supply_ports] ? "supply ports [join [dict keys $supply_ports] {, }]" : "no supply port"}]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Nets that no file annotates keep what an earlier file gave them, so the
# figures of the second and third file include the nets of the first.
foreach path [views_of spef] {
  set message [read_error {read_spef $path}]
  if {$message eq ""} {
    with_output_to_variable annotation {report_parasitic_annotation}
    set pattern {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers}
    if {[regexp $pattern $annotation -> none partial]} {
      rule read_spef [expr {$partial == 0}] \
        "[file tail $path] read, $partial drivers partly annotated, $none without wires"
    } else {
      rule read_spef 0 "[file tail $path] read, annotation report not understood"
    }
  } else {
    rule read_spef 0 "[file tail $path] not read: $message"
  }
}

# Lines of a constraints file other than comments
proc constraint_lines {path} {
  set channel [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
  close $channel
  return $lines
}

# Each file of constraints goes into a mode of its own, so that none
# replaces the delays of another. A name that matches nothing is only a
# warning, so each file is written again from the mode and must come back
# line for line.
set rewritten [file rootname $::env(CHECK_REPORT)]_rewritten.sdc
foreach path [views_of sdc] {
  set mode [file rootname [file tail $path]]
  set message [read_error {read_sdc -mode $mode $path}]
  if {$message eq ""} {
    set message [read_error {write_sdc -mode $mode $rewritten}]
  }
  if {$message ne ""} {
    rule read_sdc 0 "[file tail $path] not read: $message"
    continue
  }
  set original [constraint_lines $path]
  set again [constraint_lines $rewritten]
  set changed {}
  foreach line $original {
    if {$line ni $again} {
      lappend changed $line
    }
  }
  foreach line $again {
    if {$line ni $original} {
      lappend changed $line
    }
  }
  rule read_sdc [expr {[llength $changed] == 0 && [llength $original] == [llength $again]}] \
    [expr {[llength $changed] ? \
           "[file tail $path] read, [llength $changed] lines not bound as written, first: [lindex $changed 0]" : \
           "[file tail $path] read, [llength $original] lines bound as written"}]
}
file delete -force $rewritten

# Ports held constant in the constraints, by mode and corner
set held [dict create]
foreach path [views_of sdc] {
  if {[regexp "^${top}_((func|shift)_.+)\\.sdc\$" [file tail $path] -> corner]} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set names {}
    foreach {- name} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $text] {
      lappend names $name
    }
    dict set held $corner $names
  }
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

proc box_corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Whether any rectangle comes closer to the shape than the distance, corner
# to corner by Euclid, an overlap or a touch counting as zero
proc near_any {shape rectangles distance} {
  lassign $shape x0 y0 x1 y1
  foreach rectangle $rectangles {
    lassign $rectangle rx0 ry0 rx1 ry1
    set dx [expr {max(0, $rx0 - $x1, $x0 - $rx1)}]
    set dy [expr {max(0, $ry0 - $y1, $y0 - $ry1)}]
    if {$dx * $dx + $dy * $dy < $distance * $distance} {
      return 1
    }
  }
  return 0
}

# The shape stretched to each edge of the block
proc corridors {shape width height} {
  lassign $shape x0 y0 x1 y1
  list west [list 0 $y0 $x1 $y1] east [list $x0 $y0 $width $y1] \
       south [list $x0 0 $x1 $y1] north [list $x0 $y0 $x1 $height]
}

# The opening that a pin may have: the shape stretched to its nearest edge
# and grown by the spacing
proc opening {shape width height spacing} {
  lassign $shape x0 y0 x1 y1
  set gaps [list [list west $x0] [list east [expr {$width - $x1}]] \
                 [list south $y0] [list north [expr {$height - $y1}]]]
  set side [lindex [lsort -integer -index 1 $gaps] 0 0]
  lassign [dict get [corridors $shape $width $height] $side] x0 y0 x1 y1
  list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
       [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}]
}

# Area of the outline that no rectangle covers, slab by slab between the
# rectangles' x edges
proc uncovered_area {rectangles width height} {
  set edges [list 0 $width]
  foreach rectangle $rectangles {
    lappend edges [expr {min(max([lindex $rectangle 0], 0), $width)}] \
                  [expr {min(max([lindex $rectangle 2], 0), $width)}]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach rectangle $rectangles {
      lassign $rectangle rx0 ry0 rx1 ry1
      if {$rx0 <= $x0 && $rx1 >= $x1} {
        lappend spans [list $ry0 $ry1]
      }
    }
    set y 0
    set gap 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sy0 sy1
      if {$sy0 > $y} {
        incr gap [expr {min($sy0, $height) - $y}]
      }
      set y [expr {min(max($y, $sy1), $height)}]
    }
    incr gap [expr {$height - $y}]
    set area [expr {$area + wide($gap) * ($x1 - $x0)}]
  }
  return $area
}

set lef_ports [dict create]
set lef_supplies [dict create]
foreach path [views_of lef] {
  set message [read_error {read_lef $path}]
  set master [[ord::get_db] findMaster $top]
  if {$message eq "" && $master eq "NULL"} {
    set message "no macro $top"
  }
  rule read_lef [expr {$message eq ""}] \
    "[file tail $path] [expr {$message eq "" ? "read" : "not read: $message"}]"
  if {$message ne ""} {
    continue
  }

  set tech [ord::get_db_tech]
  set bare {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      dict set lef_supplies [$mterm getName] [$mterm getIoType]
    } else {
      dict set lef_ports [$mterm getName] [$mterm getIoType]
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
          incr shapes
        }
      }
    }
    if {$shapes == 0} {
      lappend bare [$mterm getName]
    }
  }
  rule lef_pin_shapes [expr {[llength $bare] == 0}] \
    [expr {[llength $bare] ? "no shape on a routing layer: [join [few $bare] {, }]" : \
           "every pin has shapes on a routing layer"}]

  # Each pin shape must be reachable on its own layer: no obstruction of
  # that layer overlaps it or comes within the layer's spacing to a wide
  # shape, and a straight corridor as wide as the shape runs free to an edge
  # of the block. Apart from such openings round the pins, each routing
  # layer must be blocked over the whole block.
  set width  [$master getWidth]
  set height [$master getHeight]
  set reach  [expr {max($width, $height)}]
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      dict lappend obstructions [[$box getTechLayer] getName] [box_corners $box]
    }
  }
  set openings [dict create]
  set no_access {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set name [$layer getName]
        set spacing [$layer getSpacing $reach $reach]
        set shape [box_corners $box]
        set blocking [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
        if {[near_any $shape $blocking $spacing]} {
          lappend no_access "[$mterm getName] on $name, obstruction within [microns $spacing] um"
          continue
        }
        set free {}
        foreach {side corridor} [corridors $shape $width $height] {
          if {![near_any $corridor $blocking $spacing]} {
            lappend free $side
          }
        }
        if {![llength $free]} {
          lappend no_access "[$mterm getName] on $name, no free path to an edge"
        }
        dict lappend openings $name [opening $shape $width $height $spacing]
      }
    }
  }
  rule lef_pin_access [expr {[llength $no_access] == 0}] \
    [expr {[llength $no_access] ? "no access: [join [few $no_access] {; }]" : \
           "every pin shape clear of obstructions by its layer's spacing, with a free path to an edge"}]

  set open {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    set rectangles [concat \
      [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}] \
      [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]]
    set area [uncovered_area $rectangles $width $height]
    if {$area > 0} {
      lappend open "$name ([format %.3f [expr {$area / 1e6}]] um2)"
    }
  }
  rule lef_obstructions [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "open beyond the pin openings: [join $open {, }]" : \
           "every routing layer blocked over [microns $width] x [microns $height] um but round its pins"}]
}

compare lef_pins $ports $lef_ports "signal pins"
compare lef_supplies $supply_ports $lef_supplies "supply pins"

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

set liberty_direction {input INPUT output OUTPUT bidirect INOUT power INOUT ground INOUT}
foreach path [views_of liberty] {
  set name [file tail $path]
  set before [lmap library [get_libs *] {get_name $library}]
  set message [read_error {read_liberty $path}]
  set cell ""
  if {$message eq ""} {
    foreach library [get_libs *] {
      if {[get_name $library] ni $before} {
        set cell [get_lib_cells -quiet [get_name $library]/$top]
      }
    }
    if {$cell eq ""} {
      set message "no cell $top"
    }
  }
  rule read_liberty [expr {$message eq ""}] "$name [expr {$message eq "" ? "read" : "not read: $message"}]"
  if {$message ne ""} {
    continue
  }

  set pins [dict create]
  set clocks {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {[dict exists $liberty_direction $direction]} {
      set direction [dict get $liberty_direction $direction]
    }
    dict set pins [get_name $pin] $direction
    if {[get_property $pin is_clock]} {
      lappend clocks [get_name $pin]
    }
  }
  compare liberty_pins $ports $pins "pins in $name"

  set supplies [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      dict set supplies [get_name $port] INOUT
    }
  }
  $iterator finish
  compare liberty_supplies $supply_ports $supplies "supply pins in $name"

  # Arcs of the model: a check at every input that the mode
  # times, clock to output at every output, insertion delay at every clock
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict lappend arcs [get_name [$arc_set to]] [$arc_set role]
  }
  if {![regexp "^${top}_((func|shift)_.+)\\.lib\$" $name -> corner mode]} {
    set corner ""
    set mode ""
  }
  set constant [expr {[dict exists $held $corner] ? [dict get $held $corner] : {}}]
  set lacking {}
  dict for {pin direction} $pins {
    set roles [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}]
    if {$pin in $clocks} {
      set ok [expr {"min clock tree path" in $roles && "max clock tree path" in $roles}]
    } elseif {$direction eq "OUTPUT"} {
      set ok [expr {"Reg Clk to Q" in $roles || "combinational" in $roles}]
    } else {
      set ok [expr {[llength [lsearch -all -inline -regexp $roles {^(setup|hold|recovery|removal|combinational)$}]] > 0 ||
                    $pin in $constant}]
    }
    if {!$ok} {
      lappend lacking $pin
    }
  }
  set counts {}
  foreach role {setup hold recovery removal "Reg Clk to Q" "max clock tree path"} {
    set count 0
    dict for {pin roles} $arcs {
      incr count [llength [lsearch -all -exact $roles $role]]
    }
    lappend counts "$count $role"
  }
  rule liberty_arcs [expr {[llength $lacking] == 0 && [dict exists $held $corner]}] \
    [expr {[llength $lacking] ? "$name, no arc at [join [few $lacking] {, }]" : \
           [dict exists $held $corner] ? "$name, [join $counts {, }] arcs; held constant: [join $constant {, }]" : \
           "$name, no constraints of its mode and corner to compare with"}]

  # Each functional model checks the release of both resets, and each shift
  # model times scan_en and the scan ports.
  if {$mode eq "func"} {
    set missing {}
    foreach pin {rst_n reg_rst_n} {
      foreach role {recovery removal} {
        if {![dict exists $arcs $pin] || $role ni [dict get $arcs $pin]} {
          lappend missing "$role at $pin"
        }
      }
    }
    rule liberty_resets [expr {[llength $missing] == 0}] \
      [expr {[llength $missing] ? "$name, no [join $missing {, no }]" : \
             "$name, recovery and removal arcs at rst_n and reg_rst_n"}]
  } elseif {$mode eq "shift"} {
    set missing {}
    dict for {pin direction} $pins {
      set roles [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}]
      if {$pin eq "scan_en" || [string match {scan_in\[*} $pin]} {
        if {"setup" ni $roles || "hold" ni $roles} {
          lappend missing $pin
        }
      } elseif {[string match {scan_out\[*} $pin] && "Reg Clk to Q" ni $roles} {
        lappend missing $pin
      }
    }
    rule liberty_scan [expr {[llength $missing] == 0 && "scan_en" in [dict keys $pins]}] \
      [expr {[llength $missing] ? "$name, no setup and hold or clock to output at [join [few $missing] {, }]" : \
             "$name, setup and hold at scan_en and scan_in, clock to output at scan_out"}]
  } else {
    rule liberty_mode 0 "$name names no mode (func or shift)"
  }
}

# ----------------------------------------------------------------------------
# Layout and trunk report
# ----------------------------------------------------------------------------

# A stream file begins with its HEADER record (length 6, type 0x0002).
foreach path [views_of gds] {
  set channel [open $path rb]
  set head [read $channel 4]
  close $channel
  set stream [expr {[binary scan $head SS length type] == 2 && $length == 6 && $type == 2}]
  rule gds_header $stream \
    "[file tail $path] [expr {$stream ? "begins with a HEADER record" : "is no stream file"}]"
}

# The report is handed over whatever its verdict, which sign-off judges.
foreach path [views_of trunks] {
  set channel [open $path]
  set verdict [lindex [split [string trim [read $channel]] \n] end]
  close $channel
  rule trunk_report [regexp {^trunks: (PASS|FAIL)} $verdict] \
    "[file tail $path] complete, its own verdict: $verdict"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts $report "check_handoff: $passed passed, $failed failed"
close $report
puts "check_handoff: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
