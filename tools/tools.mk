# ============================================================================
# tools.mk: tool commands behind the make targets
# ============================================================================

# The Makefile speaks of synthesis, layout and equivalence. This include
# binds each step to the tool that runs it (README.rst beside it).

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The synthesis script takes its inputs from the environment (FLOW_THREADS,
# SYNTH_LIBS, SYNTH_LEFS, SYNTH_FILES, SYNTH_SDC, SYNTH_PARAMETERS, ...).
RUN_SYNTH = gatesyn tools/synth.tcl

# Reference of the RTL for the equivalence check, scan outputs removed
# because the RTL ties them low and the layout stitches them.
RUN_REFERENCE = gatesyn ref --top $(DESIGN) --lib $(LIB_SLOW) --lib $(SRAM_LIB) \
                --remove-port scan_out $(foreach p,$(SYNTH_PARAMETERS),-G $(p))

# Synthesis, then the reference from the same sources, so that the two
# always stand for the same RTL.
define synthesize
	@mkdir -p $(LOGS) $(REPORTS)
	$(RUN_SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -n 30 $(LOGS)/1_synth.log; exit 1; }
	$(RUN_REFERENCE) -o $(BUILD)/1_reference.v --findings $(REPORTS)/reference_findings.txt \
	  $(RTL_FILES) > $(LOGS)/1_reference.log 2>&1 || { tail -n 30 $(LOGS)/1_reference.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Batch run of one flow script. --no-guess stops the run at a constraint
# that matches nothing or a value that would be dropped or guessed. The
# SRAM's Liberty names a default_connection_class that the reader passes by
# (STA-9790), which changes no timing.
RUN_LAYOUT = laypnr --no-guess --allow STA-9790 -exit

# The timing model leaves out path exceptions with -through or -to and says
# so (LPN-0006). At the ports this drops the bounds on rst_n and reg_rst_n,
# whose recovery and removal the model writer then gives as ordinary setup
# and hold arcs; flow/handoff_timing.tcl names them recovery and removal.
RUN_LAYOUT_MODEL = laypnr --no-guess --allow STA-9790,LPN-0006 -exit

# The read-back of the hand-off views fails each view that cannot be read
# and goes on to the next. --no-guess would stop the run at the first, and
# at the fillers and taps of the netlist with supplies, which have no
# Liberty view (ORD-2011).
RUN_LAYOUT_READ = laypnr -exit

# Layout hooks: settings of the layout tool's own, sourced by the flow
# scripts where they exist (LAYOUT_HOOKS names the folder).
LAYOUT_HOOKS = tools/hooks

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so each job runs in the real build folder with its inputs one level down.
# The reference holds x where the RTL reads a table past its end or reads a
# register that nothing drives (its findings list them), so an x of the RTL
# may stand for any value (golden_x: dont_care).
EQUIV_DIR = $(realpath $(BUILD))/equiv

define equiv_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, reg_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 1800
threads: $(THREADS)
report_json: 'report.json'
log_file: 'equiv.log'
endef
export equiv_job

# Scan outputs come off the placed netlist, as they are off the reference.
$(BUILD)/equiv/in/netlist.v: $(BUILD)/3_place.odb tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	EQUIV_NETLIST=$@ $(RUN_LAYOUT) tools/equiv_netlist.tcl > $(LOGS)/equiv_netlist.log 2>&1 || \
	  { tail -n 20 $(LOGS)/equiv_netlist.log; exit 1; }

equiv: $(BUILD)/equiv/in/netlist.v $(BUILD)/1_synth.v
	rm -rf $(BUILD)/equiv/in/stages
	cp $(BUILD)/1_reference.v $(BUILD)/equiv/in/reference.v
	cp $(BUILD)/1_reference.v.boxes $(BUILD)/equiv/in/reference.v.boxes
	cp -r $(BUILD)/synth_stages $(BUILD)/equiv/in/stages
	cp $(LIB_SLOW) $(BUILD)/equiv/in/cells.lib
	cp $(SRAM_LIB) $(BUILD)/equiv/in/sram.lib
	echo "$$equiv_job" > $(BUILD)/equiv/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------

# Scan shift through every chain, and reset from all-x in the functional
# mode, both in the four-state simulator with the kit's cell models.
RUN_SCAN_SHIFT = tools/scan_shift.sh -j $(SIM_THREADS)
RUN_RESET_SIM  = tools/reset_four_state.sh -j $(SIM_THREADS)

# ----------------------------------------------------------------------------
# Cycle tables
# ----------------------------------------------------------------------------

# Bench runs of the cycle tables, one thread each. The generator adds the
# source list (-f) and the plusargs, and keeps the compiled bench in a cache
# that the later runs share.
RUN_CYCLE_SIM = poppy sim --threads 1 --build-threads 1 --seed 1 --stop-after-errors 50 \
                --top jd_engine_tb --timescale 1ns/1ps --cache $(CYCLE_TABLES)/cache
