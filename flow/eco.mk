# release 1.1: a functional ECO on the routed top of release 1.0, which the stages above rebuild from
# the committed RTL; the ECO's RTL and bench are the committed ones with the patches in eco/NAME/,
# applied to a copy, and its layout change is eco/NAME/change.tcl
.PHONY: eco-sources eco-synth eco eco-final eco-gds eco-signoff eco-selftest eco-picture eco-base-bench

ECO ?= core_reset
ECO_SOURCES = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_CHANGE ?= eco/$(ECO)/change.tcl
ECO_RTL = $(ECO_SOURCES)/rtl/zcull_pkg.sv $(filter-out %/zcull_pkg.sv,$(addprefix $(ECO_SOURCES)/,$(wildcard rtl/*.sv)))
ECO_BENCH = $(addprefix $(ECO_SOURCES)/,$(wildcard tb/*.sv))

# the patched copy
$(ECO_SOURCES)/sources.stamp: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv) FORCE
	$(stamp)
$(ECO_SOURCES)/applied: $(ECO_SOURCES)/sources.stamp
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	@cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	@echo "$(ECO): sources patched"
	@touch $@
$(ECO_RTL) $(ECO_BENCH): $(ECO_SOURCES)/applied
	@true
eco-sources: $(ECO_SOURCES)/applied

# synthesis of the changed RTL, which the equivalence checks and sign-off compare the ECO with
$(ECO_DIR)/%: export SDC = constraints/zcull_func.sdc
$(ECO_DIR)/%: export MACRO_LEFS = $(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef
$(ECO_DIR)/%: export MACRO_LIBS = $(MACRO_LIB) $(SLICE_VIEWS)/zcull_slice_slow.lib
$(ECO_DIR)/%: export SLOW_MACRO_LIBS = $(MACRO_LIB) $(TOP_SLICE_VIEWS)/zcull_slice_slow.lib
$(ECO_DIR)/%: export FAST_MACRO_LIBS = $(MACRO_LIB) $(TOP_SLICE_VIEWS)/zcull_slice_fast.lib
$(ECO_DIR)/%: export LAYOUT_TOOL_SCRIPT = tools/layout.tcl
$(ECO_DIR)/%: export EDIT_TOOL_SCRIPT = tools/edits.tcl
$(eval $(call synthesis,zcull,$(ECO_DIR),zcull_slice,$(SLICE_VIEW_FILES),$(ECO_RTL)))
eco-synth: $(ECO_DIR)/synth.v

# the change on the routed start, then the proof that the changed netlist is the changed RTL;
# a change that fails the proof leaves no layout behind
ECO_STAGE_INPUTS = flow/zcull/eco.tcl $(ECO_CHANGE) flow/open.tcl flow/zcull/open.tcl flow/zcull/settings.tcl \
  flow/report.tcl tools/layout.tcl tools/edits.tcl flow/kit.mk tools/equiv_zcull.yaml
$(ECO_DIR)/10_eco.stamp: $(TOP_DIR)/9_detail_route.stamp $(ECO_DIR)/synth.stamp $(ECO_STAGE_INPUTS) FORCE
	$(stamp)
$(ECO_DIR)/10_eco.odb: $(ECO_DIR)/10_eco.stamp $(TOP_DIR)/9_detail_route.odb $(ECO_DIR)/synth.v
	@echo "zcull: ECO $(ECO)"
	@mkdir -p $(@D)/logs
	@DESIGN=zcull SETTINGS=flow/zcull/settings.tcl INPUT=$(TOP_DIR)/9_detail_route.odb OUTPUT=$@ CHANGE=$(ECO_CHANGE) \
	  $(PNR) flow/zcull/eco.tcl > $(@D)/logs/10_eco.log 2>&1 || { tail -20 $(@D)/logs/10_eco.log; exit 1; }
	@grep -h -E "^(eco|WNS|TNS|hold|SLVT|route|antenna)" $(@D)/logs/10_eco.log
	$(call eco_proof,$(@D)/10_eco.v,$(@D)/proof,$(ECO_RTL),$(@D)/stages)
eco: $(ECO_DIR)/10_eco.odb

$(ECO_DIR)/final.odb: $(ECO_DIR)/10_eco.odb
	@cp $(ECO_DIR)/10_eco.def $(ECO_DIR)/final.def
	@cp $(ECO_DIR)/10_eco.v $(ECO_DIR)/final.v
	@cp $< $@
$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb
eco-final: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(SLICE_DIR)/final.gds flow/gds.py
	@echo "zcull: ECO GDS"
	@$(PYTHON) flow/gds.py --def $(ECO_DIR)/final.def --top zcull --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(abspath $(SLICE_VIEWS)/zcull_slice.lef) --cells $(CELL_GDS) \
	  --blocks $(SLICE_DIR)/final.gds --allow-empty 'fakeregfile_.*' $@ \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/logs/gds.log
eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.spef: $(ECO_DIR)/final.def $(SLICE_VIEWS)/zcull_slice.lef flow/spef.tcl
	@echo "zcull: ECO parasitics"
	@INPUT=$< OUTPUT=$@ MACRO_LEFS="$(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef" LIBS="$(SLOW_LIBS)" RULES=$(RC_RULES) \
	  $(EXTRACT) flow/spef.tcl > $(ECO_DIR)/logs/spef.log 2>&1 || { tail -20 $(ECO_DIR)/logs/spef.log; exit 1; }

# the routed start is the top of release 1.0, so the [frozen] table compares the ECO with it
eco-signoff: $(ECO_DIR)/final.gds $(ECO_SOURCES)/applied $(TOP_DIR)/final.odb
	signoff run signoff/zcull_eco.toml --out $(ECO_DIR)/signoff -j 8

eco-picture: $(ECO_DIR)/final.odb
	@QT_QPA_PLATFORM=offscreen INPUT=$(ECO_DIR)/final.def OUTPUT=$(ECO_DIR)/final.png \
	  MACRO_LEFS="$(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_DIR)/logs/final_picture.log 2>&1
	@echo "$(ECO_DIR)/final.png"

# a change that leaves the slices' port register out of the hold is not the changed RTL, so the
# stage must fail on it at the proof and leave no layout
ECO_BAD_DIR = build/zcull_eco_bad
eco-selftest: $(TOP_DIR)/9_detail_route.odb $(ECO_DIR)/synth.v
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	@cp -rp $(ECO_DIR)/stages $(ECO_DIR)/synth.v $(ECO_DIR)/synth.stamp $(ECO_BAD_DIR)/
	@sed -f tests/cases/eco_unheld_port_reset.sed $(ECO_CHANGE) > $(ECO_BAD_DIR)/change.tcl
	@! cmp -s $(ECO_CHANGE) $(ECO_BAD_DIR)/change.tcl || { echo "the bad change equals the ECO's own"; exit 1; }
	@if $(MAKE) --no-print-directory ECO_DIR=$(ECO_BAD_DIR) ECO_CHANGE=$(ECO_BAD_DIR)/change.tcl \
	  $(ECO_BAD_DIR)/10_eco.odb > $(ECO_BAD_DIR)/selftest.log 2>&1; then \
	  echo "the ECO stage passed a change that is not the changed RTL"; exit 1; fi
	@test ! -e $(ECO_BAD_DIR)/10_eco.odb || { echo "the failed ECO left its layout"; exit 1; }
	@grep -h "Verdict" $(ECO_BAD_DIR)/selftest.log
	@echo "the ECO stage fails on a change that is not the changed RTL, as it should"

# the ECO's bench case on the RTL of release 1.0, where it must fail
ECO_BASE_BENCH = $(ECO_DIR)/base_bench
eco-base-bench: $(ECO_SOURCES)/applied
	@mkdir -p $(ECO_BASE_BENCH)
	@$(SIM_RUN) zcull_tb --timescale 1ns/1ps $(RTL) rtl/macros/fakeregfile_128x64.v \
	  $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ECO_BENCH) \
	  +test=short_resets +period_ns=0.8889 > $(ECO_BASE_BENCH)/short_resets.log 2>&1; \
	  grep -h -E "core reset .*: (pass|FAIL)|^BENCH" $(ECO_BASE_BENCH)/short_resets.log; \
	  grep -q "^BENCH FAIL" $(ECO_BASE_BENCH)/short_resets.log && ! grep -q "^BENCH PASS" $(ECO_BASE_BENCH)/short_resets.log \
	  || { echo "the short-reset case does not fail on the RTL of release 1.0"; exit 1; }
