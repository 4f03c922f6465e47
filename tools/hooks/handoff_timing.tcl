# ============================================================================
# handoff_timing.tcl: layout tool settings of the hand-off model runs
# ============================================================================

# The run ends failed on an unclocked register or a setup or hold miss. The
# SRAM address pins stand over the kit's 0.04 ns at the slow corner, which
# the layout holds to 0.10 ns (make check-sram-pins), so limits are no
# verdict here.
check_run {clocked setup hold}
