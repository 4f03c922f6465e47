# ============================================================================
# scan_swap.tcl: layout tool settings of the scan_swap stage
# ============================================================================

# Nothing judged at the end of this stage: cells are not yet legal.
check_run
