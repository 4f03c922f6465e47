# ============================================================================
# synth.tcl: gatesyn script for jd_engine
# ============================================================================

# Every input comes from the make include (tools/tools.mk) through the
# environment, so this script names no file of the project itself.

# ----------------------------------------------------------------------------
# Libraries and technology
# ----------------------------------------------------------------------------

set_thread_count $env(FLOW_THREADS)

# The first library sets the time unit, so the standard cells come first
# and the SRAM view last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $env(DONT_USE_CELLS)

# Each constant output gets a tie cell of its own, so that the scan outputs
# can leave theirs when the chains are stitched.
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $env(DESIGN_TOP)]
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -unit_per_file {*}$rtl_options $env(SYNTH_FILES)

# Registers keep the names and polarity of the RTL, also constant and equal
# ones, so that the register-by-register checks of sign-off can pair them.
set_reset_inputs {rst_n reg_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
foreach sdc $env(SYNTH_SDC) {
  read_sdc -read_dir $env(SDC_HELPER_DIR) $sdc
}

# Instantiated clock gates stay, also one whose enable turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $clock_gates] == 0} {
  error "no instantiated clock gate found"
}
set_dont_touch $clock_gates

# Register clock gates: a group of at least one gated leaf's load (16 flops
# at 0.040 pF) gets a gate, with scan_en on its test enable, and registers
# behind a gate of the RTL get none, so that no register passes two gates.
# Groups whose enable synthesis judges late keep their multiplexer (SEQ-011).
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 16 -not_behind_gates

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

file mkdir $env(SYNTH_REPORTS)
synthesize -stages $env(SYNTH_STAGES)

report_results                     > $env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage                  > $env(SYNTH_REPORTS)/synth_cells.txt
report_estimate -path_count 4      > $env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20       > $env(SYNTH_REPORTS)/synth_paths.txt
write_register_record -flat          $env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist -flat                  $env(SYNTH_NETLIST)
