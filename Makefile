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
.PHONY: all synth floorplan place cts groute route gds power-parts clock-report check-sram-pins check-trunks common-clock signoff scan-shift reset-sim drop picture equiv check-floorplan \
        check-floorplan-fails check-grade bench early ci clean handoff check-handoff \
        check-handoff-fails check-trunks-fails handoff-compare cycle-tables check-cycle-tables \
        check-cycle-tables-fails check-parity-fails check-trunk-wiring check-trunk-wiring-fails \
        clock-budget clock-budget-fails clock-report-fails check-spares check-spares-fails spare-kinds \
        spare-kinds-fails check-reset-crossing check-reset-crossing-fails FORCE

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
# Reset crossings
# ----------------------------------------------------------------------------

# No reset may reach, through logic, a data pin of a register or SRAM that it
# does not clear or set, on the synthesized netlist in the functional mode.
check-reset-crossing: $(BUILD)/1_synth.v flow/check_reset_crossing.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	@CROSSING_NETLIST=$(BUILD)/1_synth.v CROSSING_REPORT=$(REPORTS)/check_reset_crossing.txt \
	  $(RUN_LAYOUT) flow/check_reset_crossing.tcl > $(LOGS)/check_reset_crossing.log 2>&1 || \
	  { cat $(REPORTS)/check_reset_crossing.txt; tail -n 5 $(LOGS)/check_reset_crossing.log; exit 1; }
	@cat $(REPORTS)/check_reset_crossing.txt

# The same check on a copy with the core reset gated into the D pin of a
# register that the register port's reset clears must fail, naming that
# register and that reset, with every other finding as on the netlist itself.
CROSSING_SPOILED := $(BUILD)/reset_crossing_spoiled

check-reset-crossing-fails: $(BUILD)/1_synth.v flow/check_reset_crossing.tcl flow/spoil_reset_crossing.tcl
	@rm -rf $(CROSSING_SPOILED)
	@mkdir -p $(CROSSING_SPOILED)
	@CROSSING_NETLIST=$(BUILD)/1_synth.v CROSSING_REPORT=$(CROSSING_SPOILED)/unspoiled.txt \
	  $(RUN_LAYOUT) flow/check_reset_crossing.tcl > $(CROSSING_SPOILED)/unspoiled.log 2>&1; \
	  grep -q "^reset crossing: \(PASS\|FAIL\)," $(CROSSING_SPOILED)/unspoiled.txt || \
	  { tail -n 5 $(CROSSING_SPOILED)/unspoiled.log; echo "the reset crossing check does not run on the netlist"; exit 1; }
	@tail -n 1 $(CROSSING_SPOILED)/unspoiled.txt
	@CROSSING_NETLIST=$(BUILD)/1_synth.v CROSSING_SPOILED=$(CROSSING_SPOILED)/1_synth.v \
	  CROSSING_EXPECTED=$(CROSSING_SPOILED)/expected.txt $(RUN_LAYOUT) flow/spoil_reset_crossing.tcl \
	  > $(CROSSING_SPOILED)/spoil.log 2>&1 || { tail -n 5 $(CROSSING_SPOILED)/spoil.log; exit 1; }
	@grep "^spoil reset crossing:" $(CROSSING_SPOILED)/spoil.log
	@if CROSSING_NETLIST=$(CROSSING_SPOILED)/1_synth.v CROSSING_REPORT=$(CROSSING_SPOILED)/spoiled.txt \
	     $(RUN_LAYOUT) flow/check_reset_crossing.tcl > $(CROSSING_SPOILED)/spoiled.log 2>&1; then \
	  echo "the reset crossing check passed the spoiled netlist"; exit 1; \
	fi
	@grep -q "^reset crossing: FAIL," $(CROSSING_SPOILED)/spoiled.txt || \
	  { tail -n 5 $(CROSSING_SPOILED)/spoiled.log; echo "the reset crossing check does not run on the spoiled netlist"; exit 1; }
	@grep -F -f $(CROSSING_SPOILED)/expected.txt $(CROSSING_SPOILED)/spoiled.txt || \
	  { echo "the reset crossing check did not name the spoiled register: $$(cat $(CROSSING_SPOILED)/expected.txt)"; exit 1; }
	@grep "^FAIL " $(CROSSING_SPOILED)/unspoiled.txt > $(CROSSING_SPOILED)/unspoiled_findings.txt; \
	  grep "^FAIL " $(CROSSING_SPOILED)/spoiled.txt | grep -v -F -f $(CROSSING_SPOILED)/expected.txt \
	    > $(CROSSING_SPOILED)/other_findings.txt; \
	  diff $(CROSSING_SPOILED)/unspoiled_findings.txt $(CROSSING_SPOILED)/other_findings.txt || \
	    { echo "the reset crossing check changed findings beyond the spoiled register"; exit 1; }
	@echo "check-reset-crossing fails the spoiled netlist, as it must"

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

# Spare cell clusters, created after global placement and before the
# chains are stitched, so that the spare flops stand in the chains
$(BUILD)/3_2_spares.stamp: $(BUILD)/3_1_global.odb flow/spares.tcl flow/spare_plan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/3_2_spares.odb: $(BUILD)/3_2_spares.stamp
	$(call layout,spares,3_2_spares)

$(BUILD)/3_3_stitch.stamp: $(BUILD)/3_2_spares.odb flow/scan_stitch.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/3_3_stitch.odb: $(BUILD)/3_3_stitch.stamp
	$(call layout,scan_stitch,3_3_stitch)

$(BUILD)/3_place.stamp: $(BUILD)/3_3_stitch.odb flow/place.tcl flow/report_place.tcl flow/ports.tcl \
                        $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(BUILD)/3_place.stamp
	$(call layout,place,3_4_place)
	$(call layout,report_place,3_5_report)
	@cat $(REPORTS)/3_place_timing.txt
	@head -n 2 $(REPORTS)/3_place_sram_slews.txt
	@head -n 3 $(REPORTS)/3_place_ports.txt

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.stamp: $(BUILD)/3_place.odb flow/cts.tcl flow/clock_parity.tcl flow/tree_sizing.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(call layout,cts,4_1_cts)

# The clock parity check of the tree stage must pass on its database and
# fail on each copy with one inverter taken out, its loads moved to its input
# net: the hub, and the first tap with its few pins. It must count exactly
# the clock pins below that inverter out of the same total, and name only
# pins among them, every one where there are ten or fewer.
PARITY_SPOILED := $(BUILD)/parity_spoiled
PARITY_CELLS   := clk_hub clk_tap_0

check-parity-fails: $(BUILD)/4_cts.odb flow/check_parity.tcl flow/spoil_parity.tcl flow/clock_parity.tcl
	@rm -rf $(PARITY_SPOILED)
	@mkdir -p $(PARITY_SPOILED)
	@PARITY_DB=$(BUILD)/4_cts.odb $(RUN_LAYOUT) flow/check_parity.tcl > $(PARITY_SPOILED)/unspoiled.log 2>&1 || \
	  { tail -n 5 $(PARITY_SPOILED)/unspoiled.log; echo "the parity check does not pass the tree as built"; exit 1; }
	@grep "^clock parity:" $(PARITY_SPOILED)/unspoiled.log
	@total=$$(sed -n 's/^clock parity: \([0-9]*\) clock pins, 0 with .*/\1/p' $(PARITY_SPOILED)/unspoiled.log); \
	for cell in $(PARITY_CELLS); do \
	  folder=$(PARITY_SPOILED)/$$cell; mkdir -p $$folder; \
	  PARITY_DB=$(BUILD)/4_cts.odb PARITY_CELL=$$cell PARITY_SPOILED=$$folder/spoiled.odb \
	    PARITY_PINS=$$folder/pins_below.txt $(RUN_LAYOUT) flow/spoil_parity.tcl > $$folder/spoil.log 2>&1 || \
	    { tail -n 5 $$folder/spoil.log; exit 1; }; \
	  grep "^spoil parity:" $$folder/spoil.log; \
	  if PARITY_DB=$$folder/spoiled.odb $(RUN_LAYOUT) flow/check_parity.tcl > $$folder/check.log 2>&1; then \
	    echo "the parity check passed the tree without $$cell"; exit 1; \
	  fi; \
	  grep "clock parity" $$folder/check.log; \
	  below=$$(wc -l < $$folder/pins_below.txt); \
	  grep -q "^clock parity: $$total clock pins, $$below with an odd number of inversions" $$folder/check.log || \
	    { echo "the parity check did not count the $$below of $$total clock pins below $$cell"; exit 1; }; \
	  sed -n 's/^clock parity: \(.*\) sees [0-9]* inversions from clk$$/\1/p' $$folder/check.log \
	    > $$folder/pins_named.txt; \
	  test $$(wc -l < $$folder/pins_named.txt) -eq $$(( below < 10 ? below : 10 )) && \
	  ! grep -vxF -f $$folder/pins_below.txt $$folder/pins_named.txt || \
	    { echo "the parity check did not name the clock pins below $$cell"; exit 1; }; \
	  echo "the parity check fails the tree without $$cell, as it must"; \
	done

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

groute: $(BUILD)/5_1_groute.odb
route: $(BUILD)/6_final.odb

$(BUILD)/5_1_groute.stamp: $(BUILD)/4_cts.odb flow/groute.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/5_1_groute.odb: $(BUILD)/5_1_groute.stamp
	$(call layout,groute,5_1_groute)

$(BUILD)/6_final.stamp: $(BUILD)/5_1_groute.odb flow/droute.tcl flow/widen_tapers.tcl flow/eco_trunks.tcl flow/trunk_hold.tcl flow/tree_sizing.tcl flow/tree_balance.tcl flow/report_trunks.py $(FLOW_COMMON) FORCE
	$(call stamp)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/5_3_trunks.odb &: $(BUILD)/6_final.stamp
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
	$(call layout,report_power,3_6_power)
	@cat $@

# Sign-off's power at the workload read by part, SRAM port and enable group,
# from the last sign-off run (a record, with no verdict of its own). A run
# written elsewhere is read with SIGNOFF_OUT=folder.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

power-parts: flow/power_parts.py
	@mkdir -p $(REPORTS)
	python3 flow/power_parts.py --power $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json \
	  --limits signoff/$(DESIGN).limits.toml --macro-liberty $(SIGNOFF_OUT)/power/macro0.lib \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --netlist $(BUILD)/6_final.v \
	  --groups $(REPORTS)/power_groups.tsv > $(REPORTS)/power_parts.txt
	@head -n 40 $(REPORTS)/power_parts.txt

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
# (port_registers), supply straps on a channel corridor and on the band's
# middle trunk row (trunk_corridors), and a spare cluster removed (spares).
FLOORPLAN_SPOILED_RULES := macro_place edge_channels port0_edges halos pin_sides trunk_corridors \
                           port_registers scan_chains spares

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
# Spare cells
# ----------------------------------------------------------------------------

# Every spare cell by kind, place and state, the clusters against their
# plan, the band's reach, and the free cells that would take the change of
# STATUS[5:4]. The state of each cell comes from the list of used spares.
SPARES_DB     ?= $(BUILD)/6_final.odb
SPARES_USED   := flow/spares_used
SPARES_REPORT := $(REPORTS)/$(notdir $(basename $(SPARES_DB)))_spares.txt

# One run of the report: database, report
define spare_report
SPARES_DB=$(1) SPARES_REPORT=$(2) SPARES_USED=$(SPARES_USED) \
  $(RUN_LAYOUT) flow/report_spares.tcl > $(basename $(2)).log 2>&1
endef

check-spares: $(SPARES_DB) flow/report_spares.tcl flow/spare_plan.tcl $(SPARES_USED)
	@mkdir -p $(REPORTS)
	@start=$$(date +%s); \
	rm -f $(SPARES_REPORT); \
	$(call spare_report,$(SPARES_DB),$(SPARES_REPORT)); status=$$?; \
	grep "^PASS\|^FAIL\|^spare report: [0-9]" $(SPARES_REPORT) 2> /dev/null || tail -n 5 $(basename $(SPARES_REPORT)).log; \
	echo "check-spares: run in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && tail -n 1 $(SPARES_REPORT) | grep -q ": PASS$$"

# The report must pass the database and fail a copy spoiled by each fault
# on exactly that fault's rule, naming what was spoiled: a unit cluster
# removed (clusters), a free gate's output on a net of the logic (outputs),
# a free gate's input disconnected (inputs), and a band cluster moved within
# its place tolerance but far enough to leave band points out of reach
# (radius).
SPARES_FAULTS  := missing:clusters output:outputs floating:inputs radius:radius
SPARES_SPOILED := $(BUILD)/spares_spoiled

check-spares-fails: $(SPARES_DB) flow/report_spares.tcl flow/spoil_spares.tcl flow/spare_plan.tcl $(SPARES_USED)
	@rm -rf $(SPARES_SPOILED)
	@mkdir -p $(SPARES_SPOILED)
	@$(call spare_report,$(SPARES_DB),$(SPARES_SPOILED)/unspoiled.txt) || \
	  { tail -n 5 $(SPARES_SPOILED)/unspoiled.log; echo "the spare report fails the database as it is"; exit 1; }
	@tail -n 1 $(SPARES_SPOILED)/unspoiled.txt
	@for pair in $(SPARES_FAULTS); do \
	  fault=$${pair%%:*}; rule=$${pair#*:}; folder=$(SPARES_SPOILED)/$$fault; mkdir -p $$folder; \
	  SPARES_DB=$(SPARES_DB) SPARES_FAULT=$$fault SPARES_SPOILED=$$folder/spoiled.odb \
	    SPARES_EXPECTED=$$folder/expected.txt $(RUN_LAYOUT) flow/spoil_spares.tcl > $$folder/spoil.log 2>&1 || \
	    { tail -n 5 $$folder/spoil.log; exit 1; }; \
	  grep "^spoil spares:" $$folder/spoil.log; \
	  if $(call spare_report,$$folder/spoiled.odb,$$folder/report.txt); then \
	    echo "the spare report passed the copy with the $$fault fault"; exit 1; \
	  fi; \
	  grep "^FAIL" $$folder/report.txt || { tail -n 5 $$folder/report.log; exit 1; }; \
	  test "$$(grep -c '^FAIL' $$folder/report.txt)" -eq 1 && grep -q "^FAIL $$rule " $$folder/report.txt || \
	    { echo "the spare report did not fail exactly $$rule on the $$fault fault"; exit 1; }; \
	  grep -q -f $$folder/expected.txt $$folder/report.txt || \
	    { echo "the spare report did not name what the $$fault fault spoiled"; exit 1; }; \
	  tail -n 1 $$folder/report.txt | grep -q "^spare report: .*: FAIL$$" || \
	    { echo "the spare report gave no verdict on the $$fault fault"; exit 1; }; \
	  echo "the spare report fails the copy with the $$fault fault, as it must"; \
	done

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
# the build folder. The committed module is keyed on the content of the files
# that its counts depend on, so the check fails at once when one of them has
# changed, and otherwise on any difference from a fresh run.
CYCLE_TABLES        := build/cycle_tables
CYCLE_TABLES_MODULE ?= model/jd_cycles_tables.py
CYCLE_TABLES_FRESH  := $(CYCLE_TABLES)/jd_cycles_tables.py

cycle-tables:
	python3 model/gen_cycle_tables.py --simulator "$(RUN_CYCLE_SIM)" --work $(CYCLE_TABLES) \
	  -j $(SIM_THREADS)

check-cycle-tables:
	@start=$$(date +%s); \
	python3 model/gen_cycle_tables.py --check-key $(CYCLE_TABLES_MODULE) || exit 1; \
	rm -f $(CYCLE_TABLES_FRESH); mkdir -p $(CYCLE_TABLES); \
	$(MAKE) --no-print-directory cycle-tables > $(CYCLE_TABLES)/generate.log 2>&1 || \
	  { tail -n 5 $(CYCLE_TABLES)/generate.log; exit 1; }; \
	grep "runs in" $(CYCLE_TABLES)/generate.log; \
	diff -u $(CYCLE_TABLES_MODULE) $(CYCLE_TABLES_FRESH) || \
	  { echo "check-cycle-tables: FAIL: $(CYCLE_TABLES_MODULE) differs from a fresh run"; exit 1; }; \
	echo "check-cycle-tables: PASS in $$(( $$(date +%s) - start )) s"

# The check on two spoiled copies of the module must fail: one with the
# factorization of order 1 raised by a cycle, which only the bench runs can
# show, and one whose key holds another content of rtl/jd_pivot.sv, which
# must be named as the one changed input.
CYCLE_TABLES_SPOILED := $(CYCLE_TABLES)/spoiled

check-cycle-tables-fails:
	@rm -rf $(CYCLE_TABLES_SPOILED)
	@mkdir -p $(CYCLE_TABLES_SPOILED)
	@awk '/^FACTORIZATION = / && !done { count = $$4 + 1; sub(/ [0-9]+,/, " " count ","); done = 1 } {print}' \
	  $(CYCLE_TABLES_MODULE) > $(CYCLE_TABLES_SPOILED)/count.py
	@sed 's/^\(    "rtl\/jd_pivot\.sv": *"\)[0-9a-f]*"/\10123456789abcdef"/' \
	  $(CYCLE_TABLES_MODULE) > $(CYCLE_TABLES_SPOILED)/key.py
	@diff $(CYCLE_TABLES_MODULE) $(CYCLE_TABLES_SPOILED)/count.py | grep "^>" || \
	  { echo "check-cycle-tables-fails could not change a count"; exit 1; }
	@diff $(CYCLE_TABLES_MODULE) $(CYCLE_TABLES_SPOILED)/key.py | grep "^>" || \
	  { echo "check-cycle-tables-fails could not change the key"; exit 1; }
	@for copy in count key; do \
	  if $(MAKE) --no-print-directory check-cycle-tables CYCLE_TABLES_MODULE=$(CYCLE_TABLES_SPOILED)/$$copy.py \
	       > $(CYCLE_TABLES_SPOILED)/$$copy.log 2>&1; then \
	    echo "check-cycle-tables passed the copy with a spoiled $$copy"; exit 1; \
	  fi; \
	  grep "FAIL\|^[-+][A-Z]" $(CYCLE_TABLES_SPOILED)/$$copy.log; \
	done
	@grep -q "^-FACTORIZATION = " $(CYCLE_TABLES_SPOILED)/count.log && \
	 grep -q "^+FACTORIZATION = " $(CYCLE_TABLES_SPOILED)/count.log || \
	  { echo "check-cycle-tables did not show the changed count"; exit 1; }
	@test "$$(grep -c 'changed (tables' $(CYCLE_TABLES_SPOILED)/key.log)" -eq 1 && \
	 grep -q "FAIL: rtl/jd_pivot.sv changed (tables 0123456789abcdef" $(CYCLE_TABLES_SPOILED)/key.log || \
	  { echo "check-cycle-tables did not name rtl/jd_pivot.sv alone"; exit 1; }
	@echo "check-cycle-tables fails both spoiled copies, as it must"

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

# The spare clusters are outlined on the routed picture, since their cells
# are too small to see at its scale.
runs/jd_engine_route.png: $(BUILD)/6_final.def flow/picture.tcl flow/picture_spares.py
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_route.log 2>&1 || \
	  { tail -n 20 $(LOGS)/picture_route.log; exit 1; }
	python3 flow/picture_spares.py --def $(BUILD)/6_final.def --lef $(CELL_LEF) --image $@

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
# Spare cell kinds
# ----------------------------------------------------------------------------

# The cluster's kinds against the synthesized netlist's functions. The
# target does not depend on the netlist, so that it never starts synthesis;
# a missing netlist stops the generator.
SPARE_KINDS_INPUTS := --plan flow/spare_plan.tcl --lef $(CELL_LEF) --also mux2 --also mux2i

spare-kinds: doc/gen_spare_kinds.py flow/spare_plan.tcl
	python3 doc/gen_spare_kinds.py --netlist $(BUILD)/1_synth.v $(SPARE_KINDS_INPUTS) --out doc/spare_kinds.rst

# A missing netlist, a copy with every standard cell taken out, a copy cut
# short, a plan whose A22O is a MUX4, which the netlist lacks, and a plan
# whose contents lose a word must each stop the generator.
SPARE_KINDS_CUT := build/spare_kinds_fails

spare-kinds-fails: doc/gen_spare_kinds.py flow/spare_plan.tcl
	@test -f $(BUILD)/1_synth.v || { echo "spare-kinds-fails needs $(BUILD)/1_synth.v"; exit 1; }
	@rm -rf $(SPARE_KINDS_CUT)
	@mkdir -p $(SPARE_KINDS_CUT)
	awk '/^ *sky130_fd_sc_hd__/ {skip = 1} !skip {print} skip && /\);/ {skip = 0}' \
	  $(BUILD)/1_synth.v > $(SPARE_KINDS_CUT)/no_cells.v
	head -n 100000 $(BUILD)/1_synth.v > $(SPARE_KINDS_CUT)/short.v
	sed 's/sky130_fd_sc_hd__a22o_1 *a22o$$/sky130_fd_sc_hd__mux4_1    mux4/' flow/spare_plan.tcl \
	  > $(SPARE_KINDS_CUT)/unknown_kind.tcl
	sed 's/^\(  ao0 *sky130_fd_sc_hd__a22o_1\) .*/\1/' flow/spare_plan.tcl > $(SPARE_KINDS_CUT)/broken_plan.tcl
	@! cmp -s flow/spare_plan.tcl $(SPARE_KINDS_CUT)/unknown_kind.tcl && \
	 ! cmp -s flow/spare_plan.tcl $(SPARE_KINDS_CUT)/broken_plan.tcl || \
	  { echo "spare-kinds-fails could not spoil the plan"; exit 1; }
	@for cut in missing:$(SPARE_KINDS_CUT)/missing.v:flow/spare_plan.tcl:"No such file" \
	            no_cells:$(SPARE_KINDS_CUT)/no_cells.v:flow/spare_plan.tcl:"no sky130_fd_sc_hd__ cells" \
	            short:$(SPARE_KINDS_CUT)/short.v:flow/spare_plan.tcl:"ends before endmodule" \
	            unknown_kind:$(BUILD)/1_synth.v:$(SPARE_KINDS_CUT)/unknown_kind.tcl:"has no function mux4 in the netlist" \
	            broken_plan:$(BUILD)/1_synth.v:$(SPARE_KINDS_CUT)/broken_plan.tcl:"not triples"; do \
	  name=$${cut%%:*}; rest=$${cut#*:}; netlist=$${rest%%:*}; rest=$${rest#*:}; \
	  plan=$${rest%%:*}; message=$${rest#*:}; \
	  if python3 doc/gen_spare_kinds.py --netlist $$netlist --plan $$plan --lef $(CELL_LEF) \
	       > $(SPARE_KINDS_CUT)/$$name.rst 2> $(SPARE_KINDS_CUT)/$$name.err; then \
	    echo "gen_spare_kinds passed the case $$name"; exit 1; \
	  fi; \
	  cat $(SPARE_KINDS_CUT)/$$name.err; \
	  grep -q "$$message" $(SPARE_KINDS_CUT)/$$name.err || { echo "gen_spare_kinds missed the fault of $$name"; exit 1; }; \
	done
	@echo "gen_spare_kinds stops on each cut copy, as it must"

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

# The verdict on copies of the corner figures spoiled on purpose must fail
# on the spare flops: without the spare figures, with the spare flops left
# out of the clk figures, and with a spare flop of the database missing
# behind clk. It runs on the figures of the last clock report.
CLOCK_SPOILED := $(REPORTS)/clock_spoiled

clock-report-fails: flow/clock_verdict.tcl flow/spoil_clock_figures.tcl
	@for figures in $(CLOCK_FIGURES); do \
	  test -f $$figures || { echo "clock-report-fails: no figures $$figures (make clock-report)"; exit 1; }; \
	done
	@rm -rf $(CLOCK_SPOILED)
	@mkdir -p $(CLOCK_SPOILED)
	@tclsh flow/clock_verdict.tcl $(CLOCK_SPOILED)/unspoiled.txt $(CLOCK_FIGURES); \
	  tail -n 1 $(CLOCK_SPOILED)/unspoiled.txt; \
	  ! tail -n 1 $(CLOCK_SPOILED)/unspoiled.txt | grep -q "not run\|spare flops" || \
	    { echo "the clock verdict does not take the spare figures as made"; exit 1; }
	@for fault in section left_out off_tree; do \
	  case $$fault in \
	    section)  expected="not run: no spare flop count of the database at ss_100C_1v60" ;; \
	    left_out) expected="clk insertion and skew at ss_100C_1v60 leave out spare flops" ;; \
	    off_tree) expected="spare flops of the database behind clk at ss_100C_1v60" ;; \
	  esac; \
	  folder=$(CLOCK_SPOILED)/$$fault; mkdir -p $$folder; \
	  for corner in $(CLOCK_CORNERS); do \
	    tclsh flow/spoil_clock_figures.tcl $$fault $(REPORTS)/6_final_clock_$$corner.txt \
	      $$folder/6_final_clock_$$corner.txt || exit 1; \
	  done; \
	  if tclsh flow/clock_verdict.tcl $$folder/report.txt \
	       $(foreach corner,$(CLOCK_CORNERS),$$folder/6_final_clock_$(corner).txt); then \
	    echo "the clock verdict passed the figures spoiled by $$fault"; exit 1; \
	  fi; \
	  tail -n 1 $$folder/report.txt; \
	  tail -n 1 $$folder/report.txt | grep -qF "$$expected" || \
	    { echo "the clock verdict did not name the fault of $$fault"; exit 1; }; \
	done
	@echo "the clock verdict fails each copy without its spare flops, as it must"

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

# Every clock trunk net's wiring in the final database must be the wiring
# that was saved when the routed and repaired trunks were frozen: the same
# wire rectangles and vias, net by net.
TRUNKS_HELD  ?= $(BUILD)/5_3_trunks.odb
TRUNKS_FINAL ?= $(BUILD)/6_final.odb

# One run of the wiring check: held database, final database, report
define trunk_wiring
TRUNK_WIRING_HELD=$(1) TRUNK_WIRING_FINAL=$(2) TRUNK_WIRING_REPORT=$(3) \
  $(RUN_LAYOUT) flow/check_trunk_wiring.tcl > $(basename $(3)).log 2>&1
endef

check-trunk-wiring: $(TRUNKS_FINAL)
	@mkdir -p $(REPORTS)
	@start=$$(date +%s); \
	rm -f $(REPORTS)/trunk_wiring.txt; \
	$(call trunk_wiring,$(TRUNKS_HELD),$(TRUNKS_FINAL),$(REPORTS)/trunk_wiring.txt); status=$$?; \
	grep "^FAIL\|^trunk wiring:" $(REPORTS)/trunk_wiring.txt 2> /dev/null || tail -n 5 $(REPORTS)/trunk_wiring.log; \
	echo "check-trunk-wiring: run in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && tail -n 1 $(REPORTS)/trunk_wiring.txt | grep -q ": PASS$$"

# The check must pass the final database against itself, and fail copies
# of it against the original on exactly the nets spoiled: one with a
# segment of one trunk net moved by a track (its one rectangle), and one
# with the wire taken off one trunk net and another trunk net renamed.
TRUNK_WIRING_SPOILED := $(BUILD)/trunk_wiring_spoiled

check-trunk-wiring-fails: $(TRUNKS_FINAL) flow/check_trunk_wiring.tcl flow/spoil_trunk_wiring.tcl
	@rm -rf $(TRUNK_WIRING_SPOILED)
	@mkdir -p $(TRUNK_WIRING_SPOILED)
	@$(call trunk_wiring,$(TRUNKS_FINAL),$(TRUNKS_FINAL),$(TRUNK_WIRING_SPOILED)/unspoiled.txt) || \
	  { tail -n 5 $(TRUNK_WIRING_SPOILED)/unspoiled.log; echo "the wiring check fails the final database against itself"; exit 1; }
	@tail -n 1 $(TRUNK_WIRING_SPOILED)/unspoiled.txt
	@for fault in move drop; do \
	  folder=$(TRUNK_WIRING_SPOILED)/$$fault; mkdir -p $$folder; \
	  TRUNK_WIRING_FAULT=$$fault TRUNK_WIRING_FINAL=$(TRUNKS_FINAL) TRUNK_WIRING_SPOILED=$$folder/spoiled.odb \
	    TRUNK_WIRING_NETS=$$folder/nets.txt $(RUN_LAYOUT) flow/spoil_trunk_wiring.tcl > $$folder/spoil.log 2>&1 || \
	    { tail -n 5 $$folder/spoil.log; exit 1; }; \
	  grep "^spoil trunk wiring:" $$folder/spoil.log; \
	  if $(call trunk_wiring,$(TRUNKS_FINAL),$$folder/spoiled.odb,$$folder/check.txt); then \
	    echo "the wiring check passed the copy with the $$fault fault"; exit 1; \
	  fi; \
	  grep "^FAIL\|^trunk wiring: [0-9]" $$folder/check.txt || { tail -n 5 $$folder/check.log; exit 1; }; \
	  awk '$$1 == "moved" {print "FAIL", $$2, "wiring differs"} \
	       $$1 == "unwired" {print "FAIL", $$2, "no wire in the final database"} \
	       $$1 == "renamed" {print "FAIL", $$2, "trunk net of the held database only"; \
	                         print "FAIL", $$3, "trunk net of the final database only"}' \
	    $$folder/nets.txt | sort > $$folder/expected.txt; \
	  awk '/^FAIL/ {sub(/,.*/, ""); $$1 = $$1; print}' $$folder/check.txt | sort > $$folder/found.txt; \
	  cmp -s $$folder/expected.txt $$folder/found.txt || \
	    { echo "the wiring check did not fail exactly the nets spoiled by $$fault:"; diff $$folder/expected.txt $$folder/found.txt; exit 1; }; \
	  if [ $$fault = move ]; then \
	    grep -q "^FAIL .* 1 held only, 1 final only," $$folder/check.txt || \
	      { echo "the wiring check did not find the one moved rectangle"; exit 1; }; \
	  fi; \
	  grep -q "^trunk wiring: .*: FAIL$$" $$folder/check.txt || { echo "the wiring check gave no verdict"; exit 1; }; \
	  echo "the wiring check fails the copy with the $$fault fault, as it must"; \
	done

# Load and transitions of every clock trunk net at the slow corner, on the
# hand-off's parasitics of the max RC corner, which are extracted as
# sign-off extracts, and on the layout tool's own extraction beside them
TRUNK_LOADS := $(REPORTS)/6_final_trunk_loads.txt
TRUNK_SPEF  := $(HANDOFF)/$(DESIGN)_rc_max.spef

$(TRUNK_LOADS): export TRUNK_SPEF := $(TRUNK_SPEF)
$(TRUNK_LOADS): $(BUILD)/6_final.odb $(TRUNK_SPEF) flow/report_trunk_loads.tcl $(FLOW_COMMON)
	$(call layout,report_trunk_loads,6_trunk_loads)

# Every clock trunk net by layer, width and transition, with its load
# against the budget of its driver
TRUNK_CHECK = python3 flow/report_trunks.py --lef $(TECH_LEF) --liberty $(LIB_SLOW)

check-trunks: $(BUILD)/6_final.def $(TRUNK_LOADS)
	$(TRUNK_CHECK) --def $(BUILD)/6_final.def --loads $(TRUNK_LOADS) \
	  --out $(REPORTS)/6_final_trunks.txt > $(LOGS)/6_trunks.log 2>&1; \
	  status=$$?; sed -n '/^Summary/,/^  leaf nets/p;$$p' $(REPORTS)/6_final_trunks.txt; exit $$status

# The same report on copies spoiled on purpose, each on one net that passes
# within its sizing targets on the routed layout: its met5 wire moved to met3
# in a copy of the DEF (its met4 wire where no such net has more than 20 um
# of met5), its rule taken off in another, its load-pin transition raised to
# 0.401 ns in a copy of the loads file, and its figures left out of another.
# Each copy must fail exactly that net, on layers, width, transition and
# figures in turn, and leave every other verdict as it was. Two more copies
# raise one net's load just over its budget and another's transition to the
# 0.400 ns limit itself: neither may change a verdict, the count of failing
# nets or the exit status, and each must add its net to the count over that
# sizing target.
TRUNK_VERDICTS = awk '/^  (clk|reg_clk) / { for (i = 3; i <= NF; i++) if ($$i == "PASS" || $$i == "FAIL") \
                 { print $$2, ($$i == "PASS" ? "-" : $$(i + 1)), $$(i - 1), $$(i - 7), $$(i - 12), $$(i - 11); \
                   break } }'
TRUNK_SPOILED := $(REPORTS)/trunks_spoiled

# One spoiled copy judged: case, DEF, loads file, the verdict that the
# case's net must get (- for a pass) and, for a pass, the summary line that
# must count it over a target
define trunk_spoiled
	@net=$$(awk '$$1 == "$(1)" {print $$2}' $(TRUNK_SPOILED)/cases.txt); \
	$(TRUNK_CHECK) --def $(2) --loads $(3) --out $(TRUNK_SPOILED)/$(1).txt > $(LOGS)/trunks_$(1).log 2>&1; \
	status=$$?; \
	test $$status -le 1 || { echo "check-trunks did not run on the $(1) copy"; tail -n 3 $(LOGS)/trunks_$(1).log; exit 1; }; \
	$(TRUNK_VERDICTS) $(TRUNK_SPOILED)/$(1).txt > $(TRUNK_SPOILED)/$(1)_verdicts.txt; \
	echo "$(1): $$(grep "^$(1) " $(TRUNK_SPOILED)/cases.txt | cut -d' ' -f4-)"; \
	NET="$$net" awk '/^  (clk|reg_clk) / && $$2 == ENVIRON["NET"]' $(TRUNK_SPOILED)/$(1).txt | sed 's/  */ /g'; \
	grep -E "^  (failing |over )|^trunks:" $(TRUNK_SPOILED)/$(1).txt | sed 's/  */ /g'; \
	NET="$$net" VERDICT="$(4)" awk 'NR == FNR {before[$$1] = $$2; count++; next} \
	  {seen++} \
	  $$1 == ENVIRON["NET"] {found = ($$2 == ENVIRON["VERDICT"]); next} \
	  $$2 != before[$$1] {print "check-trunks changed the verdict of " $$1 " to " $$2; bad++} \
	  END {exit !(found && !bad && seen == count)}' \
	  $(TRUNK_SPOILED)/unspoiled_verdicts.txt $(TRUNK_SPOILED)/$(1)_verdicts.txt || \
	  { echo "check-trunks did not give $$net exactly the verdict $(4) in the $(1) copy"; exit 1; }; \
	expected=$$(if [ "$(4)" = "-" ]; then cat $(TRUNK_SPOILED)/unspoiled_status.txt; else echo 1; fi); \
	test $$status -eq $$expected || { echo "check-trunks exited $$status on the $(1) copy, not $$expected"; exit 1; }; \
	summary() { awk -v label="$$1" 'index($$0, "  " label "  ") == 1 {print $$(split(label, words, " ") + 1)}' $$2; }; \
	expected=$$(( $$(summary failing $(TRUNK_SPOILED)/unspoiled.txt) + $$([ "$(4)" = "-" ] && echo 0 || echo 1) )); \
	test "$$(summary failing $(TRUNK_SPOILED)/$(1).txt)" = $$expected || \
	  { echo "check-trunks counted $$(summary failing $(TRUNK_SPOILED)/$(1).txt) failing nets on the $(1) copy, not $$expected"; exit 1; }; \
	if [ -n "$(5)" ]; then \
	  test "$$(summary "$(5)" $(TRUNK_SPOILED)/$(1).txt)" = $$(( $$(summary "$(5)" $(TRUNK_SPOILED)/unspoiled.txt) + 1 )) || \
	    { echo "check-trunks did not count $$net $(5) in the $(1) copy"; exit 1; }; \
	fi
endef

check-trunks-fails: $(BUILD)/6_final.def $(TRUNK_LOADS)
	@rm -rf $(TRUNK_SPOILED)
	@mkdir -p $(TRUNK_SPOILED) $(LOGS)
	@$(TRUNK_CHECK) --def $(BUILD)/6_final.def --loads $(TRUNK_LOADS) --out $(TRUNK_SPOILED)/unspoiled.txt \
	  > $(LOGS)/trunks_unspoiled.log 2>&1; \
	  status=$$?; echo $$status > $(TRUNK_SPOILED)/unspoiled_status.txt; \
	  test $$status -le 1 || { echo "check-trunks does not run on the routed layout"; tail -n 3 $(LOGS)/trunks_unspoiled.log; exit 1; }
	@$(TRUNK_VERDICTS) $(TRUNK_SPOILED)/unspoiled.txt > $(TRUNK_SPOILED)/unspoiled_verdicts.txt
	@awk '$$2 == "-" && $$3 == "-" {net[++count] = $$1; budget[count] = $$4; met4[count] = $$5; met5[count] = $$6; \
	                                if (!moved || $$6 > met5[moved]) moved = count; \
	                                if (!moved4 || $$5 > met4[moved4]) moved4 = count} \
	  END { if (count < 6) {print "check-trunks-fails needs six trunk nets that pass within their targets, not " count + 0; exit 1} \
	        layer = "met5"; if (met5[moved] <= 20) {moved = moved4; layer = "met4"} \
	        print "moved", net[moved], layer, layer " wire of " net[moved] " (" (layer == "met5" ? met5[moved] : met4[moved]) \
	              " um) moved to met3 in a copy of the DEF"; \
	        for (i = 1; i <= count; i++) if (i != moved) other[++others] = i; \
	        print "narrow", net[other[1]], "-", "rule taken off " net[other[1]] " in a copy of the DEF"; \
	        print "slow", net[other[2]], "0.401", "load-pin transition of " net[other[2]] " raised to 0.401 ns in a copy of the loads"; \
	        print "removed", net[other[3]], "-", "figures of " net[other[3]] " left out of a copy of the loads"; \
	        print "heavy", net[other[4]], sprintf("%.4f", budget[other[4]] + 0.001), "load of " net[other[4]] " raised to " \
	              sprintf("%.4f", budget[other[4]] + 0.001) " pF (budget " budget[other[4]] ") in a copy of the loads"; \
	        print "limit", net[other[5]], "0.400", "load-pin transition of " net[other[5]] " raised to 0.400 ns in a copy of the loads" }' \
	  $(TRUNK_SPOILED)/unspoiled_verdicts.txt > $(TRUNK_SPOILED)/cases.txt || { cat $(TRUNK_SPOILED)/cases.txt; exit 1; }
	@NET="$$(awk '$$1 == "moved" {print $$2}' $(TRUNK_SPOILED)/cases.txt)" \
	 LAYER="$$(awk '$$1 == "moved" {print $$3}' $(TRUNK_SPOILED)/cases.txt)" \
	 awk '/^NETS / {nets = 1} /^END NETS/ {nets = 0} nets && $$1 == "-" {inside = ($$2 == ENVIRON["NET"])} \
	      inside {for (i = 1; i <= NF; i++) if ($$i == ENVIRON["LAYER"]) {$$i = "met3"; done++}} \
	      {print} END {exit !done}' $(BUILD)/6_final.def > $(TRUNK_SPOILED)/moved.def
	@NET="$$(awk '$$1 == "narrow" {print $$2}' $(TRUNK_SPOILED)/cases.txt)" \
	 awk '/^NETS / {nets = 1} /^END NETS/ {nets = 0} nets && $$1 == "-" {inside = ($$2 == ENVIRON["NET"])} \
	      inside {done += sub(/ \+ NONDEFAULTRULE [^ ]+/, "")} \
	      {print} END {exit done != 1}' $(BUILD)/6_final.def > $(TRUNK_SPOILED)/narrow.def
	@for case in slow removed heavy limit; do \
	  CASE=$$case awk 'NR == FNR {if ($$1 == ENVIRON["CASE"]) {net = $$2; value = $$3; gsub(/\\/, "", net)}; next} \
	    {name = $$2; gsub(/\\/, "", name)} \
	    !/^#/ && name == net {done++; \
	      if (ENVIRON["CASE"] == "removed") next; \
	      if (ENVIRON["CASE"] == "heavy") $$6 = value; else $$9 = value} \
	    {print} END {exit done != 1}' $(TRUNK_SPOILED)/cases.txt $(TRUNK_LOADS) > $(TRUNK_SPOILED)/$${case}_loads.txt || \
	  { echo "check-trunks-fails found no figures of the $$case net"; exit 1; }; \
	done
	$(call trunk_spoiled,moved,$(TRUNK_SPOILED)/moved.def,$(TRUNK_LOADS),layers)
	$(call trunk_spoiled,narrow,$(TRUNK_SPOILED)/narrow.def,$(TRUNK_LOADS),width)
	$(call trunk_spoiled,slow,$(BUILD)/6_final.def,$(TRUNK_SPOILED)/slow_loads.txt,transition)
	$(call trunk_spoiled,removed,$(BUILD)/6_final.def,$(TRUNK_SPOILED)/removed_loads.txt,figures)
	$(call trunk_spoiled,heavy,$(BUILD)/6_final.def,$(TRUNK_SPOILED)/heavy_loads.txt,-,over load budget)
	$(call trunk_spoiled,limit,$(BUILD)/6_final.def,$(TRUNK_SPOILED)/limit_loads.txt,-,over 0.35 ns)
	@echo "check-trunks fails each spoiled term on its own net alone, and no net over its targets alone"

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
OWN_CHECKS := check-grade check-cycle-tables check-reset-crossing check-reset-crossing-fails check-floorplan \
              check-spares check-spares-fails scan-shift reset-sim clock-report clock-report-fails check-sram-pins check-trunks check-trunks-fails \
              check-trunk-wiring check-trunk-wiring-fails check-parity-fails handoff check-handoff \
              handoff-compare

# One sign-off run and its own scripts: configuration, log, steps
define signoff_part
	start=$$(date +%s); \
	mkdir -p $(2); \
	if signoff run signoff/$(1).toml --record > $(2)/signoff.log 2>&1; then result=done; \
	else result=FAILED; failed=$$((failed + 1)); fi; \
	tail -n 3 $(2)/signoff.log; \
	echo "signoff: $(1) sign-off command $$result in $$(( $$(date +%s) - start )) s"; \
	for step in $(3); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(2)/own_$$step.log 2>&1; then result=passed; \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done
endef

signoff: $(BUILD)/6_final.gds
	@failed=0; \
	$(call signoff_part,$(DESIGN),$(LOGS),$(OWN_CHECKS)); \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, and the last line counts them. The steps that are not
# in CI_UNPLACED need the placement: once it has failed they fail unrun.
CI_STEPS := bench check-grade check-reset-crossing check-reset-crossing-fails place check-floorplan \
            check-floorplan-fails equiv early
CI_UNPLACED := bench check-grade check-reset-crossing check-reset-crossing-fails place

ci:
	@passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if ! echo " $(CI_UNPLACED) " | grep -q " $$step " && [ $$placed = no ]; then \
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
