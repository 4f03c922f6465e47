# ============================================================================
# check_grade.tcl: long-life grade in the constraints as read
# ============================================================================
#
# Usage, from the project root, in the timer:
#   NETLIST=build/jd_engine/1_synth.v sta -no_init -exit constraints/check_grade.tcl
# Optional: SDC (default constraints/jd_engine.sdc), GRADE (default build/grade).
# Prints one line per mode and corner and ends with GRADE PASS or GRADE FAIL.

set netlist $env(NETLIST)
set sdc     [expr {[info exists env(SDC)] ? $env(SDC) : "constraints/jd_engine.sdc"}]
set grade   [expr {[info exists env(GRADE)] ? $env(GRADE) : "build/grade"}]
set check_sram sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# Expected grade
# ----------------------------------------------------------------------------

# Whole design: {kind side value}
set design_derates {
    cell_delay late  1.113
    net_delay  late  1.05
    cell_delay early 0.95
    net_delay  early 0.95
}

# SRAM by corner role: {kind side value}
set sram_derates {
    slow    {cell_delay late 2.25  cell_delay early 0.90 cell_check late 2.25}
    typical {cell_delay late 1.166 cell_delay early 0.90 cell_check late 1.166}
    fast    {cell_delay late 1.166 cell_delay early 0.60 cell_check late 1.166}
}

set data_transition  0.8
set clock_transition 0.4

# ----------------------------------------------------------------------------
# Reading back
# ----------------------------------------------------------------------------

# {kind side value} of each set_timing_derate in a written SDC whose target
# matches the pattern ("" for the whole design).
proc derates_in {text target} {
    set found {}
    foreach line [split $text \n] {
        if {![string match "set_timing_derate *" $line]} continue
        set words [regexp -inline -all {\S+} $line]
        set on ""
        if {[regexp {get_lib_cells \{?([^\s\}\]]+)} $line -> on]} {
            set on [lindex [split $on /] end]
        }
        if {$on ne $target} continue
        set kinds [lsearch -all -inline -regexp $words {^-(cell_delay|net_delay|cell_check)$}]
        set side [lsearch -inline -regexp $words {^-(early|late)$}]
        set value [lsearch -inline -regexp $words {^[0-9.]+$}]
        if {[lsearch -regexp $words {^-(clock|data|rise|fall)$}] >= 0 || $side eq ""} {
            lappend found [list unexpected $line]
            continue
        }
        # With no kind the derate holds for cell and net delays alike.
        if {![llength $kinds]} {
            set kinds {-cell_delay -net_delay}
        }
        foreach kind $kinds {
            lappend found [list [string range $kind 1 end] [string range $side 1 end] $value]
        }
    }
    return $found
}

proc compare {expected found} {
    set problems {}
    foreach {kind side value} $expected {
        set hits [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $found $side] $kind]
        if {[llength $hits] != 1} {
            lappend problems "$kind $side set [llength $hits] times"
        } elseif {abs([lindex $hits 0 2] - $value) > 1e-4} {
            lappend problems "$kind $side [lindex $hits 0 2], expected $value"
        }
    }
    foreach one $found {
        if {[lindex $one 0] eq "unexpected"} {
            lappend problems "unexpected: [lindex $one 1]"
        }
    }
    if {[llength $found] != [llength $expected] / 3} {
        lappend problems "[llength $found] derates, expected [expr {[llength $expected] / 3}]"
    }
    return $problems
}

# ----------------------------------------------------------------------------
# Each mode at each corner
# ----------------------------------------------------------------------------

# One session serves every case, because each reading of the SDC replaces
# the clocks, case analysis and derates of the one before.
read_liberty $grade/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $grade/${check_sram}_TT_1p8V_25C.lib
read_verilog $netlist
link_design jd_engine

set failures 0
foreach mode {func shift} {
    foreach role {slow typical fast} {
        set ::SIGNOFF_MODE $mode
        set ::SIGNOFF_ROLE $role
        read_sdc $sdc

        close [file tempfile written .sdc]
        write_sdc -no_timestamp $written
        set channel [open $written r]
        set text [read $channel]
        close $channel
        file delete $written

        set problems [compare $design_derates [derates_in $text ""]]
        foreach problem [compare [dict get $sram_derates $role] [derates_in $text $check_sram]] {
            lappend problems "SRAM $problem"
        }
        if {![regexp -line "^set_max_transition (\[0-9.\]+) \\\[current_design\\\]$" $text -> limit] || abs($limit - $data_transition) > 1e-4} {
            lappend problems "design max transition is not $data_transition"
        }
        foreach clock {clk reg_clk} {
            set pattern "^set_max_transition -clock_path (\[0-9.\]+) \\\[get_clocks \\{$clock\\}\\\]$"
            if {![regexp -line $pattern $text -> limit] || abs($limit - $clock_transition) > 1e-4} {
                lappend problems "clock path max transition of $clock is not $clock_transition"
            }
        }

        if {[llength $problems]} {
            incr failures
            puts "FAIL $mode $role: [join $problems {; }]"
        } else {
            puts "pass $mode $role"
        }
    }
}

puts [expr {$failures ? "GRADE FAIL" : "GRADE PASS"}]
exit [expr {$failures ? 1 : 0}]
