# ============================================================================
# jd_engine.toml: sign-off configuration of jd_engine
# ============================================================================

include = "signoff/jd_engine.limits.toml"
design  = "design.json"

# A run of some checks on an earlier stage names it, e.g. -D layout=3_place.
[vars]
layout = "6_final"

[files]
synth = "build/jd_engine/1_synth.v"
def   = "build/jd_engine/$layout.def"
gds   = "build/jd_engine/$layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jd_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jd_engine.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The run-time view holds the address pins to 0.10 ns in place of the kit's
# 0.04 ns, which no cell meets (flow/grade.tcl writes it).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lib  = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "both resets assert asynchronously and release through their own two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_reg_port*req_to_core_q*"]
reason = "the request level from reg_clk enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_registers*ack_q*"]
reason = "the acknowledge level from clk enters the register port through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*u_reg_port*hold_*_q*"]
reason = "address, write enable and write data are held from the request until the acknowledge, and the core samples them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["*u_registers*rdata_q*"]
reason = "the core's read data is loaded before its acknowledge rises and is held until the request falls, and the register port samples it only on the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops and the nine chains are stitched after placement, so the RTL leaves scan_in unread and scan_out tied low"
