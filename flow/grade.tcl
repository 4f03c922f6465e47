# ============================================================================
# grade.tcl: long-life graded copies of the kit's Liberty
# ============================================================================
#
# Usage: tclsh flow/grade.tcl [OUTDIR]    (default build/grade, needs PDK_ROOT)

set max_transition 0.8
set sram_pin_transition 0.10

if {![info exists env(PDK_ROOT)]} {
    puts stderr "grade: PDK_ROOT is not set"
    exit 1
}
set out_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/grade"}]

set cell_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set sram_lef_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
set corners  {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set sram     sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc fail {message} {
    puts stderr "grade: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Write through a temporary file, so an interrupted run never leaves a half copy.
proc write_text {path text} {
    set channel [open $path.tmp w]
    fconfigure $channel -translation lf
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Cap every max_transition line at the grade's limit and count the lines changed.
proc cap_transitions {lines limit} {
    set capped 0
    set seen 0
    set result {}
    foreach line $lines {
        if {[regexp {^(\s*(?:default_)?max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$} $line -> head value tail]} {
            incr seen
            if {![string is double -strict $value]} {
                fail "unreadable limit: $line"
            }
            if {$value > $limit} {
                set line "$head$limit$tail"
                incr capped
            }
        }
        lappend result $line
    }
    if {$seen == 0} {
        fail "no max_transition found"
    }
    return [list $result $capped $seen]
}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

file mkdir $out_dir
set report {}

foreach corner $corners {
    set name sky130_fd_sc_hd__$corner.lib
    set text [read_text $cell_dir/$name]
    lassign [cap_transitions [split $text \n] $max_transition] lines capped seen
    set banner "/* Long-life graded copy of $name, written by flow/grade.tcl: max_transition capped at $max_transition ns. */"
    write_text $out_dir/$name "$banner\n[join $lines \n]"
    lappend report [format "%-45s %6d of %6d limits capped" $name $capped $seen]
    set tables($corner) $text
}

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

# The kit limits addr0, addr1 and wmask0 to 0.04 ns, the end of the macro's
# table, which no cell meets at the slow corner. The sign-off view keeps that
# limit. Repair stops on it, so the flow reads its own copy with these pins
# at the design's 0.10 ns instead, since set_max_transition takes no pins.
set name ${sram}_TT_1p8V_25C.lib
set bus ""
set limited {}
set lines {}
set flow_lines {}
foreach line [split [read_text $sram_dir/$name] \n] {
    regexp {^\s*(?:bus|pin)\s*\(\s*(\w+)\s*\)} $line -> bus
    lappend lines $line
    if {[regexp {^(\s*max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$} $line -> head value tail] && $value < 0.05} {
        if {$bus ni {addr0 addr1 wmask0}} {
            fail "$name: unexpected limit $value on $bus"
        }
        lappend limited "$bus $value"
        set line "$head$sram_pin_transition$tail"
    }
    lappend flow_lines $line
}
if {[lsort $limited] ne {{addr0 0.04} {addr1 0.04} {wmask0 0.04}}} {
    fail "$name: expected 0.04 ns on addr0, addr1 and wmask0, found: $limited"
}

lassign [cap_transitions $lines $max_transition] lines capped seen
set banner "/* Long-life graded copy of $name, written by flow/grade.tcl: max_transition capped at $max_transition ns, the kit's pin limits kept. */"
write_text $out_dir/$name "$banner\n[join $lines \n]"
lappend report [format "%-45s %6d of %6d limits capped; %s kept" $name $capped $seen [join $limited ", "]]

# One session can't read a library twice, so the fast corner of the flow
# reads its copy under a library name of its own.
lassign [cap_transitions $flow_lines $max_transition] flow_lines
set banner "/* Layout flow's copy of $name, written by flow/grade.tcl: max_transition capped at $max_transition ns, addr0, addr1 and wmask0 at $sram_pin_transition ns. Sign-off reads $name. */"
set flow_name ${sram}_TT_1p8V_25C_flow.lib
write_text $out_dir/$flow_name "$banner\n[join $flow_lines \n]"
set fast_name ${sram}_TT_1p8V_25C_flow_fast.lib
set fast_lines {}
foreach line $flow_lines {
    regsub {^(\s*library\s*\(\s*"?)(\w+?)("?\s*\))} $line {\1\2_fast\3} line
    lappend fast_lines $line
}
write_text $out_dir/$fast_name "$banner\n[join $fast_lines \n]"
foreach copy [list $flow_name $fast_name] {
    lappend report [format "%-45s addr0, addr1 and wmask0 at %s ns" $copy $sram_pin_transition]
}

# ----------------------------------------------------------------------------
# SRAM abstract
# ----------------------------------------------------------------------------

# The kit's abstract gives no gate area on the SRAM's inputs, so the router
# would see no antenna rule on nets into them. Each input pin gets 0.06 um2.
set lef_name $sram.lef
set pin ""
set inputs 0
set lines {}
foreach line [split [read_text $sram_lef_dir/$lef_name] \n] {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines $line "    ANTENNAGATEAREA 0.06 ;"
        incr inputs
        continue
    }
    if {[regexp {ANTENNA} $line]} {
        fail "$lef_name: pin $pin already has antenna values"
    }
    lappend lines $line
}
if {$inputs == 0} {
    fail "$lef_name: no input pin found"
}
write_text $out_dir/$lef_name "# Copy of the kit's $lef_name with ANTENNAGATEAREA on each input, written by flow/grade.tcl.\n[join $lines \n]"
lappend report [format "%-45s %6d input pins with antenna gate area" $lef_name $inputs]

# ----------------------------------------------------------------------------
# Corner ratios for the SRAM derate
# ----------------------------------------------------------------------------

# The SRAM has a typical view only. Its derate at the slow and fast corners
# scales by the ratio that the kit's own cells show between those corners and
# typical. Each ratio is that of one stage in a chain of equal cells, each
# driving four of its own inputs, with the input slew settled to the stage's
# own output slew at that corner.

proc cell_body {text cell} {
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} {
        fail "no cell $cell"
    }
    set end [string first "\n    cell (" $text [expr {$start + 10}]]
    return [string range $text $start [expr {$end < 0 ? "end" : $end}]]
}

proc pin_capacitance {body pin} {
    set pattern [string map [list PIN $pin] {pin \("PIN"\) \{[^\}]*?\n\s*capacitance : ([0-9.]+);}]
    if {![regexp $pattern $body -> value]} {
        fail "no capacitance of pin $pin"
    }
    return $value
}

# {slews loads values} of one table of the arc from the related pin.
proc arc_table {body pin kind} {
    foreach group [lrange [split [string map {"timing () \{" \x01} $body] \x01] 1 end] {
        if {![regexp "related_pin : \"$pin\";" $group]} continue
        set pattern [string map [list KIND $kind] {KIND \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);}]
        if {![regexp $pattern $group -> slews loads rows]} continue
        set values {}
        foreach {- row} [regexp -all -inline {"([^"]*)"} $rows] {
            lappend values [split [string map {" " ""} $row] ,]
        }
        return [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $loads] ,] $values]
    }
    fail "no $kind table from pin $pin"
}

proc bracket {axis point} {
    set last [expr {[llength $axis] - 2}]
    set index 0
    while {$index < $last && [lindex $axis [expr {$index + 1}]] < $point} {
        incr index
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    return [list $index [expr {double($point - $low) / ($high - $low)}]]
}

# Bilinear interpolation, as the timer does inside a table.
proc lookup {table slew load} {
    lassign $table slews loads values
    lassign [bracket $slews $slew] row x
    lassign [bracket $loads $load] column y
    set next_row [expr {$row + 1}]
    set next_column [expr {$column + 1}]
    set a [lindex $values $row $column]
    set b [lindex $values $next_row $column]
    set c [lindex $values $row $next_column]
    set d [lindex $values $next_row $next_column]
    return [expr {$a * (1 - $x) * (1 - $y) + $b * $x * (1 - $y) + $c * (1 - $x) * $y + $d * $x * $y}]
}

# Mean of the rising and falling stage delay of an inverting gate at fanout four.
proc chain_delay {text cell pin} {
    set body [cell_body $text $cell]
    set load [expr {4 * [pin_capacitance $body $pin]}]
    set rise_delay [arc_table $body $pin cell_rise]
    set fall_delay [arc_table $body $pin cell_fall]
    set rise_slew [arc_table $body $pin rise_transition]
    set fall_slew [arc_table $body $pin fall_transition]
    set rising 0.1
    for {set step 0} {$step < 50} {incr step} {
        set falling [lookup $fall_slew $rising $load]
        set rising [lookup $rise_slew $falling $load]
    }
    set delay [expr {([lookup $fall_delay $rising $load] + [lookup $rise_delay $falling $load]) / 2}]
    return [list $delay [expr {($rising + $falling) / 2}]]
}

# Clock to output of a flop whose clock has the inverter chain's slew, at fanout four of inverters.
proc flop_delay {text slew} {
    set load [expr {4 * [pin_capacitance [cell_body $text sky130_fd_sc_hd__inv_1] A]}]
    set body [cell_body $text sky130_fd_sc_hd__dfxtp_1]
    set rise [lookup [arc_table $body CLK cell_rise] $slew $load]
    set fall [lookup [arc_table $body CLK cell_fall] $slew $load]
    return [expr {($rise + $fall) / 2}]
}

set stages {
    sky130_fd_sc_hd__inv_1   A
    sky130_fd_sc_hd__nand2_1 A
    sky130_fd_sc_hd__nand2_1 B
    sky130_fd_sc_hd__nor2_1  A
    sky130_fd_sc_hd__nor2_1  B
}
foreach corner $corners {
    foreach {cell pin} $stages {
        lassign [chain_delay $tables($corner) $cell $pin] delay($corner,$cell/$pin) slew
        if {$cell eq "sky130_fd_sc_hd__inv_1"} {
            set delay($corner,sky130_fd_sc_hd__dfxtp_1/CLK) [flop_delay $tables($corner) $slew]
        }
    }
}

lappend report "" [format "%-30s %8s %8s %8s %7s %7s" "stage (ns)" tt ss ff ss/tt ff/tt]
set slow_ratios {}
set fast_ratios {}
foreach arc [lsort [array names delay tt_025C_1v80,*]] {
    set arc [lindex [split $arc ,] 1]
    set typical $delay(tt_025C_1v80,$arc)
    set slow [expr {$delay(ss_100C_1v60,$arc) / $typical}]
    set fast [expr {$delay(ff_n40C_1v95,$arc) / $typical}]
    lappend slow_ratios $slow
    lappend fast_ratios $fast
    lappend report [format "%-30s %8.4f %8.4f %8.4f %7.3f %7.3f" $arc $typical \
        $delay(ss_100C_1v60,$arc) $delay(ff_n40C_1v95,$arc) $slow $fast]
}

# The largest slow ratio and the smallest fast one set the bounds; OCV and
# end of life then widen them.
set slow_ratio [tcl::mathfunc::max {*}$slow_ratios]
set fast_ratio [tcl::mathfunc::min {*}$fast_ratios]
lappend report "" \
    [format "slow: ratio %.3f x 1.05 x 1.06 = %.3f late" $slow_ratio [expr {$slow_ratio * 1.05 * 1.06}]] \
    [format "fast: ratio %.3f x 0.95 = %.3f early" $fast_ratio [expr {$fast_ratio * 0.95}]]

write_text $out_dir/sram_derate.rpt "[join $report \n]\n"
puts [join $report \n]
