.PHONY: field-ladder-check field-ladder-check-selftest field-picture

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

# the four ladders of the routed top, one colour for each layer from M1 to M7
field-picture: $(TOP_DIR)/final.gds flow/field_picture.py field-ladder-check
	@$(PYTHON) flow/field_picture.py --gds $(TOP_DIR)/final.gds --areas $(FIELD_CHECK_OUT) --output runs/zcull_field.png
