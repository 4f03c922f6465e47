# ============================================================================
# report_common_clock.tcl: layout tool settings of the common clock runs
# ============================================================================

# The run ends failed on an unclocked register. Slack and limits are figures
# of other checks here.
check_run {clocked}
