.PHONY: clean-top top-synth top-floorplan top-power top-scan-swap top-place-global top-scan-stitch top-spares top-place \
  top-check top-picture top-final-picture top-early top-cts top-global-route top-route top-final top-taps top-gds \
  top-signoff

# the slices are black boxes in synthesis and macros in the layout, both from the slice's views
$(TOP_DIR)/%: export SDC = constraints/zcull_func.sdc
$(TOP_DIR)/%: export MACRO_LEFS = $(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef
$(TOP_DIR)/%: export MACRO_LIBS = $(MACRO_LIB) $(SLICE_VIEWS)/zcull_slice_slow.lib
$(eval $(call synthesis,zcull,$(TOP_DIR),zcull_slice,$(SLICE_VIEW_FILES)))
$(eval $(call layout_stages,zcull,$(TOP_DIR)))

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-power: $(TOP_DIR)/2_power.odb
top-scan-swap: $(TOP_DIR)/3_scan_swap.odb
top-place-global: $(TOP_DIR)/4_place.odb
top-scan-stitch: $(TOP_DIR)/5_scan_stitch.odb
top-spares: $(TOP_DIR)/5_spares.odb
top-place: $(TOP_DIR)/6_detail_place.odb

# from the tree on, both corners are timed, each with the slices' own view of it
TOP_SLICE_VIEWS ?= $(SLICE_VIEWS)
$(TOP_DIR)/%: export SLOW_MACRO_LIBS = $(MACRO_LIB) $(TOP_SLICE_VIEWS)/zcull_slice_slow.lib
$(TOP_DIR)/%: export FAST_MACRO_LIBS = $(MACRO_LIB) $(TOP_SLICE_VIEWS)/zcull_slice_fast.lib
$(TOP_DIR)/%: export LAYOUT_TOOL_SCRIPT = tools/layout.tcl
$(eval $(call stage,zcull,$(TOP_DIR),7_cts,flow/zcull/cts.tcl,6_detail_place,6_detail_place.odb))
$(eval $(call stage,zcull,$(TOP_DIR),8_global_route,flow/zcull/global_route.tcl,7_cts,7_cts.odb))
$(eval $(call stage,zcull,$(TOP_DIR),9_detail_route,flow/zcull/detail_route.tcl,8_global_route,8_global_route.odb))
$(foreach stage,7_cts 8_global_route 9_detail_route,$(TOP_DIR)/$(stage).stamp): \
  flow/report.tcl flow/zcull/open.tcl flow/zcull/clock.tcl flow/zcull/port_budgets.tcl constraints/zcull_slice_func.sdc tools/layout.tcl
$(TOP_DIR)/8_global_route.stamp: flow/path_classes.tcl flow/zcull/path_classes.tcl
$(TOP_DIR)/%: export EDIT_TOOL_SCRIPT = tools/edits.tcl
$(eval $(call stage,zcull,$(TOP_DIR),10_hold,flow/zcull/hold_eco.tcl,9_detail_route,9_detail_route.odb))
$(TOP_DIR)/10_hold.stamp: flow/report.tcl flow/zcull/open.tcl flow/zcull/clock.tcl flow/zcull/port_budgets.tcl flow/zcull/revision_field.tcl \
  constraints/zcull_slice_func.sdc tools/layout.tcl tools/edits.tcl
$(TOP_DIR)/final.odb: $(TOP_DIR)/10_hold.odb
	@cp $(TOP_DIR)/10_hold.def $(TOP_DIR)/final.def
	@cp $(TOP_DIR)/10_hold.v $(TOP_DIR)/final.v
	@cp $< $@
$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

top-cts: $(TOP_DIR)/7_cts.odb
top-global-route: $(TOP_DIR)/8_global_route.odb
top-route: $(TOP_DIR)/9_detail_route.odb
top-hold: $(TOP_DIR)/10_hold.odb
top-final: $(TOP_DIR)/final.odb

# arrival at the slices' clock pins, insertion and skew over both levels, held to the specification's
# limits; the slices' own latency comes from their routed database where there is one, else from their views
TOP_CORNERS = DESIGN=zcull SETTINGS=flow/zcull/settings.tcl SDC=constraints/zcull_func.sdc \
  SLOW_MACRO_LIBS="$(MACRO_LIB) $(TOP_SLICE_VIEWS)/zcull_slice_slow.lib" \
  FAST_MACRO_LIBS="$(MACRO_LIB) $(TOP_SLICE_VIEWS)/zcull_slice_fast.lib"
TAPS_INPUT ?= $(TOP_DIR)/final.odb
TOP_OUT ?= $(TOP_DIR)
TAP_SPREAD_PS ?= 10
INSERTION_PS ?= 595
SKEW_PS ?= 100
top-taps: $(TAPS_INPUT)
	@mkdir -p $(TOP_OUT)/reports $(TOP_OUT)/logs
	@rm -f $(TOP_OUT)/reports/slice_latency.txt
	@if [ -f $(SLICE_DIR)/final.odb ]; then \
	  DESIGN=zcull_slice SETTINGS=flow/zcull_slice/settings.tcl INPUT=$(SLICE_DIR)/final.odb \
	  SDC=$(SLICE_VIEWS)/views.sdc MACRO_LIBS="$(MACRO_LIB)" OUTPUT=$(TOP_OUT)/reports/slice_latency.txt \
	  $(PNR) flow/zcull/slice_latency.tcl > $(TOP_OUT)/logs/slice_latency.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/slice_latency.log; exit 1; }; fi
	@INPUT=$(TAPS_INPUT) OUTPUT=$(TOP_OUT)/reports/taps.txt $(TOP_CORNERS) \
	  SLICE_LATENCY=$(TOP_OUT)/reports/slice_latency.txt TAP_SPREAD_PS=$(TAP_SPREAD_PS) \
	  INSERTION_PS=$(INSERTION_PS) SKEW_PS=$(SKEW_PS) \
	  $(PNR) flow/zcull/tap_report.tcl > $(TOP_OUT)/logs/taps.log 2>&1; status=$$?; \
	  grep -h -E "^(tap|insertion|skew|slice|top|interface|FAIL|PASS)" $(TOP_OUT)/logs/taps.log; exit $$status

# the globally placed and stitched top, and every slice pin on the top's tracks
TOP_ENV = DESIGN=zcull SETTINGS=flow/zcull/settings.tcl SDC=constraints/zcull_func.sdc \
  MACRO_LEFS="$(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef" MACRO_LIBS="$(MACRO_LIB) $(SLICE_VIEWS)/zcull_slice_slow.lib"
top-check: $(TOP_DIR)/5_scan_stitch.odb
	@$(TOP_ENV) INPUT=$< LEGAL=0 \
	  $(PNR) flow/check.tcl > $(TOP_DIR)/logs/check.log 2>&1 || { grep -E "^(FAULT|check)" $(TOP_DIR)/logs/check.log; exit 1; }
	@grep -h "^check" $(TOP_DIR)/logs/check.log
	@$(TOP_ENV) INPUT=$< \
	  $(PNR) flow/zcull/pin_tracks.tcl > $(TOP_DIR)/logs/pin_tracks.log 2>&1 || { grep -E "^(off|tracks)" $(TOP_DIR)/logs/pin_tracks.log; exit 1; }
	@grep -h "^tracks" $(TOP_DIR)/logs/pin_tracks.log

# stream of the routed top with the cells' layouts and the routed slice's; the queue macro has no
# layout of its own and stays an empty cell
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(SLICE_DIR)/final.gds flow/gds.py
	@echo "zcull: GDS"
	@$(PYTHON) flow/gds.py --def $(TOP_DIR)/final.def --top zcull --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(abspath $(SLICE_VIEWS)/zcull_slice.lef) --cells $(CELL_GDS) \
	  --blocks $(SLICE_DIR)/final.gds --allow-empty 'fakeregfile_.*' $@ \
	  > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/gds.log
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/final.spef: $(TOP_DIR)/final.def $(SLICE_VIEWS)/zcull_slice.lef flow/spef.tcl
	@echo "zcull: parasitics"
	@INPUT=$< OUTPUT=$@ MACRO_LEFS="$(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef" LIBS="$(SLOW_LIBS)" RULES=$(RC_RULES) \
	  $(EXTRACT) flow/spef.tcl > $(TOP_DIR)/logs/spef.log 2>&1 || { tail -20 $(TOP_DIR)/logs/spef.log; exit 1; }

top-signoff: $(TOP_DIR)/final.gds
	signoff run signoff/zcull.toml --out $(TOP_DIR)/signoff -j 8

top-final-picture: $(TOP_DIR)/final.odb
	@QT_QPA_PLATFORM=offscreen INPUT=$(TOP_DIR)/final.def OUTPUT=$(TOP_DIR)/final.png \
	  MACRO_LEFS="$(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(TOP_DIR)/logs/final_picture.log 2>&1
	@echo "$(TOP_DIR)/final.png"

top-picture: $(TOP_DIR)/6_detail_place.odb
	@QT_QPA_PLATFORM=offscreen INPUT=$(TOP_DIR)/6_detail_place.def OUTPUT=$(TOP_DIR)/place.png \
	  MACRO_LEFS="$(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1
	@echo "$(TOP_DIR)/place.png"

# constraints and taps of the placed top, with the slices timed by their placed views
top-early: $(TOP_DIR)/6_detail_place.odb
	signoff run signoff/zcull.toml --early $(TOP_DIR)/6_detail_place.def --out $(TOP_DIR)/early

clean-top:
	rm -rf $(TOP_DIR)
