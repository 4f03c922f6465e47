# ============================================================================
# jd_engine.limits.toml: the specification's sign-off limits
# ============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 72000                      # ceiling, twice the 36,000-cell estimate

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# ---------------------------------------------------------------------------
# Power, drop and layers
# ---------------------------------------------------------------------------

[limits]
ir_drop_pct = 2                    # per rail

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[routing]
top_layer        = "met5"
top_supply_layer = "met5"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[timing]
max_slew_ns = 0.8                  # long-life grade, data nets

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "reg_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.6]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name      = "che_*"
modes     = ["func"]
input_ns  = [0.0, 5.8]

[[timing.port]]
name      = "slot_*"
modes     = ["func"]
input_ns  = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name      = "sym_*"
modes     = ["func"]
input_ns  = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_slot_cycles"       # strobe to last symbol, fully loaded slot
max    = 125000

# Every run that prints a slot's length, restarts at the 32-bit rail included
[[goal]]
figure = "bench_max_slot_cycles"
max    = 125000

# ---------------------------------------------------------------------------
# Power at the workload, from release 1.4
# ---------------------------------------------------------------------------

# Release 1.2 drew 170.2 mW with every SRAM port and enable flop clocked in every cycle
[[goal]]
figure = "power_mw"
max    = 130

# ---------------------------------------------------------------------------
# Outline, fixed at the RTL freeze
# ---------------------------------------------------------------------------

# 46% utilization of the frozen netlist at 1.4:1: die 3,395.26 x 2,434.40 um
[[goal]]
figure = "die_area_um2"
max    = 8265500
