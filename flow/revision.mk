.PHONY: revision-sources revision revision-signoff

# the metal revision of release 1.5: the RTL and bench patches of eco/ applied to copies, the change
# script run by the metal-only stage on the routed top, and the revised top's own views
REV_DIR ?= build/zcull_rev
REV_SOURCES = $(REV_DIR)/src
REV_RTL = $(addprefix $(REV_SOURCES)/,$(RTL))
REV_BENCH = $(addprefix $(REV_SOURCES)/,$(wildcard tb/*.sv))
REV_CHANGE = eco/change.tcl

$(REV_SOURCES)/sources.stamp: eco/rtl.patch eco/tb.patch $(RTL) $(wildcard tb/*.sv) FORCE
	$(stamp)
$(REV_SOURCES)/applied: $(REV_SOURCES)/sources.stamp
	@rm -rf $(REV_SOURCES)/rtl $(REV_SOURCES)/tb
	@cp -r rtl tb $(REV_SOURCES)/
	@patch -p1 -s -d $(REV_SOURCES) < eco/rtl.patch
	@if [ -s eco/tb.patch ]; then patch -p1 -s -d $(REV_SOURCES) < eco/tb.patch; fi
	@touch $@
$(REV_RTL) $(REV_BENCH): $(REV_SOURCES)/applied
	@true
revision-sources: $(REV_SOURCES)/applied

# synthesis of the revised RTL, the reference of sign-off's equivalence check
$(REV_DIR)/%: export SDC = constraints/zcull_func.sdc
$(REV_DIR)/%: export MACRO_LEFS = $(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef
$(REV_DIR)/%: export MACRO_LIBS = $(MACRO_LIB) $(SLICE_VIEWS)/zcull_slice_slow.lib
$(eval $(call synthesis,zcull,$(REV_DIR),zcull_slice,$(SLICE_VIEW_FILES),$(REV_RTL)))

# the change on release 1.4's routed top, proved against the revised RTL; the metal-only stage
# reruns only when its inputs change
.PHONY: revision-stage
revision-stage: $(REV_SOURCES)/applied $(REV_CHANGE)
	@$(MAKE) --no-print-directory METAL_DIR=$(REV_DIR) METAL_CHANGE=$(REV_CHANGE) METAL_PATCH= \
	  METAL_RTL="$(REV_RTL)" METAL_START=$(TOP_DIR)/9_detail_route $(REV_DIR)/10_metal.odb
$(REV_DIR)/final.odb: revision-stage
	@if ! cmp -s $(REV_DIR)/10_metal.odb $@; then cp $(REV_DIR)/10_metal.def $(REV_DIR)/final.def; \
	  cp $(REV_DIR)/10_metal.v $(REV_DIR)/final.v; cp $(REV_DIR)/10_metal.odb $@; fi
$(REV_DIR)/final.def $(REV_DIR)/final.v: $(REV_DIR)/final.odb
revision: $(REV_DIR)/final.odb

$(REV_DIR)/final.gds: $(REV_DIR)/final.odb $(SLICE_DIR)/final.gds flow/gds.py
	@echo "zcull revision: GDS"
	@$(PYTHON) flow/gds.py --def $(REV_DIR)/final.def --top zcull --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(abspath $(SLICE_VIEWS)/zcull_slice.lef) --cells $(CELL_GDS) \
	  --blocks $(SLICE_DIR)/final.gds --allow-empty 'fakeregfile_.*' $@ \
	  > $(REV_DIR)/logs/gds.log 2>&1 || { tail -20 $(REV_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(REV_DIR)/logs/gds.log

$(REV_DIR)/final.spef: $(REV_DIR)/final.def $(SLICE_VIEWS)/zcull_slice.lef flow/spef.tcl
	@echo "zcull revision: parasitics"
	@INPUT=$< OUTPUT=$@ MACRO_LEFS="$(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef" LIBS="$(SLOW_LIBS)" RULES=$(RC_RULES) \
	  $(EXTRACT) flow/spef.tcl > $(REV_DIR)/logs/spef.log 2>&1 || { tail -20 $(REV_DIR)/logs/spef.log; exit 1; }

# the whole sign-off of the revision, against release 1.4's routed top
revision-signoff: $(REV_DIR)/final.gds $(REV_DIR)/synth.v $(REV_RTL) $(REV_BENCH)
	signoff run signoff/zcull_rev.toml --out $(REV_DIR)/signoff -j 8

# the project's own checks on the revision: the release 1.4 checks of the top, run on the revised top
# with release 1.4's slice, and the four-state reset check on the revised RTL
REV_CHECKS_DIR = build/checks_rev
REV_ON = RELEASE_TOP_DIR=$(REV_DIR) TOP_OUT=$(REV_DIR) CHECKS_DIR=$(REV_CHECKS_DIR) \
  SLICE_PORTS_DIR=build/slice_ports_rev HOLD_CLASSES_INPUT=$(REV_DIR)/final.odb HOLD_CLASSES_SPEF=$(REV_DIR)/final.spef
REV_TOP_CHECKS = cell-mix-check scan-shift-check reset-x-netlist-check top-taps flat-timing top-ports top-hold-classes
REV_OWN_CHECKS = revision-reset-x-check revision-changed-paths revision-changed-paths-selftest revision-layers \
  revision-layers-selftest revision-spares-selftest revision-bench-check revision-mutants revision-mutants-selftest
.PHONY: revision-reset-x-check revision-checks
revision-reset-x-check: $(REV_SOURCES)/applied
	@mkdir -p $(REV_CHECKS_DIR)
	$(SIM_RUN) zcull_reset_x_tb $(REV_RTL) rtl/macros/fakeregfile_128x64.v $(RTL_CELL_MODELS) tests/zcull_reset_x_tb.sv \
	  > $(REV_CHECKS_DIR)/reset_x.log 2>&1 || { tail -5 $(REV_CHECKS_DIR)/reset_x.log; exit 1; }
	@grep -h "no control output is unknown" $(REV_CHECKS_DIR)/reset_x.log

revision-checks: $(REV_DIR)/final.odb $(REV_DIR)/final.spef
	@status=0; \
	$(FLOORPLAN_CHECK) --level zcull --stage legal --def $(REV_DIR)/final.def \
	  --settings flow/zcull/settings.tcl --lef $(FLOORPLAN_LEFS) $(SLICE_VIEWS)/zcull_slice.lef || status=1; \
	for target in $(REV_TOP_CHECKS); do \
	  $(MAKE) --no-print-directory $(REV_ON) $$target || { echo "$$target failed on the revision"; status=1; }; done; \
	for target in $(REV_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; done; \
	exit $$status

# the paths through the nets that the change touched, in each mode at both corners
.PHONY: revision-changed-paths
revision-changed-paths: $(REV_DIR)/final.odb $(REV_DIR)/final.spef
	@status=0; for mode in func shift; do \
	  INPUT=$(REV_DIR)/final.odb SPEF=$(REV_DIR)/final.spef SCOPE=$(REV_DIR)/reports/metal_scope.txt MODE=$$mode OUTPUT=$(REV_DIR)/logs/changed_paths \
	  $(TOP_CORNERS) SDC=constraints/zcull_$$mode.sdc $(PNR) checks/changed_paths.tcl > $(REV_DIR)/logs/changed_paths_$$mode.log 2>&1 \
	  || status=1; grep -h "^changed paths\|^FAIL" $(REV_DIR)/logs/changed_paths_$$mode.log || status=1; done; exit $$status

# the same timing under a setup uncertainty of 300 ps must fail
.PHONY: revision-changed-paths-selftest
revision-changed-paths-selftest: $(REV_DIR)/final.odb $(REV_DIR)/final.spef
	@mkdir -p $(REV_DIR)/tight
	@{ cat constraints/zcull_func.sdc; grep -v "^source constraints" tests/cases/flat_timing_tight.sdc; } > $(REV_DIR)/tight/zcull_func.sdc
	@cp constraints/zcull_slice_func.sdc $(REV_DIR)/tight/
	@if INPUT=$(REV_DIR)/final.odb SPEF=$(REV_DIR)/final.spef SCOPE=$(REV_DIR)/reports/metal_scope.txt MODE=func \
	  OUTPUT=$(REV_DIR)/logs/changed_paths $(TOP_CORNERS) SDC=$(REV_DIR)/tight/zcull_func.sdc \
	  $(PNR) checks/changed_paths.tcl > $(REV_DIR)/logs/changed_paths_tight.log 2>&1; then \
	  echo "changed paths passed under a setup uncertainty of 300 ps"; exit 1; fi
	@grep -q "^changed paths func slow setup: worst -" $(REV_DIR)/logs/changed_paths_tight.log \
	  || { tail -3 $(REV_DIR)/logs/changed_paths_tight.log; exit 1; }
	@echo "changed paths fails under a setup uncertainty of 300 ps, as it should"
