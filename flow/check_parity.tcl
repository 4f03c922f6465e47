# ============================================================================
# check_parity.tcl: clock parity of a clock tree database
# ============================================================================

# PARITY_DB names the database. The check stops the run with an error when
# a clock pin sees an odd number of inversions.

source flow/clock_parity.tcl
read_db $::env(PARITY_DB)
check_clock_parity {clk reg_clk}
