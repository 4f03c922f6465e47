# ============================================================================
# Makefile: build, checks and hand-off of jd_engine
# ============================================================================

DESIGN  := jd_engine
BUILD   := build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs
HANDOFF := $(BUILD)/handoff
THREADS := 8
SIM_THREADS := 4

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts groute route gds clock-report check-sram-pins check-trunks common-clock signoff scan-shift reset-sim drop picture equiv check-floorplan \
        check-floorplan-fails check-grade bench early ci clean handoff check-handoff \
        check-handoff-fails check-trunks-fails handoff-compare cycle-tables check-cycle-tables \
        clock-budget clock-budget-fails FORCE

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

# design.json lists the RTL in dependency order.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES := constraints/jd_engine.sdc

SYNTH_PARAMETERS :=

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM := $(FLOW_HOME)/platforms/sky130hd

TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

# Run-time copies of the kit's views, graded for long life. Synthesis and
# layout read the SRAM through their own copies, which hold the address and
# mask pins to 0.10 ns in place of the kit's 0.04 ns. Sign-off reads the
# graded view with the kit's limits.
GRADE    := build/grade
LIB_SLOW := $(GRADE)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYP  := $(GRADE)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(GRADE)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LIB         := $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_flow.lib
SRAM_LIB_FAST    := $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_flow_fast.lib
SRAM_LIB_SIGNOFF := $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
GRADE_LIBS := $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) $(SRAM_LIB) $(SRAM_LIB_FAST) $(SRAM_LIB_SIGNOFF) \
              $(SRAM_LEF)

# Probe cells carry metal on every layer, and the low-power cells need
# supplies that this block does not have.
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                  sky130_fd_sc_hd__lpflow_*

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of an input changes, not its
# date: each stamp holds the hashes of the stage's inputs and settings, and
# is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Environment of the tool scripts
# ----------------------------------------------------------------------------

export FLOW_THREADS     = $(THREADS)
export DESIGN_TOP       = $(DESIGN)
export RESULTS          = $(BUILD)
export REPORTS
export LOGS
export TECH_LEF
export CELL_LEF
export SRAM_LEF
export LIB_SLOW
export LIB_TYP
export LIB_FAST
export SRAM_LIB
export SRAM_LIB_FAST
export SRAM_LIB_SIGNOFF
export SDC_FILES
export LAYOUT_HOOKS
export PLATFORM
export DONT_USE_CELLS
export SYNTH_FILES      = $(RTL_FILES)
export SYNTH_LIBS       = $(LIB_SLOW) $(SRAM_LIB)
export SYNTH_LEFS       = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
export SYNTH_SDC        = $(SDC_FILES)
export SYNTH_PARAMETERS
export SYNTH_NETLIST    = $(BUILD)/1_synth.v
export SYNTH_STAGES     = $(BUILD)/synth_stages
export SYNTH_REPORTS    = $(REPORTS)
export SDC_HELPER_DIR   = /opt/signoff

# ----------------------------------------------------------------------------
# Graded Liberty
# ----------------------------------------------------------------------------

$(GRADE)/grade.stamp: flow/grade.tcl FORCE
	$(call stamp,$(PDK_ROOT))

$(GRADE_LIBS) &: $(GRADE)/grade.stamp
	tclsh flow/grade.tcl $(GRADE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.stamp: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl \
                        $(LIB_SLOW) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$(SYNTH_PARAMETERS) $(DONT_USE_CELLS) $(THREADS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL"; exit 1; }
	$(synthesize)
	@grep -h "^cells\|^area\|^worst" $(REPORTS)/synth_results.txt

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------

FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/rc.tcl \
               $(wildcard $(LAYOUT_HOOKS)/*.tcl) $(SDC_FILES) $(GRADE_LIBS)

# One batch run of a flow script, its log kept by stage.
define layout
	@mkdir -p $(LOGS) $(REPORTS)
	$(RUN_LAYOUT) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -n 40 $(LOGS)/$(2).log; exit 1; }
endef

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	$(call layout,floorplan,2_1_floorplan)

$(BUILD)/2_2_scan.stamp: $(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.stamp
	$(call layout,scan_swap,2_2_scan)

$(BUILD)/2_floorplan.stamp: $(BUILD)/2_2_scan.odb flow/power.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call layout,power,2_3_power)

# ----------------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------------

place: $(BUILD)/3_place.odb

$(BUILD)/3_1_global.stamp: $(BUILD)/2_floorplan.odb flow/global.tcl flow/ports.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/3_1_global.odb: $(BUILD)/3_1_global.stamp
	$(call layout,global,3_1_global)

$(BUILD)/3_2_stitch.stamp: $(BUILD)/3_1_global.odb flow/scan_stitch.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/3_2_stitch.odb: $(BUILD)/3_2_stitch.stamp
	$(call layout,scan_stitch,3_2_stitch)

$(BUILD)/3_place.stamp: $(BUILD)/3_2_stitch.odb flow/place.tcl flow/report_place.tcl flow/ports.tcl \
                        $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(BUILD)/3_place.stamp
	$(call layout,place,3_3_place)
	$(call layout,report_place,3_4_report)
	@cat $(REPORTS)/3_place_timing.txt
	@head -n 2 $(REPORTS)/3_place_sram_slews.txt
	@head -n 3 $(REPORTS)/3_place_ports.txt

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.stamp: $(BUILD)/3_place.odb flow/cts.tcl flow/clock_parity.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(call layout,cts,4_1_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

groute: $(BUILD)/5_1_groute.odb
route: $(BUILD)/6_final.odb

$(BUILD)/5_1_groute.stamp: $(BUILD)/4_cts.odb flow/groute.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/5_1_groute.odb: $(BUILD)/5_1_groute.stamp
	$(call layout,groute,5_1_groute)

$(BUILD)/6_final.stamp: $(BUILD)/5_1_groute.odb flow/droute.tcl flow/widen_tapers.tcl flow/eco_trunks.tcl flow/report_trunks.py $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/6_final.stamp
	$(call layout,droute,5_2_droute)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PYTHON_EXE ?= /opt/eda/bin/python
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

gds: $(BUILD)/6_final.gds

# The cells' and SRAM's layouts replace their abstracts (KLayout).
$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py $(SRAM_LEF)
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM)/sky130hd.lyt \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(abspath $(SRAM_LEF)) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --output $@ > $(LOGS)/6_gds.log 2>&1 || \
	  { tail -n 20 $(LOGS)/6_gds.log; exit 1; }
	@tail -n 1 $(LOGS)/6_gds.log

# ----------------------------------------------------------------------------
# Power estimate and static drop
# ----------------------------------------------------------------------------

drop: $(REPORTS)/3_place_ir.txt

$(REPORTS)/3_place_ir.txt: $(BUILD)/3_place.odb flow/report_power.tcl $(FLOW_COMMON)
	$(call layout,report_power,3_5_power)
	@cat $@

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# Holds the placed design to the floorplan and scan targets of the
# specification.
check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb CHECK_REPORT=$(REPORTS)/check_floorplan.txt \
	  $(RUN_LAYOUT) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || \
	  { cat $(REPORTS)/check_floorplan.txt; tail -n 5 $(LOGS)/check_floorplan.log; exit 1; }
	@cat $(REPORTS)/check_floorplan.txt

# The same check on a copy spoiled on purpose must fail, on exactly these
# rules: a macro turned the wrong way (macro_place, port0_edges), a macro
# flush with the core edge and over the cells of the edge channel
# (macro_place, edge_channels, halos), a pin on the wrong edge (pin_sides),
# a broken chain (scan_chains), a port register moved off its pin
# (port_registers), and supply straps on a channel corridor and on the
# band's middle trunk row (trunk_corridors).
FLOORPLAN_SPOILED_RULES := macro_place edge_channels port0_edges halos pin_sides trunk_corridors \
                           port_registers scan_chains

check-floorplan-fails: $(BUILD)/3_place.odb
	$(RUN_LAYOUT) flow/spoil_floorplan.tcl > $(LOGS)/spoil_floorplan.log 2>&1 || \
	  { tail -n 20 $(LOGS)/spoil_floorplan.log; exit 1; }
	@if CHECK_DB=$(BUILD)/spoiled.odb CHECK_REPORT=$(REPORTS)/check_floorplan_spoiled.txt \
	     $(RUN_LAYOUT) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_spoiled.log 2>&1; then \
	  echo "check-floorplan passed a spoiled floorplan"; exit 1; \
	fi
	@grep "^FAIL" $(REPORTS)/check_floorplan_spoiled.txt
	@for rule in $(FLOORPLAN_SPOILED_RULES); do \
	  grep -q "^FAIL $$rule " $(REPORTS)/check_floorplan_spoiled.txt || \
	    { echo "check-floorplan missed the fault behind $$rule"; exit 1; }; \
	done
	@test $$(grep -c "^FAIL" $(REPORTS)/check_floorplan_spoiled.txt) -eq $(words $(FLOORPLAN_SPOILED_RULES)) || \
	  { echo "check-floorplan failed rules beyond the spoiled ones"; exit 1; }
	@grep -q "^FAIL trunk_corridors .*north channel 3 at x [0-9.]*: VDD met4" $(REPORTS)/check_floorplan_spoiled.txt && \
	 grep -q "^FAIL trunk_corridors .*band row 2/4 at y [0-9.]*: VSS met5" $(REPORTS)/check_floorplan_spoiled.txt || \
	  { echo "check-floorplan did not name both spoiled straps"; exit 1; }
	@echo "check-floorplan fails the spoiled floorplan, as it must"

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------

# NETLIST picks the netlist, the routed one by default. The targets do not
# depend on it, so that a simulation never starts a layout run; a missing
# netlist fails the target.
NETLIST ?= $(BUILD)/6_final.v

scan-shift:
	$(RUN_SCAN_SHIFT) -o build/scan_shift $(NETLIST)

reset-sim:
	$(RUN_RESET_SIM) -o build/reset_sim $(NETLIST)

# ----------------------------------------------------------------------------
# Cycle tables of the model
# ----------------------------------------------------------------------------

# The pivot unit's counts, measured in bench runs of sweep slots written into
# the build folder. The check fails on any difference from the committed
# module, its RTL commit included.
CYCLE_TABLES := build/cycle_tables

cycle-tables:
	python3 model/gen_cycle_tables.py --simulator "$(RUN_CYCLE_SIM)" --work $(CYCLE_TABLES) \
	  -j $(SIM_THREADS)

check-cycle-tables: cycle-tables
	diff -u model/jd_cycles_tables.py $(CYCLE_TABLES)/jd_cycles_tables.py

# ----------------------------------------------------------------------------
# Long-life grade in the constraints as read
# ----------------------------------------------------------------------------

check-grade: $(BUILD)/1_synth.v $(GRADE_LIBS)
	NETLIST=$(BUILD)/1_synth.v sta -no_init -exit constraints/check_grade.tcl

# ----------------------------------------------------------------------------
# Picture of the placement
# ----------------------------------------------------------------------------

picture: runs/jd_engine_place.png runs/jd_engine_place_small.png runs/jd_engine_route.png \
         runs/jd_engine_route_small.png

runs/jd_engine_place.png: $(BUILD)/3_place.def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || \
	  { tail -n 20 $(LOGS)/picture.log; exit 1; }

# The README's copy, scaled down (ImageMagick, Debian package imagemagick).
runs/jd_engine_place_small.png: runs/jd_engine_place.png
	convert $< -resize 560x -strip $@

runs/jd_engine_route.png: $(BUILD)/6_final.def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_route.log 2>&1 || \
	  { tail -n 20 $(LOGS)/picture_route.log; exit 1; }

runs/jd_engine_route_small.png: runs/jd_engine_route.png
	convert $< -resize 560x -strip $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8

early: $(BUILD)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def

# ----------------------------------------------------------------------------
# Clock tree budgets
# ----------------------------------------------------------------------------

# The specification's clock budgets, read from the slow and typical tables
CLOCK_BUDGET_INPUTS := --typical $(LIB_TYP) --sram $(SRAM_LIB) --sdc $(SDC_FILES) --lef $(TECH_LEF)

clock-budget: doc/gen_clock_budget.py $(LIB_SLOW) $(LIB_TYP) $(SRAM_LIB)
	python3 doc/gen_clock_budget.py --slow $(LIB_SLOW) $(CLOCK_BUDGET_INPUTS) --out doc/clock_budget.rst

# Copies of the slow tables without clkinv_16, without the CLK pin of
# sdlclkp_4 and without the fall transition of clkinv_16 must each stop
# the generator.
CUT_LIBS := build/clock_budget_fails

clock-budget-fails: doc/gen_clock_budget.py $(LIB_SLOW) $(LIB_TYP) $(SRAM_LIB)
	@mkdir -p $(CUT_LIBS)
	awk '/^    cell \("sky130_fd_sc_hd__clkinv_16"\)/ {skip = 1; next} \
	     skip && /^    cell \(/ {skip = 0} !skip {print}' $(LIB_SLOW) > $(CUT_LIBS)/no_cell.lib
	sed '/^    cell ("sky130_fd_sc_hd__sdlclkp_4")/,/^    cell (/ s/pin ("CLK")/pin ("CLK_CUT")/' \
	  $(LIB_SLOW) > $(CUT_LIBS)/no_pin.lib
	sed '/^    cell ("sky130_fd_sc_hd__clkinv_16")/,/^    cell (/ s/fall_transition (/fall_transition_cut (/' \
	  $(LIB_SLOW) > $(CUT_LIBS)/no_table.lib
	@for cut in no_cell:"no cell sky130_fd_sc_hd__clkinv_16" no_pin:"sdlclkp_4 has no pin CLK" \
	            no_table:"clkinv_16 A to Y has no fall_transition table"; do \
	  lib=$${cut%%:*}; message=$${cut#*:}; \
	  if python3 doc/gen_clock_budget.py --slow $(CUT_LIBS)/$$lib.lib $(CLOCK_BUDGET_INPUTS) \
	       > $(CUT_LIBS)/$$lib.rst 2> $(CUT_LIBS)/$$lib.err; then \
	    echo "gen_clock_budget passed $$lib.lib"; exit 1; \
	  fi; \
	  cat $(CUT_LIBS)/$$lib.err; \
	  grep -q "$$message" $(CUT_LIBS)/$$lib.err || { echo "gen_clock_budget missed the fault of $$lib.lib"; exit 1; }; \
	done
	@echo "gen_clock_budget stops on each cut copy, as it must"

# ----------------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------------

# Insertion delay, skew and clock transitions on sign-off's parasitics (the
# hand-off SPEF of the max and nom RC corners), against the specification's
# limits, with the same figures on the layout tool's own extraction beside
# them. Each corner is timed in a session of its own.
CLOCK_CORNERS := slow typ
CLOCK_FIGURES := $(foreach corner,$(CLOCK_CORNERS),$(REPORTS)/6_final_clock_$(corner).txt)

clock-report: $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN)_rc_max.spef $(HANDOFF)/$(DESIGN)_rc_nom.spef
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(CLOCK_FIGURES) $(REPORTS)/6_final_clock.txt
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_STAGE=6_final HANDOFF_CORNER=$$corner $(RUN_LAYOUT) flow/report_clock.tcl \
	    > $(LOGS)/6_clock_$$corner.log 2>&1 || \
	  { tail -n 5 $(LOGS)/6_clock_$$corner.log; \
	    echo "clock: FAIL (the $$corner session ended failed, $(LOGS)/6_clock_$$corner.log)" \
	      >> $(REPORTS)/6_final_clock_$$corner.txt; }; \
	done
	@tclsh flow/clock_verdict.tcl $(REPORTS)/6_final_clock.txt $(CLOCK_FIGURES); \
	  status=$$?; cat $(REPORTS)/6_final_clock.txt; exit $$status

# Common clock point of the worst setup paths at ss and hold paths at ff on
# sign-off's parasitics, by level of the tree, each check timed in a session
# of its own. The report is a record, without a verdict of its own.
COMMON_CLOCK_CHECKS := setup:slow hold:fast

common-clock: $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN)_rc_max.spef $(HANDOFF)/$(DESIGN)_rc_min.spef
	@mkdir -p $(LOGS) $(REPORTS)
	@failed=0; \
	for pair in $(COMMON_CLOCK_CHECKS); do \
	  check=$${pair%%:*}; corner=$${pair#*:}; report=$(REPORTS)/6_final_common_clock_$$check.txt; \
	  rm -f $$report; \
	  COMMON_CLOCK_CHECK=$$check HANDOFF_CORNER=$$corner $(RUN_LAYOUT) flow/report_common_clock.tcl \
	    > $(LOGS)/6_common_clock_$$check.log 2>&1 || { tail -n 5 $(LOGS)/6_common_clock_$$check.log; failed=1; }; \
	  test -f $$report && cat $$report; \
	  tail -n 1 $$report 2>/dev/null | grep -q "^common clock: " || \
	    echo "common clock: FAIL ($$check at $$corner ended without a report, $(LOGS)/6_common_clock_$$check.log)"; \
	  tail -n 1 $$report 2>/dev/null | grep -q "^common clock: done" || failed=1; \
	done; \
	test $$failed -eq 0

# Routed transitions at the slow corner on the SRAM pins that the kit limits
# to 0.04 ns, against the 0.10 ns that the layout holds them to
check-sram-pins: $(BUILD)/6_final.odb $(SRAM_LIB_SIGNOFF)
	@mkdir -p $(LOGS) $(REPORTS)
	SRAM_PINS_STAGE=6_final $(RUN_LAYOUT) flow/report_sram_pins.tcl > $(LOGS)/6_sram_pins.log 2>&1 || \
	  { cat $(REPORTS)/6_final_sram_pins.txt; tail -n 5 $(LOGS)/6_sram_pins.log; exit 1; }
	@cat $(REPORTS)/6_final_sram_pins.txt

# Extracted load and transitions of every clock trunk net at the slow corner
TRUNK_LOADS := $(REPORTS)/6_final_trunk_loads.txt

$(TRUNK_LOADS): $(BUILD)/6_final.odb flow/report_trunk_loads.tcl $(FLOW_COMMON)
	$(call layout,report_trunk_loads,6_trunk_loads)

# Every clock trunk net by layer and width, and by load and transition
# against the budgets of its driver
TRUNK_CHECK = python3 flow/report_trunks.py --def $(BUILD)/6_final.def --lef $(TECH_LEF) \
              --liberty $(LIB_SLOW)

check-trunks: $(BUILD)/6_final.def $(TRUNK_LOADS)
	$(TRUNK_CHECK) --loads $(TRUNK_LOADS) \
	  --out $(REPORTS)/6_final_trunks.txt > $(LOGS)/6_trunks.log 2>&1; \
	  status=$$?; sed -n '/^Summary/,/^  leaf nets/p;$$p' $(REPORTS)/6_final_trunks.txt; exit $$status

# The same report on a copy of the loads file with one net's load raised
# just over its budget and another net left out must fail, on exactly these
# two nets: the first adds load to what it failed on the loads file as
# written, the second keeps only its layers and fails on figures, and every
# other net keeps its verdict. Both are taken from the nets that pass on
# load and figures there.
TRUNK_VERDICTS = awk '/^  (clk|reg_clk) / { for (i = 3; i <= NF; i++) if ($$i == "PASS" || $$i == "FAIL") \
                 { print $$2, $$(i - 4), ($$i == "PASS" ? "-" : $$(i + 1)); break } }'
TRUNK_SPOILED := $(REPORTS)/trunks_spoiled

check-trunks-fails: $(BUILD)/6_final.def $(TRUNK_LOADS)
	@rm -rf $(TRUNK_SPOILED)
	@mkdir -p $(TRUNK_SPOILED) $(LOGS)
	@$(TRUNK_CHECK) --loads $(TRUNK_LOADS) --out $(TRUNK_SPOILED)/unspoiled.txt \
	  > $(LOGS)/trunks_unspoiled.log 2>&1; \
	  test $$? -le 1 || { echo "check-trunks does not run on the loads file"; tail -n 3 $(LOGS)/trunks_unspoiled.log; exit 1; }
	@$(TRUNK_VERDICTS) $(TRUNK_SPOILED)/unspoiled.txt > $(TRUNK_SPOILED)/unspoiled_verdicts.txt
	@raised=$$(awk '$$3 !~ /load|figures/ {print $$1; exit}' $(TRUNK_SPOILED)/unspoiled_verdicts.txt); \
	removed=$$(awk '$$3 !~ /load|figures/ && ++count == 2 {print $$1; exit}' $(TRUNK_SPOILED)/unspoiled_verdicts.txt); \
	budget=$$(awk -v net=$$raised '$$1 == net {print $$2}' $(TRUNK_SPOILED)/unspoiled_verdicts.txt); \
	test -n "$$removed" || { echo "check-trunks-fails needs two trunk nets within their load budget"; exit 1; }; \
	awk -v raised=$$raised -v removed=$$removed -v load=$$(awk -v budget=$$budget 'BEGIN {printf "%.4f", budget + 0.001}') \
	  '!/^#/ && $$2 == removed {next} !/^#/ && $$2 == raised {$$6 = load} {print}' \
	  $(TRUNK_LOADS) > $(TRUNK_SPOILED)/loads.txt; \
	echo "raised $$raised to $$(awk -v net=$$raised '$$2 == net {print $$6}' $(TRUNK_SPOILED)/loads.txt) pF (budget $$budget), removed $$removed"; \
	$(TRUNK_CHECK) --loads $(TRUNK_SPOILED)/loads.txt --out $(TRUNK_SPOILED)/spoiled.txt \
	  > $(LOGS)/trunks_spoiled.log 2>&1; \
	status=$$?; \
	test $$status -ne 0 || { echo "check-trunks passed the spoiled loads"; exit 1; }; \
	test $$status -eq 1 || { echo "check-trunks did not run on the spoiled loads"; tail -n 3 $(LOGS)/trunks_spoiled.log; exit 1; }; \
	$(TRUNK_VERDICTS) $(TRUNK_SPOILED)/spoiled.txt > $(TRUNK_SPOILED)/spoiled_verdicts.txt; \
	awk -v raised=$$raised -v removed=$$removed '/^  (clk|reg_clk) / && ($$2 == raised || $$2 == removed)' \
	  $(TRUNK_SPOILED)/spoiled.txt | sed 's/  */ /g'; \
	grep -E "^  (failing|without|figures of)|^trunks:" $(TRUNK_SPOILED)/spoiled.txt; \
	awk -v raised=$$raised -v removed=$$removed ' \
	  function with(list, item, result, count, names, index_) { \
	    count = split(list == "-" ? item : list "," item, names, ","); result = ""; \
	    for (index_ = 1; index_ <= 4; index_++) \
	      for (n = 1; n <= count; n++) \
	        if (names[n] == order[index_]) { result = result (result == "" ? "" : ",") names[n]; break } \
	    return result } \
	  BEGIN {split("layers load slew figures", order, " ")} \
	  NR == FNR {before[$$1] = $$3; next} \
	  $$1 == raised {ok += ($$3 == with(before[$$1], "load")); next} \
	  $$1 == removed {ok += ($$3 == with(before[$$1] ~ /layers/ ? "layers" : "-", "figures")); next} \
	  $$3 != before[$$1] {print "check-trunks changed the verdict of " $$1; bad++} \
	  END {exit !(ok == 2 && !bad)}' \
	  $(TRUNK_SPOILED)/unspoiled_verdicts.txt $(TRUNK_SPOILED)/spoiled_verdicts.txt || \
	  { echo "check-trunks did not fail exactly $$raised on load and $$removed on figures"; exit 1; }
	@echo "check-trunks fails the spoiled loads, as it must"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of the routed block for chip integration, written from
# 6_final.odb and never committed. Each corner is timed in a session of its
# own with only that corner loaded, because with several loaded the fast
# model takes the slow corner's clock-to-output and hides hold at the top.
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
KIT_CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_CORNERS      := max nom min
export HANDOFF
export PDK_ROOT

HANDOFF_LAYOUT := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v
HANDOFF_SPEF   := $(foreach rc,$(RC_CORNERS),$(HANDOFF)/$(DESIGN)_rc_$(rc).spef)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES), \
                    $(foreach corner,$(KIT_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib \
                                                    $(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS  := $(HANDOFF)/$(DESIGN).gds $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_TIMING) \
                  $(HANDOFF)/$(DESIGN)_trunks.txt

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# LEF abstract with the pin openings, netlist without and with supplies
$(HANDOFF_LAYOUT) &: $(BUILD)/6_final.odb flow/handoff_layout.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF) $(LOGS)
	@start=$$(date +%s); \
	$(RUN_LAYOUT) flow/handoff_layout.tcl > $(LOGS)/handoff_layout.log 2>&1 || \
	  { tail -n 40 $(LOGS)/handoff_layout.log; exit 1; }; \
	echo "handoff: abstract and netlists in $$(( $$(date +%s) - start )) s"

# Parasitics of each RC corner, extracted from the routed DEF with the rules
# and contact resistances that sign-off extracts with, since the layout
# tool's own extraction read more capacitance than sign-off's.
RUN_EXTRACT := openroad -no_splash -threads 1 -exit

$(HANDOFF)/$(DESIGN)_rc_%.spef: $(BUILD)/6_final.def flow/handoff_extract.tcl $(SRAM_LEF)
	@mkdir -p $(@D) $(LOGS)
	@start=$$(date +%s); \
	HANDOFF_RC=$* $(RUN_EXTRACT) flow/handoff_extract.tcl > $(LOGS)/handoff_extract_$*.log 2>&1 || \
	  { tail -n 20 $(LOGS)/handoff_extract_$*.log; exit 1; }; \
	echo "handoff: parasitics at $* RC in $$(( $$(date +%s) - start )) s"

# Timing model and constraints of each mode at each corner, the constraints
# as read on the routed design at that corner
$(HANDOFF_TIMING) &: $(BUILD)/6_final.odb $(HANDOFF_SPEF) flow/handoff_corner.tcl flow/handoff_timing.tcl \
                     flow/handoff_sdc.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF) $(LOGS)
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    start=$$(date +%s); \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(RUN_LAYOUT_MODEL) flow/handoff_timing.tcl \
	      > $(LOGS)/handoff_timing_$${mode}_$$corner.log 2>&1 || \
	      { tail -n 40 $(LOGS)/handoff_timing_$${mode}_$$corner.log; exit 1; }; \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(RUN_LAYOUT) flow/handoff_sdc.tcl \
	      > $(LOGS)/handoff_sdc_$${mode}_$$corner.log 2>&1 || \
	      { tail -n 40 $(LOGS)/handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	    echo "handoff: model and constraints of $$mode, $$corner corner, in $$(( $$(date +%s) - start )) s"; \
	  done; \
	done

# The trunk report of check-trunks is copied whatever its verdict, which
# the sign-off target judges. A report older than the routed DEF, the loads
# or its script is made again first.
TRUNK_REPORT := $(REPORTS)/6_final_trunks.txt

$(HANDOFF)/$(DESIGN)_trunks.txt: $(BUILD)/6_final.def $(TRUNK_LOADS) flow/report_trunks.py
	@mkdir -p $(@D) $(LOGS)
	@fresh() { for input in $^; do [ $(TRUNK_REPORT) -nt $$input ] || return 1; done; }; \
	fresh || $(MAKE) --no-print-directory check-trunks > $(LOGS)/handoff_trunks.log 2>&1; \
	fresh || { echo "handoff: no trunk report of the routed DEF"; tail -n 5 $(LOGS)/handoff_trunks.log; exit 1; }
	cp $(TRUNK_REPORT) $@
	@echo "handoff: trunk report, $$(tail -n 1 $@)"

# Each view read back: LEF pins, Liberty pins and netlist ports compared by
# name, direction and bus bit, access to every pin shape, the arcs of each
# model, the SPEF and SDC read onto the netlist
check-handoff: handoff
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	CHECK_HANDOFF=$(HANDOFF) CHECK_VIEWS="$(notdir $(HANDOFF_VIEWS))" \
	  CHECK_REPORT=$(REPORTS)/check_handoff.txt \
	  $(RUN_LAYOUT_READ) flow/check_handoff.tcl > $(LOGS)/check_handoff.log 2>&1 || \
	  { cat $(REPORTS)/check_handoff.txt; tail -n 5 $(LOGS)/check_handoff.log; exit 1; }; \
	cat $(REPORTS)/check_handoff.txt; \
	echo "check-handoff: read back in $$(( $$(date +%s) - start )) s"

# The same check on a spoiled copy of the views must fail, on exactly these
# rules: the LEF without the PIN of sym_valid (lef_pins), with sym_ready
# under an obstruction (lef_pin_access) and with an obstruction rectangle
# of met2 left out (lef_obstructions), the typical functional model cut
# short (read_liberty) and its constraints left out (views_present), the
# fast functional model with its recovery arcs given as setup
# (liberty_resets) and the fast shift model with the setup arcs of scan_en
# given as non-sequential (liberty_scan). A model whose constraints are
# missing fails its arcs as well, so the constraints left out are those of
# the unread model.
HANDOFF_SPOILED := $(BUILD)/handoff_spoiled
SPOILED_RULES   := views_present read_liberty lef_pins lef_pin_access lef_obstructions liberty_resets \
                   liberty_scan

check-handoff-fails: handoff flow/spoil_handoff.tcl
	rm -rf $(HANDOFF_SPOILED)
	mkdir -p $(HANDOFF_SPOILED) $(LOGS) $(REPORTS)
	for view in $(notdir $(HANDOFF_VIEWS)); do \
	  ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_SPOILED)/$$view; \
	done
	rm $(HANDOFF_SPOILED)/$(DESIGN).lef $(HANDOFF_SPOILED)/$(DESIGN)_func_tt_025C_1v80.lib \
	   $(HANDOFF_SPOILED)/$(DESIGN)_func_ff_n40C_1v95.lib $(HANDOFF_SPOILED)/$(DESIGN)_shift_ff_n40C_1v95.lib \
	   $(HANDOFF_SPOILED)/$(DESIGN)_func_tt_025C_1v80.sdc
	tclsh flow/spoil_handoff.tcl $(HANDOFF)/$(DESIGN).lef $(HANDOFF_SPOILED)/$(DESIGN).lef
	head -c 100000 $(HANDOFF)/$(DESIGN)_func_tt_025C_1v80.lib > $(HANDOFF_SPOILED)/$(DESIGN)_func_tt_025C_1v80.lib
	sed 's/timing_type : recovery_/timing_type : setup_/' $(HANDOFF)/$(DESIGN)_func_ff_n40C_1v95.lib \
	  > $(HANDOFF_SPOILED)/$(DESIGN)_func_ff_n40C_1v95.lib
	sed '/pin("scan_en")/,/^    }$$/ s/timing_type : setup_/timing_type : non_seq_setup_/' \
	  $(HANDOFF)/$(DESIGN)_shift_ff_n40C_1v95.lib > $(HANDOFF_SPOILED)/$(DESIGN)_shift_ff_n40C_1v95.lib
	@if CHECK_HANDOFF=$(HANDOFF_SPOILED) CHECK_VIEWS="$(notdir $(HANDOFF_VIEWS))" \
	     CHECK_REPORT=$(REPORTS)/check_handoff_spoiled.txt \
	     $(RUN_LAYOUT_READ) flow/check_handoff.tcl > $(LOGS)/check_handoff_spoiled.log 2>&1; then \
	  echo "check-handoff passed spoiled views"; exit 1; \
	fi
	@grep "^FAIL" $(REPORTS)/check_handoff_spoiled.txt
	@for rule in $(SPOILED_RULES); do \
	  grep -q "^FAIL $$rule " $(REPORTS)/check_handoff_spoiled.txt || \
	    { echo "check-handoff missed the fault behind $$rule"; exit 1; }; \
	done
	@test $$(grep -c "^FAIL" $(REPORTS)/check_handoff_spoiled.txt) -eq $(words $(SPOILED_RULES)) || \
	  { echo "check-handoff failed rules beyond the spoiled ones"; exit 1; }
	@grep -q "^FAIL lef_pins .*sym_valid missing" $(REPORTS)/check_handoff_spoiled.txt || \
	  { echo "check-handoff did not name the missing pin sym_valid"; exit 1; }
	@grep -q "^FAIL lef_pin_access .*no access: sym_ready on met3" $(REPORTS)/check_handoff_spoiled.txt || \
	  { echo "check-handoff did not name the covered pin sym_ready"; exit 1; }
	@echo "check-handoff fails the spoiled views, as it must"

# Port timing of each model against the flat block on the same parasitics,
# mode and corner (flow/handoff_compare.tcl). A report fails where a model
# gives any port more slack than the flat block has.
HANDOFF_COMPARE := $(foreach mode,$(HANDOFF_MODES), \
                     $(foreach corner,$(HANDOFF_CORNERS),$(REPORTS)/handoff_compare_$(mode)_$(corner).txt))

$(REPORTS)/handoff_compare_%.txt: $(HANDOFF_VIEWS) flow/handoff_compare.tcl flow/handoff_corner.tcl
	@mkdir -p $(@D) $(LOGS)
	@start=$$(date +%s); \
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) COMPARE_REPORT=$@ \
	  sta -no_init -exit flow/handoff_compare.tcl > $(LOGS)/handoff_compare_$*.log 2>&1 || \
	  { tail -n 20 $(LOGS)/handoff_compare_$*.log; exit 1; }; \
	echo "handoff-compare: $* in $$(( $$(date +%s) - start )) s"

handoff-compare: $(HANDOFF_COMPARE)
	@grep -h "^summary\|^unmatched\|^compare" $^
	@! grep -L "^compare: PASS" $^ | grep .

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sign-off command on the routed GDS, both modes and every corner, then
# the project's own scripts. Every step runs, and the last line counts the
# steps that failed. Open items stand in signoff/pending.
OWN_CHECKS := check-grade check-floorplan scan-shift reset-sim clock-report check-sram-pins check-trunks \
              check-trunks-fails handoff check-handoff handoff-compare

signoff: $(BUILD)/6_final.gds
	@failed=0; \
	start=$$(date +%s); \
	if signoff run signoff/$(DESIGN).toml --record > $(LOGS)/signoff.log 2>&1; then result=done; \
	else result=FAILED; failed=$$((failed + 1)); fi; \
	tail -n 3 $(LOGS)/signoff.log; \
	echo "signoff: sign-off command $$result in $$(( $$(date +%s) - start )) s"; \
	for step in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(LOGS)/own_$$step.log 2>&1; then result=passed; \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, and the last line counts them. The steps after the
# placement need it: once it has failed they fail unrun.
CI_STEPS := bench check-grade place check-floorplan check-floorplan-fails equiv early

ci:
	@passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if [ $$step != bench ] && [ $$step != check-grade ] && [ $$step != place ] && \
	     [ $$placed = no ]; then \
	    result="FAILED (not run: no placement)"; failed=$$((failed + 1)); \
	  elif $(MAKE) --no-print-directory $$step; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); \
	    if [ $$step = place ]; then placed=no; fi; \
	  fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

all: gds drop picture

clean:
	rm -rf $(BUILD) $(GRADE)
