# ============================================================================
# clock_parity.tcl: inversions from each clock port to its clock pins
# ============================================================================

# Walks each clock network from its port and stops the run when a register
# or SRAM clock pin sees an odd number of inverting cells, or when the
# network reaches a cell it cannot classify.
proc check_clock_parity {ports} {
  set block [ord::get_db_block]
  set odd 0
  set pins 0
  foreach port $ports {
    set start [[$block findBTerm $port] getNet]
    set queue [list [list $start 0]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net inversions
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || \
            ([[$inst getMaster] isSequential] && ![string match "*clkp_*" $master])} {
          incr pins
          if {$inversions % 2} {
            incr odd
            if {$odd <= 10} {
              puts "clock parity: [$inst getName]/[[$iterm getMTerm] getName] sees $inversions inversions from $port"
            }
          }
          continue
        }
        if {[string match "*__clkinv_*" $master] || [string match "*__inv_*" $master]} {
          set step 1
        } elseif {[string match "*__clkbuf_*" $master] || [string match "*__buf_*" $master] || \
                  [string match "*__clkdlybuf*" $master] || [string match "*clkp_*" $master]} {
          set step 0
        } else {
          error "clock parity: $master ([$inst getName]) on the clock network of $port is neither buffer, inverter nor gate"
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  puts "clock parity: $pins clock pins, $odd with an odd number of inversions"
  if {$pins == 0} {
    error "clock parity: no clock pins found"
  }
  if {$odd > 0} {
    error "clock parity: $odd clock pins see an odd number of inversions"
  }
}
