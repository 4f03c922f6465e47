# ============================================================================
# jd_engine.sdc: timing constraints of jd_engine by mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode and corner
# ----------------------------------------------------------------------------

# SIGNOFF_MODE picks func, shift or merged (func with scan_en left free, for the
# flow's repair only). SIGNOFF_ROLE picks the SRAM derate of the corner. Both
# come from a Tcl variable or else the environment.
set constraint_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set constraint_mode $::env(SIGNOFF_MODE)
}
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
if {$constraint_mode ni {func shift merged}} {
    error "jd_engine.sdc: unknown mode '$constraint_mode' (func, shift or merged)"
}
if {$corner_role ni {slow typical fast}} {
    error "jd_engine.sdc: unknown corner role '$corner_role' (slow, typical or fast)"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$constraint_mode eq "shift"} {
    set core_period     50.0
    set register_period 50.0
} else {
    set core_period     12.8
    set register_period 20.0
}

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$constraint_mode eq "shift"} {
    # Shift mode: reset synchronizers bypassed and every flop on its scan input
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode: reset synchronizers in use and test logic held off
    set_case_analysis 0 [get_ports test_mode]
}
if {$constraint_mode eq "func"} {
    # Functional mode: scan inputs of every flop and clock gate unused
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# set_max_transition takes no pins. The SRAM address and mask pins are held
# to 0.10 ns by the layout flow's own copy of the SRAM view (flow/grade.tcl),
# and flow/report_sram_pins.tcl checks them on the routed layout.
set_max_transition 0.8 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Long-life grade
# ----------------------------------------------------------------------------

set_timing_derate -cell_delay -late  1.113
set_timing_derate -net_delay  -late  1.05
set_timing_derate -cell_delay -early 0.95
set_timing_derate -net_delay  -early 0.95

# The SRAM has a typical view only. At the slow corner the view is scaled by
# the kit's own ss/tt stage delay ratio (2.021, nand2 at fanout four, from
# flow/grade.tcl) with 5% OCV and 6% end of life, 2.021 x 1.05 x 1.06 = 2.25.
# At the fast corner the early factor is the ff/tt ratio (0.636, flop clock to
# output) with 5% OCV, 0.636 x 0.95 = 0.60. The other sides take the 10% bar of
# a typical-only view with end of life (1.10 x 1.06 = 1.166, and 0.90). Both
# ratios are estimates. The late factor also scales the macro's setup times.
switch $corner_role {
    slow    { set sram_late 2.25;  set sram_early 0.90 }
    typical { set sram_late 1.166; set sram_early 0.90 }
    fast    { set sram_late 1.166; set sram_early 0.60 }
}
set sram_lib_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $sram_lib_cell] == 0} {
    error "jd_engine.sdc: the SRAM's Liberty is not loaded, so its derate cannot be set"
}
set_timing_derate -cell_delay -late  $sram_late  $sram_lib_cell
set_timing_derate -cell_delay -early $sram_early $sram_lib_cell
set_timing_derate -cell_check -late  $sram_late  $sram_lib_cell

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# External delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Shift mode gives every port 40% of its clock's period.
if {$constraint_mode eq "shift"} {
    set sample_budget   [expr {0.4 * $core_period}]
    set estimate_budget [expr {0.4 * $core_period}]
    set slot_budget     [expr {0.4 * $core_period}]
    set symbol_budget   [expr {0.4 * $core_period}]
    set register_budget [expr {0.4 * $register_period}]
} else {
    set sample_budget   8.3
    set estimate_budget 5.8
    set slot_budget     5.8
    set symbol_budget   5.1
    set register_budget 10.0
}
set core_test_budget     [expr {0.4 * $core_period}]
set register_test_budget [expr {0.4 * $register_period}]

# Chip samples (west)
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_ant[*]}]
set_input_delay  {*}$core_outside -max $sample_budget $sample_inputs
set_input_delay  {*}$core_outside -min 0.0            $sample_inputs
set_output_delay {*}$core_outside -max $sample_budget [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0            [get_ports smp_ready]

# Channel estimates (west)
set estimate_inputs [get_ports {che_we che_addr[*] che_data[*]}]
set_input_delay  {*}$core_outside -max $estimate_budget $estimate_inputs
set_input_delay  {*}$core_outside -min 0.0              $estimate_inputs

# Slot control (north)
set_input_delay  {*}$core_outside -max $slot_budget [get_ports slot_strobe]
set_input_delay  {*}$core_outside -min 0.0          [get_ports slot_strobe]
set_output_delay {*}$core_outside -max $slot_budget [get_ports slot_busy]
set_output_delay {*}$core_outside -min 0.0          [get_ports slot_busy]

# Soft symbols (east)
set symbol_outputs [get_ports {sym_valid sym_i[*] sym_q[*] sym_code[*]}]
set_input_delay  {*}$core_outside -max $symbol_budget [get_ports sym_ready]
set_input_delay  {*}$core_outside -min 0.0            [get_ports sym_ready]
set_output_delay {*}$core_outside -max $symbol_budget $symbol_outputs
set_output_delay {*}$core_outside -min 0.0            $symbol_outputs

# Register port (north)
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_outside -max $register_budget $register_inputs
set_input_delay  {*}$register_outside -min 0.0              $register_inputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs
set_output_delay {*}$register_outside -min 0.0              $register_outputs

# Scan chains 0 to 7 (clk) and 8 (reg_clk), south
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside     -max $core_test_budget     $core_scan_in
set_input_delay  {*}$core_outside     -min 0.0                   $core_scan_in
set_output_delay {*}$core_outside     -max $core_test_budget     $core_scan_out
set_output_delay {*}$core_outside     -min 0.0                   $core_scan_out
set_input_delay  {*}$register_outside -max $register_test_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$register_outside -min 0.0                   [get_ports {scan_in[8]}]
set_output_delay {*}$register_outside -max $register_test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$register_outside -min 0.0                   [get_ports {scan_out[8]}]
if {$constraint_mode eq "merged"} {
    set_input_delay {*}$core_outside -max $core_test_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0               [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous to both clocks. Each path from them is
# bounded by one period of the clock that captures it, and has no hold check,
# because release is timed by the reset synchronizers (or, in shift mode, by
# the tester, which holds the reset still while it shifts).
set_max_delay $core_period     -ignore_clock_latency -from [get_ports rst_n]     -to [get_clocks clk]
set_max_delay $register_period -ignore_clock_latency -from [get_ports rst_n]     -to [get_clocks reg_clk]
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. The request and acknowledge levels cross
# through two-flop synchronizers, and the held address, data and read data are
# only sampled after the synchronized level says they are stable. Each path
# is bounded by one period of the capturing clock and has no hold check.
set_max_delay $core_period     -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $register_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
