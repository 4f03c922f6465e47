# ============================================================================
# spoil_parity.tcl: clock tree with one inverter taken out
# ============================================================================

# PARITY_DB names the clock tree database, PARITY_CELL the inverter taken
# out, PARITY_SPOILED the copy written and PARITY_PINS the list of clock
# pins below that inverter, whose parity the copy turns.

read_db $::env(PARITY_DB)
set block [ord::get_db_block]

set cell [$block findInst $::env(PARITY_CELL)]
if {$cell eq "NULL"} {
  error "spoil parity: no cell $::env(PARITY_CELL)"
}
set master [[$cell getMaster] getName]
if {![string match "*__clkinv_*" $master] && ![string match "*__inv_*" $master]} {
  error "spoil parity: $::env(PARITY_CELL) is a $master, not an inverter"
}
set input  [[$cell findITerm A] getNet]
set output [[$cell findITerm Y] getNet]
if {$input eq "NULL" || $output eq "NULL"} {
  error "spoil parity: $::env(PARITY_CELL) is not connected on both sides"
}
set output_name [$output getName]

# Clock pins below the inverter
set pins {}
set queue [list $output]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set sink_master [$inst getMaster]
    if {[$sink_master isBlock] || \
        ([$sink_master isSequential] && ![string match "*clkp_*" [$sink_master getName]])} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach next [$inst getITerms] {
      if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
        lappend queue [$next getNet]
      }
    }
  }
}
if {[llength $pins] == 0} {
  error "spoil parity: no clock pin below $::env(PARITY_CELL)"
}

# Loads moved to the inverter's input net
set loads {}
foreach iterm [$output getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}
# The tree's cells and nets are dont_touch, which the copy lifts where it
# changes them.
$cell setDoNotTouch 0
$input setDoNotTouch 0
$output setDoNotTouch 0
foreach iterm $loads {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $input
}
odb::dbInst_destroy $cell
odb::dbNet_destroy $output
puts "spoil parity: $::env(PARITY_CELL) ($master) taken out, [llength $loads] loads moved from\
      $output_name to [$input getName], [llength $pins] clock pins below it"

set handle [open $::env(PARITY_PINS) w]
puts $handle [join [lsort $pins] "\n"]
close $handle
write_db $::env(PARITY_SPOILED)
