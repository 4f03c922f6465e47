# ============================================================================
# global.tcl: layout tool settings of the global stage
# ============================================================================

# Nothing judged at the end of this stage: cells are not yet legal.
check_run
