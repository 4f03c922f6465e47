# ============================================================================
# report_clock.tcl: layout tool settings of the clock report runs
# ============================================================================

# The run ends failed on an unclocked register. The SRAM address pins stand
# over the kit's 0.04 ns on the sign-off's parasitics (make check-sram-pins),
# and slack is not the report's verdict.
check_run {clocked}
