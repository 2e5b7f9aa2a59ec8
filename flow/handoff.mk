HANDOFF_DIR ?= build/handoff
HANDOFF_SCRATCH ?= build/handoff_scratch
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

.PHONY: handoff handoff-model-check

# layout, netlist, parasitics and constraints of one level: level, level folder, hand-off folder
define handoff_level
$(3)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	@cp $$< $$@

$(3)/$(1).v: $(2)/final.v $(2)/final.odb
	@mkdir -p $$(@D)
	@cp $$< $$@

$(3)/$(1).def: $(2)/final.def $(2)/final.odb
	@mkdir -p $$(@D)
	@cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),$(3)/$(1)_$(mode).sdc): $(3)/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	@cp $$< $$@

# the kit has one set of extraction rules, so one extraction serves every corner; it is the one that
# the level's timing views were written from
$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).spef): $(2)/final.spef
	@mkdir -p $$(@D)
	@cp $$< $$@
endef
$(eval $(call handoff_level,zcull,$(RELEASE_TOP_DIR),$(HANDOFF_DIR)))
$(eval $(call handoff_level,zcull_slice,$(SLICE_DIR),$(HANDOFF_DIR)))

# the slice's abstract and timing views are the ones the top was built with: hand-off folder
define handoff_slice_views
$(1)/zcull_slice.lef: $(SLICE_VIEWS)/zcull_slice.lef
	@mkdir -p $$(@D)
	@cp $$< $$@
$(foreach corner,$(HANDOFF_CORNERS),$(1)/zcull_slice_$(corner).lib): $(1)/zcull_slice_%.lib: $(SLICE_VIEWS)/zcull_slice_%.lib
	@mkdir -p $$(@D)
	@cp $$< $$@
endef

# abstract of the top, with its supply pins on the M9 straps alone, and its timing views, one corner a
# session with the slices' view of the same corner, from constraints without the port driver, which the
# view would otherwise count into every arc: top folder, hand-off folder, scratch folder
define handoff_top_views
$(2)/zcull.lef: $(1)/final.odb flow/zcull/abstract.tcl
	@echo "zcull: abstract"
	@mkdir -p $$(@D) $(3)/logs
	@INPUT=$$< OUTPUT=$$@ $$(PNR) flow/zcull/abstract.tcl > $(3)/logs/zcull_abstract.log 2>&1 \
	  || { tail -20 $(3)/logs/zcull_abstract.log; exit 1; }

$(3)/zcull_views.sdc: constraints/zcull_func.sdc
	@mkdir -p $$(@D)
	@sed -e '/set_driving_cell/d' $$< > $$@
$(foreach corner,$(HANDOFF_CORNERS),$(2)/zcull_$(corner).lib): $(2)/zcull_%.lib: \
  $(1)/final.odb $(1)/final.spef $(2)/zcull_slice_%.lib $(3)/zcull_views.sdc flow/views.tcl
	@echo "zcull: $$* view"
	@mkdir -p $$(@D) $(3)/logs
	@DESIGN=zcull SETTINGS=flow/zcull/settings.tcl INPUT=$$< OUTPUT=$$@ SDC=$(3)/zcull_views.sdc SPEF=$(1)/final.spef \
	  MACRO_LIBS="$$(MACRO_LIB) $(2)/zcull_slice_$$*.lib" CORNER=$$* CORNER_LIBS="$$(CORNER_LIBS_$$*)" \
	  $$(PNR) flow/views.tcl > $(3)/logs/zcull_view_$$*.log 2>&1 || { tail -20 $(3)/logs/zcull_view_$$*.log; exit 1; }
endef
$(eval $(call handoff_slice_views,$(HANDOFF_DIR)))
$(eval $(call handoff_top_views,$(RELEASE_TOP_DIR),$(HANDOFF_DIR),$(HANDOFF_SCRATCH)))

# every file with its size and checksum, and the commit that the tree stood at
HANDOFF_FILES = $(foreach level,zcull zcull_slice,$(level).gds $(level).lef $(level).v $(level).def \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))
$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) FORCE
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	{ echo "commit $$commit$${changes:+ with local changes}"; \
	  printf '%-24s %10s %s\n' file bytes sha256; \
	  for file in $(HANDOFF_FILES); do \
	    printf '%-24s %10s %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1); \
	  done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@head -1 $@

handoff: $(HANDOFF_DIR)/manifest.txt

# port paths of the top timed on its own view and on both levels' netlists, at each corner
MODEL_CHECK_DIR = $(HANDOFF_SCRATCH)/model_check
MODEL_CHECK_CORNERS = slow fast
TCLSH ?= tclsh
$(MODEL_CHECK_DIR)/model_%.txt: $(HANDOFF_DIR)/zcull_%.lib $(HANDOFF_DIR)/zcull.v constraints/zcull_func.sdc checks/model_ports.tcl checks/annotation.tcl
	@mkdir -p $(@D)
	@VIEW=model CORNER=$* LIBS="$(CORNER_LIBS_$*) $(MACRO_LIB)" MODEL_LIB=$< TOP_NETLIST=$(HANDOFF_DIR)/zcull.v \
	  SDC=constraints/zcull_func.sdc OUTPUT=$@ \
	  $(PNR) checks/model_ports.tcl > $(MODEL_CHECK_DIR)/model_$*.log 2>&1 || { tail -20 $(MODEL_CHECK_DIR)/model_$*.log; exit 1; }
$(MODEL_CHECK_DIR)/flat_%.txt: $(HANDOFF_DIR)/zcull.v $(HANDOFF_DIR)/zcull_slice.v $(HANDOFF_DIR)/zcull_%.spef \
  $(HANDOFF_DIR)/zcull_slice_%.spef constraints/zcull_func.sdc checks/model_ports.tcl checks/annotation.tcl
	@mkdir -p $(@D)
	@VIEW=flat CORNER=$* LIBS="$(CORNER_LIBS_$*) $(MACRO_LIB)" TOP_NETLIST=$(HANDOFF_DIR)/zcull.v \
	  SLICE_NETLIST=$(HANDOFF_DIR)/zcull_slice.v TOP_SPEF=$(HANDOFF_DIR)/zcull_$*.spef \
	  SLICE_SPEF=$(HANDOFF_DIR)/zcull_slice_$*.spef SDC=constraints/zcull_func.sdc OUTPUT=$@ \
	  $(PNR) checks/model_ports.tcl > $(MODEL_CHECK_DIR)/flat_$*.log 2>&1 || { tail -20 $(MODEL_CHECK_DIR)/flat_$*.log; exit 1; }
handoff-model-check: $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/model_$(corner).txt $(MODEL_CHECK_DIR)/flat_$(corner).txt)
	@$(TCLSH) checks/model_table.tcl $^

# the slice's timing views as the top is built with them and as handed off, which must be the same files,
# against views written from sign-off's own extraction, at each corner; a point over the tolerance fails
VIEW_COMPARE_DIR = $(CHECKS_DIR)/views
SIGNOFF_SPEF_slow = SS
SIGNOFF_SPEF_fast = FF
.PHONY: slice-view-compare
$(VIEW_COMPARE_DIR)/zcull_slice_%.lib: $(SLICE_DIR)/final.odb $(SLICE_VIEWS)/views.sdc flow/views.tcl
	@mkdir -p $(@D)
	@DESIGN=zcull_slice SETTINGS=flow/zcull_slice/settings.tcl INPUT=$< OUTPUT=$@ SDC=$(SLICE_VIEWS)/views.sdc \
	  SPEF=$(SIGNOFF_SLICE)/parasitics/$(SIGNOFF_SPEF_$*).spef MACRO_LIBS="$(MACRO_LIB)" CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" \
	  $(PNR) flow/views.tcl > $(VIEW_COMPARE_DIR)/view_$*.log 2>&1 || { tail -20 $(VIEW_COMPARE_DIR)/view_$*.log; exit 1; }
slice-view-compare: $(foreach corner,slow fast,$(SLICE_VIEWS)/zcull_slice_$(corner).lib $(HANDOFF_DIR)/zcull_slice_$(corner).lib \
  $(VIEW_COMPARE_DIR)/zcull_slice_$(corner).lib)
	@for corner in slow fast; do \
	  cmp -s $(SLICE_VIEWS)/zcull_slice_$$corner.lib $(HANDOFF_DIR)/zcull_slice_$$corner.lib \
	    || { echo "$$corner: the hand-off view is not the build view"; exit 1; }; \
	  echo "$$corner: build and hand-off view against sign-off's extraction"; \
	  python3 checks/view_compare.py $(SLICE_VIEWS)/zcull_slice_$$corner.lib $(VIEW_COMPARE_DIR)/zcull_slice_$$corner.lib \
	    > $(VIEW_COMPARE_DIR)/compare_$$corner.txt || { cat $(VIEW_COMPARE_DIR)/compare_$$corner.txt; exit 1; }; \
	  cat $(VIEW_COMPARE_DIR)/compare_$$corner.txt; \
	  awk -F': ' 'NR == 1 && $$NF != 0 { exit 1 }' $(VIEW_COMPARE_DIR)/compare_$$corner.txt || exit 1; \
	done
