# ============================================================================
# scan_stitch.tcl: layout tool settings of the scan_stitch stage
# ============================================================================

# Nothing judged at the end of this stage: cells are not yet legal.
check_run
