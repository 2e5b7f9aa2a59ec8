.PHONY: clean-top top-synth top-floorplan top-power top-scan-swap top-place-global top-scan-stitch top-place \
  top-check top-picture top-early

# the slices are black boxes in synthesis and macros in the layout, both from the placed slice's views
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
top-place: $(TOP_DIR)/6_detail_place.odb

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
