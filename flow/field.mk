.PHONY: field-inputs field-table field-layers-selftest field field-checks field-signoff field-swap-selftest field-ladder-check field-ladder-check-selftest field-picture

# the field is placed and drawn in the floorplan, and its rows take fill before detailed routing
$(TOP_DIR)/1_floorplan.stamp $(TOP_DIR)/9_detail_route.stamp: flow/zcull/revision_field.tcl

# no other net on M2 to M7 in a ladder's area of the routed top
FIELD_CHECK_DEF ?= $(TOP_DIR)/final.def
FIELD_CHECK_OUT ?= $(TOP_DIR)/reports/field_ladder.txt
FIELD_CHECK = SETTINGS=flow/zcull/settings.tcl MACRO_LEFS="$(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef" \
  openroad -no_init -no_splash -threads 1 -exit checks/field_ladder.tcl
field-ladder-check: $(TOP_DIR)/final.def checks/field_ladder.tcl
	@mkdir -p $(dir $(FIELD_CHECK_OUT))
	@DEF=$(FIELD_CHECK_DEF) OUTPUT=$(FIELD_CHECK_OUT) $(FIELD_CHECK) > $(basename $(FIELD_CHECK_OUT)).log 2>&1; status=$$?; \
	  grep -h -E "^(field ladder|PASS|FAIL)" $(FIELD_CHECK_OUT) || tail -5 $(basename $(FIELD_CHECK_OUT)).log; exit $$status

# the routed DEF with the net of bit 2's buffer output drawn across that bit's ladder on M4 must fail,
# naming that net
FIELD_FAULT_DIR = build/checks/field_ladder
field-ladder-check-selftest: $(TOP_DIR)/final.def checks/field_ladder.tcl tests/cases/field_ladder_crossing.py
	@rm -rf $(FIELD_FAULT_DIR) && mkdir -p $(FIELD_FAULT_DIR)
	@$(PYTHON) tests/cases/field_ladder_crossing.py $(TOP_DIR)/final.def $(FIELD_FAULT_DIR)/crossing.def > $(FIELD_FAULT_DIR)/case.txt
	@net=$$(awk '{ print $$2; exit }' $(FIELD_FAULT_DIR)/case.txt); \
	if DEF=$(FIELD_FAULT_DIR)/crossing.def OUTPUT=$(FIELD_FAULT_DIR)/crossing.txt $(FIELD_CHECK) > $(FIELD_FAULT_DIR)/crossing.log 2>&1; then \
	  echo "the ladder check passed a net routed across a ladder"; exit 1; fi; \
	grep -q "^FAIL bit 2: net $$net on M4" $(FIELD_FAULT_DIR)/crossing.txt \
	  || { tail -5 $(FIELD_FAULT_DIR)/crossing.log; echo "the ladder check failed without naming $$net on M4"; exit 1; }
	@echo "the ladder check fails on a net routed across bit 2's ladder, as it should"

# The swap cases: each redraws one layer's ladder tracks of one bit on the routed top, with the RTL's
# ID changed in that bit in a copy, and M4 is the case signed off whole.
FIELD_DIR ?= build/zcull_field
FIELD_CASES = M2 M3 M4 M5 M6 M7
FIELD_NAMED = M4
FIELD_NAMED_DIR = $(FIELD_DIR)/$(FIELD_NAMED)
FIELD_BIT_M2 = 0
FIELD_BIT_M3 = 1
FIELD_BIT_M4 = 2
FIELD_BIT_M5 = 3
FIELD_BIT_M6 = 0
FIELD_BIT_M7 = 1
FIELD_BASE_ID = 5A43_0003
FIELD_ID_0 = 5A43_0002
FIELD_ID_1 = 5A43_0001
FIELD_ID_2 = 5A43_0007
FIELD_ID_3 = 5A43_000B
field_id = $(FIELD_ID_$(FIELD_BIT_$(1)))
field_rtl = $(addprefix $(FIELD_DIR)/$(1)/src/,$(RTL))

# mask layers of a swap case against the base's stream, which may differ in metal and via layers alone
LAYER_COMPARE = $(PYTHON) checks/layer_compare.py --tech $(KIT)/KLayout/asap7.lyt --top zcull --base $(TOP_DIR)/final.gds

# the named case's stream with one square of active area added must fail on that layer alone, and a
# stream that can't be read must fail
LAYERS_FAULT_DIR = build/checks/field_layers
field-layers-selftest: $(FIELD_DIR)/$(FIELD_NAMED)/final.gds $(TOP_DIR)/final.gds
	@rm -rf $(LAYERS_FAULT_DIR) && mkdir -p $(LAYERS_FAULT_DIR)
	@$(PYTHON) tests/cases/layers_fault.py $(FIELD_DIR)/$(FIELD_NAMED)/final.gds $(LAYERS_FAULT_DIR)/faulty.gds
	@if $(LAYER_COMPARE) --revision $(LAYERS_FAULT_DIR)/faulty.gds --output $(LAYERS_FAULT_DIR)/faulty.txt \
	  > $(LAYERS_FAULT_DIR)/faulty.log 2>&1; then echo "the layer comparison passed active area in a metal change"; exit 1; fi
	@grep -qxE "FAIL base layers differ: 11/0 Active[^,]*" $(LAYERS_FAULT_DIR)/faulty.txt \
	  || { tail -3 $(LAYERS_FAULT_DIR)/faulty.log; echo "the layer comparison did not name the active layer alone"; exit 1; }
	@if $(LAYER_COMPARE) --revision $(LAYERS_FAULT_DIR)/missing.gds --output $(LAYERS_FAULT_DIR)/missing.txt \
	  > $(LAYERS_FAULT_DIR)/missing.log 2>&1; then echo "the layer comparison passed a stream it could not read"; exit 1; fi
	@grep -q "^FAIL can't read" $(LAYERS_FAULT_DIR)/missing.txt || { echo "the unreadable stream failed for another cause"; exit 1; }
	@echo "the layer comparison fails on active area added to a swap case and on a missing stream, as it should"

define field_case
$(FIELD_DIR)/$(1)/src/applied: $(RTL)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@cp -r rtl $$(@D)/
	@sed -i "s/32'h$(FIELD_BASE_ID)/32'h$(call field_id,$(1))/" $$(@D)/rtl/zcull_pkg.sv
	@grep -q "32'h$(call field_id,$(1))" $$(@D)/rtl/zcull_pkg.sv || { echo "no ID $(FIELD_BASE_ID) in rtl/zcull_pkg.sv"; exit 1; }
	@touch $$@
$(call field_rtl,$(1)): $(FIELD_DIR)/$(1)/src/applied
	@true

$(FIELD_DIR)/$(1)/final.odb: $(TOP_DIR)/final.odb flow/zcull/field_swap.tcl flow/zcull/revision_field.tcl flow/zcull/settings.tcl
	@echo "zcull field $(1): bit $(FIELD_BIT_$(1)) swapped"
	@mkdir -p $$(@D)/logs
	@SETTINGS=flow/zcull/settings.tcl INPUT=$$< OUTPUT=$$@ FIELD_LAYER=$(1) FIELD_BIT=$(FIELD_BIT_$(1)) \
	  $$(PNR) flow/zcull/field_swap.tcl > $$(@D)/logs/swap.log 2>&1 || { tail -5 $$(@D)/logs/swap.log; exit 1; }
	@grep -h "^field swap" $$(@D)/logs/swap.log
$(FIELD_DIR)/$(1)/final.def $(FIELD_DIR)/$(1)/final.v: $(FIELD_DIR)/$(1)/final.odb

$(FIELD_DIR)/$(1)/final.gds: $(FIELD_DIR)/$(1)/final.odb $(SLICE_DIR)/final.gds flow/gds.py
	@$$(PYTHON) flow/gds.py --def $(FIELD_DIR)/$(1)/final.def --top zcull --tech $$(KIT)/KLayout/asap7.lyt \
	  --lef $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEF) $$(abspath $$(SLICE_VIEWS)/zcull_slice.lef) --cells $$(CELL_GDS) \
	  --blocks $(SLICE_DIR)/final.gds --allow-empty 'fakeregfile_.*' $$@ \
	  > $(FIELD_DIR)/$(1)/logs/gds.log 2>&1 || { tail -20 $(FIELD_DIR)/$(1)/logs/gds.log; exit 1; }

# the swapped netlist against the RTL with the swapped ID
$(FIELD_DIR)/$(1)/proof/verdict: $(FIELD_DIR)/$(1)/final.v $(FIELD_DIR)/$(1)/src/applied
	$$(call eco_proof,$(FIELD_DIR)/$(1)/final.v,$(FIELD_DIR)/$(1)/proof,$(call field_rtl,$(1)),$(TOP_DIR)/stages,)
	@$$(call eco_outcome,$(FIELD_DIR)/$(1)/proof) > $$@

# exactly the case's own metal layer differs from the base's stream
$(FIELD_DIR)/$(1)/reports/layers.txt: $(FIELD_DIR)/$(1)/final.gds $(TOP_DIR)/final.gds checks/layer_compare.py
	@mkdir -p $$(@D)
	@$$(LAYER_COMPARE) --revision $(FIELD_DIR)/$(1)/final.gds --output $$@.new > $(FIELD_DIR)/$(1)/logs/layers.log 2>&1 \
	  || { tail -5 $(FIELD_DIR)/$(1)/logs/layers.log; exit 1; }
	@changed=$$$$(grep -c " differs" $$@.new); grep -q "^[0-9/]* *$(1) .* differs" $$@.new && [ $$$$changed -eq 1 ] \
	  || { grep " differs" $$@.new; echo "field $(1): $$$$changed masks differ, not $(1) alone"; exit 1; }
	@mv $$@.new $$@

# frozen layers against the base, DRC and LVS, each case in its own folder; the table below judges
# the report, which stays when a check fails
$(FIELD_DIR)/$(1)/signoff/report.json: $(FIELD_DIR)/$(1)/final.gds signoff/zcull_field.toml
	@signoff run signoff/zcull_field.toml -D case=$(1) --only drc,lvs,frozen,routing --out $(FIELD_DIR)/$(1)/signoff -j 4 \
	  > $(FIELD_DIR)/$(1)/logs/signoff.log 2>&1; tail -1 $(FIELD_DIR)/$(1)/logs/signoff.log
endef
$(foreach case,$(FIELD_CASES),$(eval $(call field_case,$(case))))

field: $(foreach case,$(FIELD_CASES),$(FIELD_DIR)/$(case)/final.gds)

# the named case's netlist against the committed RTL, whose ID it no longer reads, must be refuted
field-swap-selftest: $(FIELD_NAMED_DIR)/final.v
	@if $(MAKE) --no-print-directory $(FIELD_NAMED_DIR)/refuted/verdict > $(FIELD_NAMED_DIR)/logs/refuted.log 2>&1; then \
	  echo "the swapped netlist proved equal to the RTL of the unswapped ID"; exit 1; fi
	@$(call eco_refuted,$(FIELD_NAMED_DIR)/refuted) || { tail -5 $(FIELD_NAMED_DIR)/logs/refuted.log; echo "the proof failed without a counterexample"; exit 1; }
	@echo "the swapped netlist is refuted against the unswapped ID, as it should be"
$(FIELD_NAMED_DIR)/refuted/verdict: $(FIELD_NAMED_DIR)/final.v $(RTL)
	$(call eco_proof,$(FIELD_NAMED_DIR)/final.v,$(FIELD_NAMED_DIR)/refuted,$(RTL),$(TOP_DIR)/stages,)
	@$(call eco_outcome,$(FIELD_NAMED_DIR)/refuted) > $@

# every case's layout, proof and layers, and the named case's synthesis, which the sign-off runs read
FIELD_OTHERS = $(filter-out $(FIELD_NAMED),$(FIELD_CASES))
field-inputs: field $(FIELD_NAMED_DIR)/synth.v
	@status=0; for case in $(FIELD_CASES); do \
	  $(MAKE) --no-print-directory $(FIELD_DIR)/$$case/proof/verdict $(FIELD_DIR)/$$case/reports/layers.txt || status=1; done; \
	exit $$status

# every case through its proof, its layers and sign-off's frozen, DRC and LVS checks, the other cases
# side by side, with the table
field-checks: field-inputs
	@status=0; for case in $(FIELD_OTHERS); do \
	  signoff run signoff/zcull_field.toml -D case=$$case --only drc,lvs,frozen,routing --out $(FIELD_DIR)/$$case/signoff -j 1 \
	    > $(FIELD_DIR)/$$case/logs/signoff.log 2>&1 & done; wait
	@$(MAKE) --no-print-directory field-signoff
	@$(MAKE) --no-print-directory field-table

field-table:
	@status=0; \
	printf '%-6s %-4s %-10s %-16s %-8s %-8s %-8s %s\n' layer bit mask proof frozen drc lvs routing; \
	for case in $(FIELD_CASES); do \
	  dir=$(FIELD_DIR)/$$case; \
	  report=$$(if [ $$case = $(FIELD_NAMED) ]; then echo $(FIELD_NAMED_DIR)/signoff_whole; else echo $$dir/signoff; fi)/report.json; \
	  mask=$$(grep " differs" $$dir/reports/layers.txt 2>/dev/null | awk '{ printf "%s%s", sep, $$2; sep = "," }'); \
	  proof=$$(cat $$dir/proof/verdict 2>/dev/null); \
	  checks=$$($(PYTHON) -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    print(" ".join(checks.get(name, {}).get("status", "none") for name in ("frozen", "drc", "lvs", "routing")))' $$report 2>/dev/null); \
	  printf '%-6s %-4s %-10s %-16s %s\n' $$case $$(grep -h "^field swap" $$dir/logs/swap.log | awk '{ print $$4 }') \
	    "$${mask:-none}" "$${proof:-none}" "$${checks:-none none none none}"; \
	  [ "$$proof" = EQUIVALENT ] && [ "$$mask" = $$case ] && [ "$$checks" = "pass pass pass pass" ] || status=1; \
	done; exit $$status

# the named case whole, against the base's routed top, from its own synthesis of the swapped RTL
$(FIELD_NAMED_DIR)/%: export SDC = constraints/zcull_func.sdc
$(FIELD_NAMED_DIR)/%: export MACRO_LEFS = $(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef
$(FIELD_NAMED_DIR)/%: export MACRO_LIBS = $(MACRO_LIB) $(SLICE_VIEWS)/zcull_slice_slow.lib
$(eval $(call synthesis,zcull,$(FIELD_NAMED_DIR),zcull_slice,$(SLICE_VIEW_FILES),$(call field_rtl,$(FIELD_NAMED))))
field-signoff: $(FIELD_NAMED_DIR)/final.gds $(FIELD_NAMED_DIR)/synth.v
	signoff run signoff/zcull_field.toml -D case=$(FIELD_NAMED) --out $(FIELD_NAMED_DIR)/signoff_whole -j 4 $(SIGNOFF_FLAGS)

# the four ladders of the routed top, one colour for each layer from M1 to M7
field-picture: $(TOP_DIR)/final.gds flow/field_picture.py field-ladder-check
	@$(PYTHON) flow/field_picture.py --gds $(TOP_DIR)/final.gds --areas $(FIELD_CHECK_OUT) --output runs/zcull_field.png
