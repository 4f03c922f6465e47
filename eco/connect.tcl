# ============================================================================
# connect.tcl: STATUS[5:4] SLOTS and ID bit 0 on spare cells
# ============================================================================

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

proc report_line {text} {
  puts $text
  puts $::report $text
}
set report [open $::env(ECO_CONNECT_REPORT) w]

proc must {object what} {
  if {$object eq "NULL" || $object eq ""} {
    error "eco: $what not found"
  }
  return $object
}

proc inst_named {name} {
  return [must [[ord::get_db_block] findInst $name] "cell $name"]
}

proc net_named {name} {
  return [must [[ord::get_db_block] findNet $name] "net $name"]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Routing layers of a net's wire, vias by their lower layer
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set layers {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }
  return [lsort $layers]
}

# met4, via4 and met5 belong to the base of release 1.3
proc has_upper_wire {net} {
  foreach layer [wire_layers $net] {
    if {$layer in {met4 met5}} {
      return 1
    }
  }
  return 0
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_to_net {point net} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc microns {dbu} {
  return [format %.1f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Of several nets that carry one signal, the one nearest a pin whose wire
# stays below met4
proc nearest_low {role candidates iterm} {
  set point [pin_point $iterm]
  set best NULL
  set best_distance ""
  foreach net $candidates {
    set layers [wire_layers $net]
    set distance [distance_to_net $point $net]
    set upper [has_upper_wire $net]
    report_line [format "  %-14s %-34s %-26s %8s um%s" $role [$net getName] [join $layers ,] \
      [microns $distance] [expr {$upper ? "  (met4/met5 wire kept, not tapped)" : ""}]]
    if {!$upper && ($best_distance eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  return [must $best "a $role net without met4 or met5 wire"]
}

# Of several nets that carry one signal, the one with a pin nearest the spare
# pin, met4 and met5 wire allowed: such a net keeps its wire, and the new
# pin is joined to it from that nearest pin (eco/route.tcl).
proc nearest_any {role candidates iterm} {
  set point [pin_point $iterm]
  set best NULL
  set best_distance ""
  foreach net $candidates {
    set distance [distance_to_net $point $net]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set best [must $best "a $role net"]
  report_line [format "  %-14s %-34s taken, %s um from the spare pin%s" $role [$best getName] [microns $best_distance] \
    [expr {[has_upper_wire $best] ? ", its wire kept" : ""}]]
  return $best
}

# ----------------------------------------------------------------------------
# Spare cells of the change
# ----------------------------------------------------------------------------

# As the spare report's readiness table assigns them, with the cells that
# the read of bit 4 and the ID decode need in addition
set spares {
  slots_1       spare_registers_0_dfr1
  slots_0       spare_registers_1_dfr1
  next_0        spare_registers_0_xor0
  next_1        spare_registers_1_xor0
  carry         spare_registers_1_and1
  read_5        spare_registers_0_ao0
  status_select spare_registers_1_ao0
  read_4_nand   spare_registers_1_nand0
  read_4_and    spare_registers_1_and0
  id_inverter   spare_registers_1_inv0
  read_0        spare_registers_1_or1
}
dict for {role name} $spares {
  set inst [inst_named $name]
  set used($role) $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![string match spare_registers_?_lo [$net getName]] && \
        ![string match spare_registers_?_hi [$net getName]] && \
        [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
      error "eco: $name/[[$iterm getMTerm] getName] is not free ([$net getName])"
    }
  }
}

# ----------------------------------------------------------------------------
# Nets tapped
# ----------------------------------------------------------------------------

report_line "Nets tapped, with the layers of their wires and the distance to the spare pin"
report_line [format "  %-14s %-34s %-26s %11s" role net layers distance]

# CYCLES load enable: the slot-done flop's net and its buffered copies of
# the same polarity
set slot_flop [must [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] \
  {u_sequencer.slot_done*}] 0] "the slot-done flop"]
set queue [list [list [[output_of [inst_named $slot_flop]] getNet] 0]]
set enable_nets {}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
  if {!$inverted} {
    lappend enable_nets $net
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)_[0-9]+$} $master -> clk kind]} {
      lappend queue [list [[output_of [$iterm getInst]] getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
    }
  }
}
set slot_done [nearest_low slot_done $enable_nets [$used(carry) findITerm B]]

# Core reset of the register block: the nets on its flops' reset pins
set reset_nets {}
foreach inst [$block getInsts] {
  if {![string match u_registers.* [$inst getName]]} {
    continue
  }
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL" && [$reset getNet] ni $reset_nets} {
    lappend reset_nets [$reset getNet]
  }
}
set reset [nearest_low reset $reset_nets [$used(slots_0) findITerm RESET_B]]

# Read selects, found by their function (eco/find_selects.py)
set selects [open $::env(ECO_SELECTS)]
set status_nets {}
set id_nets {}
foreach line [split [read $selects] \n] {
  if {[regexp {^(\w+) (true|inverted) (\S+) } $line -> role polarity name]} {
    lappend select($role,$polarity) [net_named $name]
  }
}
close $selects
# The STATUS select's own nets stand 120 um from the clusters behind gates of
# drive 1, which cannot drive that wire within the grade's 0.8 ns (runs eco-2
# and eco-3). The select is built again beside the clusters from its two
# halves: page zero, whose inv_6 net passes 40 um from them, and the low
# address nibble at 5.
foreach role {status_select page_zero status_low} {
  foreach net $select($role,true) {
    report_line [format "  %-14s %-34s %-26s %5d pins" $role [$net getName] [join [wire_layers $net] ,] \
      [llength [$net getITerms]]]
  }
}
set page_zero [nearest_any page_zero $select(page_zero,true) [$used(status_select) findITerm A1]]
set status_low [nearest_low status_low $select(status_low,true) [$used(status_select) findITerm A2]]
set id_select_n [nearest_low id_select_n $select(id_select,inverted) [$used(id_inverter) findITerm A]]

# Read data of bits 5, 4 and 0
foreach bit {5 4 0} {
  set flop($bit) [inst_named "u_registers.rdata_q\\\[$bit\\\]\$_DFFE_PP_"]
  set read_net($bit) [[$flop($bit) findITerm D] getNet]
  report_line [format "  %-14s %-34s %-26s" "rdata_q\[$bit\]/D" [$read_net($bit) getName] \
    [join [wire_layers $read_net($bit)] ,]]
}

# Bit 4's D net keeps its met4 wire, so the OR of SLOTS[0] goes in one gate
# earlier: the driver is a NAND, and one of its inputs is ANDed with
# NAND(status select, SLOTS[0]).
foreach bit {5 0} {
  if {[has_upper_wire $read_net($bit)]} {
    error "eco: rdata_q\[$bit\]/D has wire on met4 or met5"
  }
}
set read_4_gate [[driver_of $read_net(4)] getInst]
if {![has_upper_wire $read_net(4)] || ![string match *__nand* [[$read_4_gate getMaster] getName]]} {
  error "eco: the mapping of read bit 4 expects a NAND driving a D net with met4 wire"
}
set read_4_inputs {}
foreach iterm [$read_4_gate getITerms] {
  if {[$iterm isInputSignal] && [llength [[$iterm getNet] getITerms]] == 2} {
    lappend read_4_inputs [$iterm getNet]
  }
}
set read_4_term [nearest_low read_4_term $read_4_inputs [$used(read_4_and) findITerm A]]
foreach iterm [$read_4_term getITerms] {
  if {[$iterm getInst] eq $read_4_gate} {
    set read_4_pin $iterm
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set touched {}
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}
set kept [list $page_zero]

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# Spares and their tie nets are held; the hold is lifted for the edit
foreach inst [array names used] {
  $used($inst) setDoNotTouch 0
}
foreach cluster {registers_0 registers_1} {
  foreach kind {lo hi} {
    [net_named spare_${cluster}_$kind] setDoNotTouch 0
  }
}

set slots_0 [[$used(slots_0) findITerm Q] getNet]
set slots_1 [[$used(slots_1) findITerm Q] getNet]
set tie_high [net_named spare_registers_0_hi]

# Count: bit 0 toggles on the enable, bit 1 on the enable with bit 0 set
set next_0 [new_net eco_slots_next_0]
set next_1 [new_net eco_slots_next_1]
set carry [new_net eco_slots_carry]
attach [$used(next_0) findITerm A] $slots_0
attach [$used(next_0) findITerm B] $slot_done
attach [$used(next_0) findITerm X] $next_0
attach [$used(carry) findITerm A] $slots_0
attach [$used(carry) findITerm B] $slot_done
attach [$used(carry) findITerm X] $carry
attach [$used(next_1) findITerm A] $slots_1
attach [$used(next_1) findITerm B] $carry
attach [$used(next_1) findITerm X] $next_1
foreach bit {0 1} next [list $next_0 $next_1] {
  attach [$used(slots_$bit) findITerm D] $next
  attach [$used(slots_$bit) findITerm RESET_B] $reset
}

# STATUS select: A22O of (page zero, low nibble 5), its second pair tied low
set select_copy [new_net eco_status_select]
attach [$used(status_select) findITerm A1] $page_zero
attach [$used(status_select) findITerm A2] $status_low
attach [$used(status_select) findITerm X] $select_copy

# Read bit 5: A22O of (select, SLOTS[1]) and (old read value, 1)
set read_5 [new_net eco_read_5]
attach [$used(read_5) findITerm A1] $select_copy
attach [$used(read_5) findITerm A2] $slots_1
attach [$used(read_5) findITerm B1] $read_net(5)
attach [$used(read_5) findITerm B2] $tie_high
attach [$used(read_5) findITerm X] $read_5
attach [$flop(5) findITerm D] $read_5

# Read bit 4: the NAND's input ANDed with NAND(select, SLOTS[0])
set read_4_n [new_net eco_read_4_n]
set read_4 [new_net eco_read_4]
attach [$used(read_4_nand) findITerm A] $select_copy
attach [$used(read_4_nand) findITerm B] $slots_0
attach [$used(read_4_nand) findITerm Y] $read_4_n
attach [$used(read_4_and) findITerm A] $read_4_term
attach [$used(read_4_and) findITerm B] $read_4_n
attach [$used(read_4_and) findITerm X] $read_4
attach $read_4_pin $read_4

# ID bit 0: the old read value ORed with the ID select
set id_select [new_net eco_id_select]
set read_0 [new_net eco_read_0]
attach [$used(id_inverter) findITerm A] $id_select_n
attach [$used(id_inverter) findITerm Y] $id_select
attach [$used(read_0) findITerm A] $read_net(0)
attach [$used(read_0) findITerm B] $id_select
attach [$used(read_0) findITerm X] $read_0
attach [$flop(0) findITerm D] $read_0

foreach inst [array names used] {
  $used($inst) setDoNotTouch 1
}
foreach cluster {registers_0 registers_1} {
  foreach kind {lo hi} {
    [net_named spare_${cluster}_$kind] setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Every touched net loses its wire and is routed again on met1 to met3, but
# for a kept net, whose wire stays and gains a branch on met1 to met3 from
# the pin nearest its new pin. No other touched net may have wire on met4
# or met5.
report_line ""
report_line "Nets routed again: [llength $touched] ([llength $kept] of them keeping their wire)"
set names [open $::env(ECO_TOUCHED) w]
foreach net $touched {
  set layers [wire_layers $net]
  if {$net in $kept} {
    report_line [format "  %-34s %-22s wire kept, branch added" [$net getName] [join $layers ,]]
    puts $names "[$net getName] kept"
    continue
  }
  if {[has_upper_wire $net]} {
    error "eco: [$net getName] would lose wire on met4 or met5"
  }
  set pins [lmap iterm [$net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  report_line [format "  %-34s %-22s %s" [$net getName] [expr {[llength $layers] ? [join $layers ,] : "new"}] \
    [join $pins " "]]
  puts $names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $names

# The committed list of used spares names exactly these cells
set listed {}
set list [open $::env(ECO_SPARES_USED)]
foreach line [split [read $list] \n] {
  if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
    lappend listed $name
  }
}
close $list
set names [lsort [lmap role [array names used] {$used($role) getName}]]
if {[lsort $listed] ne $names} {
  error "eco: the list of used spares ([lsort $listed]) differs from the cells used ($names)"
}

report_line ""
report_line "Spare cells used: [llength $names]"
foreach role [lsort [array names used]] {
  report_line [format "  %-12s %-26s %s" $role [$used($role) getName] [[$used($role) getMaster] getName]]
}
close $report
write_db $::env(RESULTS)/eco_1_connect.odb
