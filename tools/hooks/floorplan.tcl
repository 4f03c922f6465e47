# ============================================================================
# floorplan.tcl: layout tool settings of the floorplan stage
# ============================================================================

# Nothing judged at the end of this stage: cells are not yet legal.
check_run
