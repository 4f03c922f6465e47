# ============================================================================
# report_place.tcl: layout tool settings of the placed timing report
# ============================================================================

# The run ends failed on an unclocked register or an untimed endpoint;
# slack is a figure of the report here, not a verdict.
check_run {clocked timed}
