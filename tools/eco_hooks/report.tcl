# ============================================================================
# report.tcl: layout tool settings of the change's timing report
# ============================================================================

# Two corners are loaded (STA-1556, as at the tree); the run ends failed
# unless every register is clocked.
check_run -allow STA-1556 {clocked}
