# ============================================================================
# eco.mk: release 1.3, the change in metal on release 1.2
# ============================================================================

ECO_DESIGN  := $(DESIGN)_eco
BASE_BUILD  := build/$(DESIGN)
BASE_REPORT := $(BASE_BUILD)/reports
ECO_SRC     := $(ECO_BUILD)/src
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tools/*.sh))

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen sources are copied into the build folder and patched there.
eco-sources: $(ECO_SRC)/patched.stamp

$(ECO_BUILD)/sources.stamp: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp)

$(ECO_SRC)/patched.stamp: $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tools $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || \
	    { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# ----------------------------------------------------------------------------
# The change in metal
# ----------------------------------------------------------------------------

# Each stage of the change runs on its own build folder, from release 1.2's
# final database.
define eco_layout
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	RESULTS=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) LOGS=$(ECO_LOGS) ECO_BASE_DB=$(BASE_BUILD)/6_final.odb \
	ECO_SELECTS=$(ECO_BUILD)/selects.txt ECO_TOUCHED=$(ECO_BUILD)/eco_touched.txt \
	ECO_CONNECT_REPORT=$(ECO_REPORTS)/eco_connect.txt ECO_TIMING_REPORT=$(ECO_REPORTS)/eco_timing.txt \
	ECO_SPARES_USED=eco/spares_used LAYOUT_HOOKS=$(ECO_HOOKS) \
	  $(RUN_LAYOUT_ECO) eco/$(1).tcl > $(ECO_LOGS)/$(2).log 2>&1 || { tail -n 40 $(ECO_LOGS)/$(2).log; exit 1; }
endef

.PHONY: eco

eco: $(ECO_BUILD)/6_final.gds

# Read selects by their function in release 1.2's netlist
$(ECO_BUILD)/selects.txt: $(BASE_BUILD)/6_final.v eco/find_selects.py $(LIB_SLOW)
	@mkdir -p $(@D)
	python3 eco/find_selects.py --netlist $(BASE_BUILD)/6_final.v --liberty $(LIB_SLOW) --out $@ > /dev/null

$(ECO_BUILD)/eco_1_connect.stamp: $(BASE_BUILD)/6_final.odb $(ECO_BUILD)/selects.txt eco/connect.tcl eco/spares_used \
                                  $(FLOW_COMMON) FORCE
	$(call stamp)
$(ECO_BUILD)/eco_1_connect.odb $(ECO_BUILD)/eco_touched.txt &: $(ECO_BUILD)/eco_1_connect.stamp
	$(call eco_layout,connect,eco_1_connect)
	cp $(BASE_REPORT)/spares_created.txt $(BASE_REPORT)/scan_chains.txt $(ECO_REPORTS)/
	@sed -n '/^Nets routed again/p;/^Spare cells used/p' $(ECO_REPORTS)/eco_connect.txt

$(ECO_BUILD)/6_final.stamp: $(ECO_BUILD)/eco_1_connect.odb eco/route.tcl $(ECO_HOOKS)/route.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_BUILD)/6_final.stamp
	$(call eco_layout,route,eco_2_route)
	@grep "nets held" $(ECO_LOGS)/eco_2_route.log

# The cells' and SRAM's layouts replace their abstracts, as in the base
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/gds.py $(SRAM_LEF)
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(PLATFORM)/sky130hd.lyt \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(abspath $(SRAM_LEF)) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --output $@ > $(ECO_LOGS)/6_gds.log 2>&1 || \
	  { tail -n 20 $(ECO_LOGS)/6_gds.log; exit 1; }
	@tail -n 1 $(ECO_LOGS)/6_gds.log

# ----------------------------------------------------------------------------
# Reference netlist of the patched RTL
# ----------------------------------------------------------------------------

# Synthesized by the flow's synthesis script, for the equivalence check
# alone; it is not laid out.
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_BUILD)/1_synth.stamp: $(ECO_SRC)/patched.stamp $(SDC_FILES) tools/synth.tcl $(LIB_SLOW) $(SRAM_LIB) \
                            $(SRAM_LEF) FORCE
	$(call stamp,$(SYNTH_PARAMETERS) $(DONT_USE_CELLS) $(THREADS) $(shell cat $(ECO_RTL_FILES) 2>/dev/null | sha256sum))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_BUILD)/synth_stages \
	SYNTH_REPORTS=$(ECO_REPORTS) REPORTS=$(ECO_REPORTS) LOGS=$(ECO_LOGS) \
	  $(RUN_SYNTH) > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(ECO_LOGS)/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(ECO_REPORTS)/synth_results.txt

# ----------------------------------------------------------------------------
# Mask layers against release 1.2
# ----------------------------------------------------------------------------

# The ECO's GDS against release 1.2's, layer by layer: the report names the
# layers that differ, for the integration notes, and fails when any base
# layer differs.
GDS_RELEASE_12     ?= $(BASE_BUILD)/6_final.gds
GDS_RELEASE_13     ?= $(ECO_BUILD)/6_final.gds
GDS_LAYER_MAP      ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
GDS_LAYERS_SPOILED ?= $(ECO_BUILD)/gds_layers_spoiled

.PHONY: check-gds-layers check-gds-layers-fails

# One comparison: GDS a, GDS b, report
define compare_gds
$(PYTHON_EXE) eco/compare_gds.py --layers $(GDS_LAYER_MAP) --out $(3) $(1) $(2) > $(basename $(3)).log 2>&1
endef

check-gds-layers: $(GDS_RELEASE_12) $(GDS_RELEASE_13) eco/compare_gds.py
	@mkdir -p $(ECO_REPORTS)
	@start=$$(date +%s); \
	$(call compare_gds,$(GDS_RELEASE_12),$(GDS_RELEASE_13),$(ECO_REPORTS)/gds_layers.txt); status=$$?; \
	cat $(ECO_REPORTS)/gds_layers.txt 2> /dev/null || tail -n 5 $(ECO_REPORTS)/gds_layers.log; \
	echo "check-gds-layers: run in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && tail -n 1 $(ECO_REPORTS)/gds_layers.txt | grep -q ": PASS$$"

# The comparison must pass release 1.2's GDS against itself with no layer
# differing, and pass a copy with one met2 shape moved on met2 alone. It
# must fail each copy with a change in the base layers: one placed cell
# moved by 0.01 um, one poly shape moved in the layout of a cell kind (in
# every placement of it), one placed cell given a copy of its layout with
# one diffusion shape moved, and one box added on a layer outside the
# kit's layer map. Every layer's result must match the one that the
# spoiler finds on the flattened layers around its change. A missing GDS
# must fail as well.
GDS_LAYERS_FAULTS := metal instance cell shape unknown

check-gds-layers-fails: $(GDS_RELEASE_12) eco/compare_gds.py eco/spoil_gds.py
	@rm -rf $(GDS_LAYERS_SPOILED)
	@mkdir -p $(GDS_LAYERS_SPOILED)
	@$(call compare_gds,$(GDS_RELEASE_12),$(GDS_RELEASE_12),$(GDS_LAYERS_SPOILED)/unspoiled.txt) || \
	  { tail -n 5 $(GDS_LAYERS_SPOILED)/unspoiled.log; echo "the layer comparison fails release 1.2's GDS against itself"; exit 1; }
	@grep -q "^gds layers: differing layers: none$$" $(GDS_LAYERS_SPOILED)/unspoiled.txt || \
	  { echo "the layer comparison finds differences in release 1.2's GDS against itself"; exit 1; }
	@tail -n 1 $(GDS_LAYERS_SPOILED)/unspoiled.txt
	@for fault in $(GDS_LAYERS_FAULTS); do \
	  folder=$(GDS_LAYERS_SPOILED)/$$fault; mkdir -p $$folder; \
	  $(PYTHON_EXE) eco/spoil_gds.py --gds $(GDS_RELEASE_12) --fault $$fault --output $$folder/spoiled.gds \
	    --expected $$folder/expected.txt > $$folder/spoil.log 2>&1 || { tail -n 5 $$folder/spoil.log; exit 1; }; \
	  grep "^spoil gds:" $$folder/spoil.log; \
	  $(call compare_gds,$(GDS_RELEASE_12),$$folder/spoiled.gds,$$folder/report.txt); status=$$?; \
	  tail -n 1 $$folder/report.txt 2> /dev/null | grep ": \(PASS\|FAIL\)$$" || { tail -n 5 $$folder/report.log; exit 1; }; \
	  awk '$$NF == "differs" || $$NF == "merged-identical" {print $$2, $$NF}' $$folder/report.txt | \
	    LC_ALL=C sort > $$folder/found.txt; \
	  LC_ALL=C sort -o $$folder/expected.txt $$folder/expected.txt; \
	  cmp -s $$folder/expected.txt $$folder/found.txt || \
	    { echo "the layer comparison did not find exactly the layers changed by the $$fault fault:"; \
	      diff $$folder/expected.txt $$folder/found.txt; exit 1; }; \
	  case $$fault in \
	    metal)   want=0; verdict=" differing (0 base layers), 0 unknown, .*: PASS$$";; \
	    unknown) want=1; verdict=" differing (1 base layers), 1 unknown, .*: FAIL$$";; \
	    *)       want=1; verdict=" differing ([1-9][0-9]* base layers), 0 unknown, .*: FAIL$$";; \
	  esac; \
	  test $$status -eq $$want && tail -n 1 $$folder/report.txt | grep -q "$$verdict" || \
	    { echo "the layer comparison gave the wrong verdict on the copy with the $$fault fault"; exit 1; }; \
	  echo "the layer comparison gives the right verdict on the $$fault fault, on exactly the layers changed, as it must"; \
	done
	@if $(call compare_gds,$(GDS_RELEASE_12),$(GDS_LAYERS_SPOILED)/missing.gds,$(GDS_LAYERS_SPOILED)/missing.txt); then \
	  echo "the layer comparison passed a missing GDS"; exit 1; \
	fi
	@tail -n 2 $(GDS_LAYERS_SPOILED)/missing.txt
	@grep -q "^gds layers: not compared: FAIL$$" $(GDS_LAYERS_SPOILED)/missing.txt || \
	  { echo "the layer comparison gave no verdict on a missing GDS"; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the layout on the change
# ----------------------------------------------------------------------------

# The base's own checks that read the layout run again on the change's
# folder, with its final views taken as made. The trunk wiring is held to
# release 1.2's final database, and the spare report to release 1.2's.
ECO_MADE  := $(addprefix $(ECO_BUILD)/,6_final.odb 6_final.def 6_final.v 6_final.gds 1_synth.v)
ECO_CHECK  = SPARES_BASE=$(BASE_REPORT)/6_final_spares.txt $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) \
             SPARES_USED=eco/spares_used TRUNKS_HELD=$(BASE_BUILD)/6_final.odb NETLIST=$(ECO_BUILD)/6_final.v

ECO_LAYOUT_CHECKS := check-spares check-sram-pins check-trunk-wiring handoff check-handoff clock-report \
                     check-trunks handoff-compare

.PHONY: $(addprefix eco-,$(ECO_LAYOUT_CHECKS)) eco-check-spares-fails eco-scan-shift eco-reset-sim

$(addprefix eco-,$(ECO_LAYOUT_CHECKS)): eco-%: $(ECO_MADE)
	@test -f $(BASE_REPORT)/6_final_spares.txt || $(MAKE) --no-print-directory check-spares > /dev/null
	$(ECO_CHECK) $*

# The spare report's rules of a change made: a base report with one cell
# moved fails rule base, and a used list that names a cell of a band
# cluster fails rule change.
ECO_SPARES_SPOILED := $(ECO_BUILD)/spares_spoiled

eco-check-spares-fails: $(ECO_BUILD)/6_final.odb flow/report_spares.tcl
	@test -f $(BASE_REPORT)/6_final_spares.txt || $(MAKE) --no-print-directory check-spares > /dev/null
	@rm -rf $(ECO_SPARES_SPOILED)
	@mkdir -p $(ECO_SPARES_SPOILED)
	@awk '!done && /^spare_registers_1_or1 / {sub(/ 763\.83 /, " 765.21 "); done = 1} {print}' \
	  $(BASE_REPORT)/6_final_spares.txt > $(ECO_SPARES_SPOILED)/moved_base.txt
	@! cmp -s $(BASE_REPORT)/6_final_spares.txt $(ECO_SPARES_SPOILED)/moved_base.txt || \
	  { echo "eco-check-spares-fails could not move a cell in the base report"; exit 1; }
	@{ cat eco/spares_used; echo spare_band_0_00_nand0; } > $(ECO_SPARES_SPOILED)/band_used
	@for case in base:$(ECO_SPARES_SPOILED)/moved_base.txt:eco/spares_used \
	             change:$(BASE_REPORT)/6_final_spares.txt:$(ECO_SPARES_SPOILED)/band_used; do \
	  rule=$${case%%:*}; rest=$${case#*:}; base=$${rest%%:*}; used=$${rest#*:}; \
	  if SPARES_DB=$(ECO_BUILD)/6_final.odb SPARES_REPORT=$(ECO_SPARES_SPOILED)/$$rule.txt SPARES_USED=$$used \
	     SPARES_BASE=$$base $(RUN_LAYOUT) flow/report_spares.tcl > $(ECO_SPARES_SPOILED)/$$rule.log 2>&1; then \
	    echo "the spare report passed the spoiled case $$rule"; exit 1; \
	  fi; \
	  grep "^FAIL $$rule " $(ECO_SPARES_SPOILED)/$$rule.txt || \
	    { echo "the spare report did not fail rule $$rule"; tail -n 5 $(ECO_SPARES_SPOILED)/$$rule.log; exit 1; }; \
	  echo "the spare report fails rule $$rule on its spoiled case, as it must"; \
	done

# Scan shift through the chains of the change's netlist, with the spare
# flops that it uses
eco-scan-shift: $(ECO_BUILD)/6_final.v
	$(RUN_SCAN_SHIFT) -o $(ECO_BUILD)/scan_shift $(ECO_BUILD)/6_final.v

# Reset from all-x on the change's netlist, with the patched bench
eco-reset-sim: $(ECO_BUILD)/6_final.v $(ECO_SRC)/patched.stamp
	$(RUN_RESET_SIM_ECO) -o $(abspath $(ECO_BUILD))/reset_sim $(abspath $(ECO_BUILD)/6_final.v)

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------

.PHONY: eco-bench

eco-bench: $(ECO_SRC)/patched.stamp
	signoff run signoff/$(ECO_DESIGN).toml --only lock,design,bench -j 8

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The register block's area with the two spare clusters and the read-data
# flops; the change's wires and used cells are drawn over its cells.
ECO_PICTURE_AREA := 640 1020 880 1290

runs/jd_engine_eco_area.png: $(ECO_BUILD)/6_final.def eco/picture.tcl eco/picture_change.py eco/spares_used
	PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/picture.tcl > $(ECO_LOGS)/picture.log 2>&1 || \
	  { tail -n 20 $(ECO_LOGS)/picture.log; exit 1; }
	python3 eco/picture_change.py --def $(ECO_BUILD)/6_final.def --lef $(CELL_LEF) \
	  --nets $(ECO_BUILD)/eco_touched.txt --cells eco/spares_used --area "$(ECO_PICTURE_AREA)" --image $@

# ----------------------------------------------------------------------------
# Timing of the change's nets
# ----------------------------------------------------------------------------

# Transition and slack of each touched net on the layout tool's own
# extraction, a quick look ahead of sign-off
$(ECO_REPORTS)/eco_timing.txt: $(ECO_BUILD)/6_final.odb eco/report.tcl $(ECO_HOOKS)/report.tcl
	$(call eco_layout,report,eco_3_report)
	@tail -n 1 $@
