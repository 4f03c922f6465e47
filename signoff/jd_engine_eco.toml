# ============================================================================
# jd_engine_eco.toml: sign-off configuration of release 1.3
# ============================================================================

include = "signoff/jd_engine.limits.toml"
design  = "eco/jd_engine_eco.json"

# One on views graded elsewhere names their folder, e.g. -D grade=build/other.
[vars]
layout = "6_final"
grade  = "build/grade"

# The synthesized netlist is that of the patched RTL, the reference of the
# equivalence check. It is not laid out.
[files]
synth = "build/jd_engine_eco/1_synth.v"
def   = "build/jd_engine_eco/$layout.def"
gds   = "build/jd_engine_eco/$layout.gds"

# ---------------------------------------------------------------------------
# Release 1.2 held
# ---------------------------------------------------------------------------

[frozen]
start  = "build/jd_engine/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["met4", "via4", "met5"]
reason = "release 1.3 changes release 1.2 in met1 to met3 and their vias alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets that the change's logic touches (specification, section 9.8.3)
[[goal]]
figure = "nets_rerouted"
max    = 23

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

# The run-time view is the kit's, graded for long life, with the kit's pin
# limits kept (flow/grade.tcl writes it). The run-time abstract adds the gate
# area of each input pin, which the kit's leaves out, so that the router sees
# the antenna rule on nets into it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lib  = "$grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
lef  = "$grade/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SRAM pins under the kit's 0.04 ns
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit limits the SRAM address and mask pins to 0.04 ns, the end of the macro's table, which no sky130 HD cell meets at the slow corner. The design holds the address pins to 0.10 ns and ties the mask pins high, and flow/report_sram_pins.tcl (make check-sram-pins) checks both on the routed layout at the slow corner"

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

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The chip's grid feeds the block only at the ends of the met5 straps on the
# west and east edges (1 um inside the die), one point at each end of each
# strap of the grid that flow/power.tcl lays on the fixed outline.
[power]
sources.VDD = [
  ["met5", 1.0, 36.72], ["met5", 3394.26, 36.72],
  ["met5", 1.0, 753.34], ["met5", 3394.26, 753.34],
  ["met5", 1.0, 791.90], ["met5", 3394.26, 791.90],
  ["met5", 1.0, 846.30], ["met5", 3394.26, 846.30],
  ["met5", 1.0, 900.70], ["met5", 3394.26, 900.70],
  ["met5", 1.0, 1009.50], ["met5", 3394.26, 1009.50],
  ["met5", 1.0, 1063.90], ["met5", 3394.26, 1063.90],
  ["met5", 1.0, 1118.30], ["met5", 3394.26, 1118.30],
  ["met5", 1.0, 1172.70], ["met5", 3394.26, 1172.70],
  ["met5", 1.0, 1281.50], ["met5", 3394.26, 1281.50],
  ["met5", 1.0, 1335.90], ["met5", 3394.26, 1335.90],
  ["met5", 1.0, 1390.30], ["met5", 3394.26, 1390.30],
  ["met5", 1.0, 1499.10], ["met5", 3394.26, 1499.10],
  ["met5", 1.0, 1553.50], ["met5", 3394.26, 1553.50],
  ["met5", 1.0, 1607.90], ["met5", 3394.26, 1607.90],
  ["met5", 1.0, 1681.06], ["met5", 3394.26, 1681.06],
  ["met5", 1.0, 2370.48], ["met5", 3394.26, 2370.48],
]
sources.VSS = [
  ["met5", 1.0, 63.92], ["met5", 3394.26, 63.92],
  ["met5", 1.0, 92.96], ["met5", 3394.26, 92.96],
  ["met5", 1.0, 819.10], ["met5", 3394.26, 819.10],
  ["met5", 1.0, 873.50], ["met5", 3394.26, 873.50],
  ["met5", 1.0, 927.90], ["met5", 3394.26, 927.90],
  ["met5", 1.0, 1036.70], ["met5", 3394.26, 1036.70],
  ["met5", 1.0, 1091.10], ["met5", 3394.26, 1091.10],
  ["met5", 1.0, 1145.50], ["met5", 3394.26, 1145.50],
  ["met5", 1.0, 1199.90], ["met5", 3394.26, 1199.90],
  ["met5", 1.0, 1308.70], ["met5", 3394.26, 1308.70],
  ["met5", 1.0, 1363.10], ["met5", 3394.26, 1363.10],
  ["met5", 1.0, 1417.50], ["met5", 3394.26, 1417.50],
  ["met5", 1.0, 1526.30], ["met5", 3394.26, 1526.30],
  ["met5", 1.0, 1580.70], ["met5", 3394.26, 1580.70],
  ["met5", 1.0, 1635.10], ["met5", 3394.26, 1635.10],
  ["met5", 1.0, 2341.44], ["met5", 3394.26, 2341.44],
  ["met5", 1.0, 2397.68], ["met5", 3394.26, 2397.68],
]
