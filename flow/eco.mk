.PHONY: eco eco-selftest

# a change on the routed top is a script that finds its objects by query (ECO_CHANGE), with a patch
# of the RTL (ECO_PATCH) when it changes the function; without a patch it must keep the committed RTL
ECO_DIR ?= build/zcull_eco
ECO_CHANGE ?=
ECO_PATCH ?=
ECO_START = $(TOP_DIR)/10_hold

# the reference RTL, patched in a copy when a patch is given
ifneq ($(ECO_PATCH),)
.PHONY: eco-sources
ECO_SOURCES = $(ECO_DIR)/src
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(RTL))
$(ECO_SOURCES)/sources.stamp: $(ECO_PATCH) $(RTL) FORCE
	$(stamp)
$(ECO_SOURCES)/applied: $(ECO_SOURCES)/sources.stamp
	@rm -rf $(ECO_SOURCES)/rtl
	@cp -r rtl $(ECO_SOURCES)/
	@patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	@touch $@
$(ECO_RTL): $(ECO_SOURCES)/applied
	@true
eco-sources: $(ECO_SOURCES)/applied
else
ECO_RTL = $(RTL)
endif

$(ECO_DIR)/%: export SDC = constraints/zcull_func.sdc
$(ECO_DIR)/%: export MACRO_LEFS = $(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef
$(ECO_DIR)/%: export MACRO_LIBS = $(MACRO_LIB) $(SLICE_VIEWS)/zcull_slice_slow.lib
$(ECO_DIR)/%: export SLOW_MACRO_LIBS = $(MACRO_LIB) $(TOP_SLICE_VIEWS)/zcull_slice_slow.lib
$(ECO_DIR)/%: export FAST_MACRO_LIBS = $(MACRO_LIB) $(TOP_SLICE_VIEWS)/zcull_slice_fast.lib
$(ECO_DIR)/%: export LAYOUT_TOOL_SCRIPT = tools/layout.tcl
$(ECO_DIR)/%: export EDIT_TOOL_SCRIPT = tools/edits.tcl

# the change on the routed top, then the proof that the changed netlist is the reference RTL; the
# stage writes its layout only when the changed paths meet timing, and a failed proof removes it
ECO_STAGE_INPUTS = flow/zcull/eco.tcl $(ECO_CHANGE) $(ECO_RTL) flow/open.tcl flow/zcull/open.tcl \
  flow/zcull/port_budgets.tcl constraints/zcull_slice_func.sdc \
  flow/zcull/settings.tcl flow/report.tcl tools/layout.tcl tools/edits.tcl tools/equiv.mk tools/equiv_zcull.yaml flow/kit.mk
ECO_LAYOUT = $(addprefix $(ECO_DIR)/10_eco.,odb def v)
$(ECO_DIR)/10_eco.stamp: $(ECO_START).stamp $(ECO_STAGE_INPUTS) FORCE
	$(stamp)
$(ECO_DIR)/10_eco.odb: $(ECO_DIR)/10_eco.stamp $(ECO_START).odb
	@test -n "$(ECO_CHANGE)" || { echo "give the change script as ECO_CHANGE"; exit 1; }
	@echo "zcull: ECO $(ECO_CHANGE)$(if $(ECO_PATCH), with $(ECO_PATCH))"
	@rm -f $(ECO_LAYOUT)
	@mkdir -p $(@D)/logs
	@DESIGN=zcull SETTINGS=flow/zcull/settings.tcl INPUT=$(ECO_START).odb OUTPUT=$@ CHANGE=$(ECO_CHANGE) \
	  $(PNR) flow/zcull/eco.tcl > $(@D)/logs/10_eco.log 2>&1 || { tail -20 $(@D)/logs/10_eco.log; exit 1; }
	@grep -h -E "^(eco|WNS|TNS|hold|SLVT|route|antenna)" $(@D)/logs/10_eco.log
	$(call eco_proof,$(@D)/10_eco.v,$(@D)/proof,$(ECO_RTL),$(TOP_DIR)/stages,$(ECO_LAYOUT))
eco: $(ECO_DIR)/10_eco.odb

# the stage on its own two cases: a slowed path, which its repair must mend on the changed nets and
# which the proof must pass against the committed RTL, and the same change with an inverter in place of
# the delay cell, which must fail at the proof and leave no layout
ECO_BAD_DIR = build/zcull_eco_bad
ECO_CASE = tests/cases/eco_slow_path.tcl
eco-selftest: $(ECO_START).odb
	@$(MAKE) --no-print-directory ECO_CHANGE=$(ECO_CASE) ECO_PATCH= $(ECO_DIR)/10_eco.odb
	@awk '/^repair (added|removed|resized) / { count += $$3 } END { exit count == 0 }' $(ECO_DIR)/reports/eco_scope.txt \
	  || { echo "the repair left the netlist as it was"; exit 1; }
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	@sed -f tests/cases/eco_slow_path_inverted.sed $(ECO_CASE) > $(ECO_BAD_DIR)/change.tcl
	@! cmp -s $(ECO_CASE) $(ECO_BAD_DIR)/change.tcl || { echo "the inverted case equals the passing one"; exit 1; }
	@if $(MAKE) --no-print-directory ECO_DIR=$(ECO_BAD_DIR) ECO_CHANGE=$(ECO_BAD_DIR)/change.tcl ECO_PATCH= \
	  $(ECO_BAD_DIR)/10_eco.odb > $(ECO_BAD_DIR)/selftest.log 2>&1; then \
	  echo "the ECO stage passed a change that is not the RTL"; exit 1; fi
	@$(call eco_refuted,$(ECO_BAD_DIR)/proof) || { tail -5 $(ECO_BAD_DIR)/selftest.log; echo "the inverted case failed before its proof"; exit 1; }
	@! ls $(ECO_BAD_DIR)/10_eco.* 2>/dev/null | grep -v stamp || { echo "the failed ECO left its layout"; exit 1; }
	@echo "the ECO stage repairs and proves a slowed path, and refuses the inverted one"

.PHONY: metal-eco metal-eco-signoff metal-eco-selftest

# a metal-only change on the routed top with spares: the change script (METAL_CHANGE) may only
# reconnect pins of placed cells and spares, and the reference RTL is patched by METAL_PATCH
METAL_DIR ?= build/zcull_metal
METAL_CHANGE ?=
METAL_PATCH ?=
METAL_START ?= $(TOP_DIR)/10_hold

ifneq ($(METAL_PATCH),)
METAL_SOURCES = $(METAL_DIR)/src
METAL_RTL = $(addprefix $(METAL_SOURCES)/,$(RTL))
$(METAL_SOURCES)/sources.stamp: $(METAL_PATCH) $(RTL) FORCE
	$(stamp)
$(METAL_SOURCES)/applied: $(METAL_SOURCES)/sources.stamp
	@rm -rf $(METAL_SOURCES)/rtl
	@cp -r rtl $(METAL_SOURCES)/
	@patch -p1 -s -d $(METAL_SOURCES) < $(METAL_PATCH)
	@touch $@
$(METAL_RTL): $(METAL_SOURCES)/applied
	@true
else
METAL_RTL = $(RTL)
endif

$(METAL_DIR)/%: export SDC = constraints/zcull_func.sdc
$(METAL_DIR)/%: export MACRO_LEFS = $(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef
$(METAL_DIR)/%: export MACRO_LIBS = $(MACRO_LIB) $(SLICE_VIEWS)/zcull_slice_slow.lib
$(METAL_DIR)/%: export SLOW_MACRO_LIBS = $(MACRO_LIB) $(TOP_SLICE_VIEWS)/zcull_slice_slow.lib
$(METAL_DIR)/%: export FAST_MACRO_LIBS = $(MACRO_LIB) $(TOP_SLICE_VIEWS)/zcull_slice_fast.lib

# the stage refuses a change that touches any instance before it routes, routes only the changed nets,
# and writes its layout when no other wire moved and the changed paths meet timing; a failed proof
# removes the layout
METAL_STAGE_INPUTS = flow/zcull/eco_metal.tcl $(METAL_CHANGE) $(METAL_RTL) flow/zcull/open.tcl \
  flow/zcull/port_budgets.tcl constraints/zcull_slice_func.sdc flow/zcull/settings.tcl flow/report.tcl \
  tools/equiv.mk tools/equiv_zcull.yaml flow/kit.mk
METAL_LAYOUT = $(addprefix $(METAL_DIR)/10_metal.,odb def v)
$(METAL_DIR)/10_metal.stamp: $(METAL_START).stamp $(METAL_STAGE_INPUTS) FORCE
	$(stamp)
$(METAL_DIR)/10_metal.odb: $(METAL_DIR)/10_metal.stamp $(METAL_START).odb
	@test -n "$(METAL_CHANGE)" || { echo "give the change script as METAL_CHANGE"; exit 1; }
	@echo "zcull: metal-only ECO $(METAL_CHANGE)$(if $(METAL_PATCH), with $(METAL_PATCH))"
	@rm -f $(METAL_LAYOUT)
	@mkdir -p $(@D)/logs
	@DESIGN=zcull SETTINGS=flow/zcull/settings.tcl INPUT=$(METAL_START).odb OUTPUT=$@ CHANGE=$(METAL_CHANGE) \
	  $(PNR) flow/zcull/eco_metal.tcl > $(@D)/logs/10_metal.log 2>&1 \
	  || { grep -h "^metal refused" $(@D)/logs/10_metal.log; tail -5 $(@D)/logs/10_metal.log; exit 1; }
	@grep -h -E "^(metal|WNS|TNS|hold|route)" $(@D)/logs/10_metal.log
	$(call eco_proof,$(@D)/10_metal.v,$(@D)/proof,$(METAL_RTL),$(TOP_DIR)/stages,$(METAL_LAYOUT))
metal-eco: $(METAL_DIR)/10_metal.odb

# sign-off of the changed top against its start, for the frozen layers and timing
metal-eco-signoff: $(METAL_DIR)/10_metal.odb
	signoff run signoff/zcull_metal.toml -D metal=$(METAL_DIR) -D start=$(METAL_START) \
	  --only frozen,timing --out $(METAL_DIR)/signoff -j 4

# three cases on the stage: a status bit built from spares, which must pass the proof and sign-off's
# frozen and timing checks; the same with one new cell, which must be refused before routing; and the
# same with one wrong connection, which must fail at the proof and leave no layout
METAL_CASE = tests/cases/metal_eco_change.tcl
METAL_CASE_PATCH = tests/cases/metal_eco_change.patch
METAL_NEW_CELL_DIR = build/zcull_metal_new_cell
METAL_WRONG_PIN_DIR = build/zcull_metal_wrong_pin
metal-eco-selftest: $(METAL_START).odb
	@$(MAKE) --no-print-directory METAL_CHANGE=$(METAL_CASE) METAL_PATCH=$(METAL_CASE_PATCH) metal-eco-signoff
	@rm -rf $(METAL_NEW_CELL_DIR) && mkdir -p $(METAL_NEW_CELL_DIR)
	@sed -f tests/cases/metal_eco_new_cell.sed $(METAL_CASE) > $(METAL_NEW_CELL_DIR)/change.tcl
	@! cmp -s $(METAL_CASE) $(METAL_NEW_CELL_DIR)/change.tcl || { echo "the new cell case equals the passing one"; exit 1; }
	@if $(MAKE) --no-print-directory METAL_DIR=$(METAL_NEW_CELL_DIR) METAL_CHANGE=$(METAL_NEW_CELL_DIR)/change.tcl \
	  METAL_PATCH=$(METAL_CASE_PATCH) $(METAL_NEW_CELL_DIR)/10_metal.odb > $(METAL_NEW_CELL_DIR)/selftest.log 2>&1; then \
	  echo "the metal-only stage took a change that adds a cell"; exit 1; fi
	@grep -q "^metal refused: added " $(METAL_NEW_CELL_DIR)/logs/10_metal.log \
	  || { tail -5 $(METAL_NEW_CELL_DIR)/selftest.log; echo "the new cell case failed without the refusal"; exit 1; }
	@! grep -E "DRT-|route violations" $(METAL_NEW_CELL_DIR)/logs/10_metal.log || { echo "the refused change was routed"; exit 1; }
	@! ls $(METAL_NEW_CELL_DIR)/10_metal.* 2>/dev/null | grep -v stamp || { echo "the refused change left a layout"; exit 1; }
	@rm -rf $(METAL_WRONG_PIN_DIR) && mkdir -p $(METAL_WRONG_PIN_DIR)
	@sed -f tests/cases/metal_eco_wrong_pin.sed $(METAL_CASE) > $(METAL_WRONG_PIN_DIR)/change.tcl
	@! cmp -s $(METAL_CASE) $(METAL_WRONG_PIN_DIR)/change.tcl || { echo "the wrong pin case equals the passing one"; exit 1; }
	@if $(MAKE) --no-print-directory METAL_DIR=$(METAL_WRONG_PIN_DIR) METAL_CHANGE=$(METAL_WRONG_PIN_DIR)/change.tcl \
	  METAL_PATCH=$(METAL_CASE_PATCH) $(METAL_WRONG_PIN_DIR)/10_metal.odb > $(METAL_WRONG_PIN_DIR)/selftest.log 2>&1; then \
	  echo "the metal-only stage passed a change that is not the patched RTL"; exit 1; fi
	@$(call eco_refuted,$(METAL_WRONG_PIN_DIR)/proof) \
	  || { tail -5 $(METAL_WRONG_PIN_DIR)/selftest.log; echo "the wrong pin case failed before its proof"; exit 1; }
	@! ls $(METAL_WRONG_PIN_DIR)/10_metal.* 2>/dev/null | grep -v stamp || { echo "the failed change left its layout"; exit 1; }
	@echo "the metal-only stage builds a status bit from spares, refuses a new cell and a wrong connection"
