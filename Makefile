include tools/tools.mk
include flow/kit.mk

THREADS ?= 4
comma := ,
empty :=
space := $(empty) $(empty)
RTL = rtl/zcull_pkg.sv $(filter-out rtl/zcull_pkg.sv,$(wildcard rtl/*.sv))
SLICE_DIR ?= build/zcull_slice
TOP_DIR ?= build/zcull
ECO_DIR ?= build/zcull_eco
RELEASE_TOP_DIR ?= $(TOP_DIR)
TAPS_INPUT ?= $(RELEASE_TOP_DIR)/final.odb

export FLOW = flow
export THREADS TECH_LEF CELL_LEFS RC_SCRIPT RC_RULES DONT_USE LAYOUT_DONT_USE SLOW_LIBS FAST_LIBS TYPICAL_LIBS
export TRACKS_SCRIPT = $(KIT)/openRoad/make_tracks.tcl

.DELETE_ON_ERROR:
.PHONY: FORCE all ci clean-slice \
  slice-synth slice-floorplan slice-power slice-scan-swap slice-place-global slice-scan-stitch slice-spares slice-place \
  slice-check slice-equiv slice-ci slice-early slice-views slice-picture

all: slice-place

# a stage reruns when the content of its own inputs, or of an earlier stage's, changes
define stamp
	@mkdir -p $(@D)
	@{ cat $(filter %.stamp,$^) /dev/null; sha256sum $(filter-out %.stamp FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# level, level folder, stage, script, earlier stage, its output
define stage
$(2)/$(3).stamp: $(2)/$(5).stamp $(4) flow/open.tcl flow/$(1)/settings.tcl flow/kit.mk FORCE
	$$(stamp)
$(2)/$(3).odb: $(2)/$(3).stamp $(2)/$(6)
	@echo "$(1): $(3)"
	@mkdir -p $$(@D)/logs
	@DESIGN=$(1) SETTINGS=flow/$(1)/settings.tcl INPUT=$(2)/$(6) OUTPUT=$$@ \
	  $$(PNR) $(4) > $$(@D)/logs/$(3).log 2>&1 || { tail -20 $$(@D)/logs/$(3).log; exit 1; }
	@grep -h -E "^(outline|channel|scan|spares|clock|WNS|TNS|hold|SLVT|antenna|route)" $$(@D)/logs/$(3).log || true
endef

define layout_stages
$(eval $(call stage,$(1),$(2),1_floorplan,flow/$(1)/floorplan.tcl,synth,synth.v))
$(eval $(call stage,$(1),$(2),2_power,flow/$(1)/power.tcl,1_floorplan,1_floorplan.odb))
$(eval $(call stage,$(1),$(2),3_scan_swap,flow/scan_swap.tcl,2_power,2_power.odb))
$(eval $(call stage,$(1),$(2),4_place,flow/place.tcl,3_scan_swap,3_scan_swap.odb))
$(eval $(call stage,$(1),$(2),5_scan_stitch,flow/scan_stitch.tcl,4_place,4_place.odb))
$(eval $(call stage,$(1),$(2),5_spares,flow/spares.tcl,5_scan_stitch,5_scan_stitch.odb))
$(eval $(call stage,$(1),$(2),6_detail_place,flow/detail_place.tcl,5_spares,5_spares.odb))
$(2)/5_spares.stamp: flow/spare_plan.tcl
endef

# synthesis: level, level folder, black boxes, their views, and the RTL if not the committed one
define synthesis
$(2)/synth.stamp: $(or $(5),$(RTL)) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) flow/kit.mk $(4) FORCE
	$$(stamp)
$(2)/synth.v: $(2)/synth.stamp
	@echo "$(1): synthesis"
	@mkdir -p $$(@D)/logs
	@DESIGN=$(1) OUT=$$(@D) LIBS="$$(SLOW_LIBS) $$(MACRO_LIBS)" LEFS="$$(CELL_LEFS) $$(MACRO_LEFS)" \
	  BLACKBOXES="$(3)" RTL="$(or $(5),$$(RTL))" SDC=constraints/$(1)_func.sdc \
	  $$(SYNTH) $$(SYNTH_SCRIPT) > $$(@D)/logs/synth.log 2>&1 || { tail -20 $$(@D)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/logs/synth.log
endef

# slice
SLICE_ENV = SDC=constraints/zcull_slice_func.sdc MACRO_LEFS="$(MACRO_LEF)" MACRO_LIBS="$(MACRO_LIB)"
$(SLICE_DIR)/%: export SDC = constraints/zcull_slice_func.sdc
$(SLICE_DIR)/%: export MACRO_LEFS = $(MACRO_LEF)
$(SLICE_DIR)/%: export MACRO_LIBS = $(MACRO_LIB)
$(eval $(call synthesis,zcull_slice,$(SLICE_DIR),,))
$(eval $(call layout_stages,zcull_slice,$(SLICE_DIR)))

slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/1_floorplan.odb
slice-power: $(SLICE_DIR)/2_power.odb
slice-scan-swap: $(SLICE_DIR)/3_scan_swap.odb
slice-place-global: $(SLICE_DIR)/4_place.odb
slice-scan-stitch: $(SLICE_DIR)/5_scan_stitch.odb
slice-spares: $(SLICE_DIR)/5_spares.odb
slice-place: $(SLICE_DIR)/6_detail_place.odb

# clock tree, routing and the final database
$(eval $(call stage,zcull_slice,$(SLICE_DIR),7_cts,flow/zcull_slice/cts.tcl,6_detail_place,6_detail_place.odb))
$(eval $(call stage,zcull_slice,$(SLICE_DIR),8_global_route,flow/global_route.tcl,7_cts,7_cts.odb))
$(eval $(call stage,zcull_slice,$(SLICE_DIR),9_detail_route,flow/detail_route.tcl,8_global_route,8_global_route.odb))
$(foreach stage,7_cts 8_global_route 9_detail_route,$(SLICE_DIR)/$(stage).stamp): flow/report.tcl
$(SLICE_DIR)/8_global_route.stamp: flow/path_classes.tcl flow/zcull_slice/path_classes.tcl
$(SLICE_DIR)/4_place.stamp: flow/zcull_slice/place_guides.tcl
$(SLICE_DIR)/final.odb: $(SLICE_DIR)/9_detail_route.odb
	@cp $(SLICE_DIR)/9_detail_route.def $(SLICE_DIR)/final.def
	@cp $(SLICE_DIR)/9_detail_route.v $(SLICE_DIR)/final.v
	@cp $< $@
$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v: $(SLICE_DIR)/final.odb

slice-cts: $(SLICE_DIR)/7_cts.odb
slice-global-route: $(SLICE_DIR)/8_global_route.odb
slice-route: $(SLICE_DIR)/9_detail_route.odb
slice-final: $(SLICE_DIR)/final.odb

# checks on the globally placed and stitched slice
slice-check: $(SLICE_DIR)/5_scan_stitch.odb
	@DESIGN=zcull_slice SETTINGS=flow/zcull_slice/settings.tcl INPUT=$< LEGAL=0 $(SLICE_ENV) \
	  $(PNR) flow/check.tcl > $(SLICE_DIR)/logs/check.log 2>&1 || { grep -E "^(FAULT|check)" $(SLICE_DIR)/logs/check.log; exit 1; }
	@grep -h "^check" $(SLICE_DIR)/logs/check.log

slice-ci: slice-check slice-equiv

# abstract of the routed slice: its LEF and a timing view for each corner, from constraints without the
# port driver, which the view would otherwise count into every arc
SLICE_VIEWS = $(SLICE_DIR)/views
$(SLICE_VIEWS)/views.sdc: constraints/zcull_slice_func.sdc
	@mkdir -p $(@D)
	@sed -e '/set_driving_cell/d' $< > $@
# parasitics come from the open extractor on the DEF, as in sign-off, because the router's own extraction
# finds about 9% more capacitance; every timing view of the slice reads them
EXTRACT = openroad -no_init -no_splash -threads 1 -exit
$(SLICE_DIR)/final.spef: $(SLICE_DIR)/final.def flow/spef.tcl
	@echo "zcull_slice: parasitics"
	@INPUT=$< OUTPUT=$@ MACRO_LEFS="$(MACRO_LEF)" LIBS="$(SLOW_LIBS)" RULES=$(RC_RULES) \
	  $(EXTRACT) flow/spef.tcl > $(SLICE_DIR)/logs/spef.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/spef.log; exit 1; }
$(SLICE_VIEWS)/zcull_slice_%.lib: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_VIEWS)/views.sdc flow/views.tcl
	@echo "zcull_slice: $* view"
	@DESIGN=zcull_slice SETTINGS=flow/zcull_slice/settings.tcl INPUT=$< OUTPUT=$@ SDC=$(SLICE_VIEWS)/views.sdc \
	  SPEF=$(SLICE_DIR)/final.spef MACRO_LIBS="$(MACRO_LIB)" CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" \
	  $(if $(filter slow,$*),LEF=$(SLICE_VIEWS)/zcull_slice.lef) \
	  $(PNR) flow/views.tcl > $(SLICE_DIR)/logs/view_$*.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/view_$*.log; exit 1; }
$(SLICE_VIEWS)/zcull_slice.lef: $(SLICE_VIEWS)/zcull_slice_slow.lib
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_typical = $(TYPICAL_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)
SLICE_VIEW_FILES = $(SLICE_VIEWS)/zcull_slice.lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/zcull_slice_$(corner).lib)
slice-views: $(SLICE_VIEW_FILES)

# pictures of the placed and the routed slice
define picture
	@QT_QPA_PLATFORM=offscreen INPUT=$(basename $<).def OUTPUT=$@ \
	  MACRO_LEFS="$(MACRO_LEF)" openroad -no_init -no_splash -exit flow/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1
	@echo "$@"
endef
$(SLICE_DIR)/place.png: $(SLICE_DIR)/6_detail_place.odb flow/picture.tcl
	$(picture)
$(SLICE_DIR)/final.png: $(SLICE_DIR)/final.odb flow/picture.tcl
	$(picture)
slice-picture: $(SLICE_DIR)/final.png

# stream of the routed slice with the cells' layouts; the macro has no layout of its own and stays an empty cell
PYTHON ?= $(or $(PYTHON_EXE),python3)
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb flow/gds.py
	@echo "zcull_slice: GDS"
	@$(PYTHON) flow/gds.py --def $(SLICE_DIR)/final.def --top zcull_slice --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --cells $(CELL_GDS) --allow-empty 'fakeregfile_.*' $@ \
	  > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/gds.log; exit 1; }
slice-gds: $(SLICE_DIR)/final.gds

# constraints and taps held to the limits before routing
slice-early: $(SLICE_DIR)/5_scan_stitch.odb
	signoff run signoff/zcull_slice.toml --early $(SLICE_DIR)/5_scan_stitch.def

ci: slice-ci

clean-slice:
	rm -rf $(SLICE_DIR)

-include flow/zcull/rules.mk
include flow/eco.mk
include checks/checks.mk
include tools/equiv.mk
include flow/handoff.mk
include checks/bench.mk
include flow/field.mk
