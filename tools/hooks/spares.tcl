# ============================================================================
# spares.tcl: layout tool settings of the spare cell stage
# ============================================================================

# Nothing judged at the end of this stage: the spare cells stand on their
# cluster points, and cells are legalized by the placement stage.
check_run
