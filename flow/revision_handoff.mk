.PHONY: revision-handoff revision-layers revision-layers-selftest revision-spares-check revision-spares-selftest \
  revision-picture

# hand-off of the revision: the revised top's files and views beside the slice's, made by the rules of
# release 1.4's hand-off
REV_HANDOFF_DIR ?= build/handoff_rev
REV_HANDOFF_SCRATCH ?= build/handoff_rev_scratch
REV_BASE_RELEASE = 1.4
REV_BASE_COMMIT = df0aa17
$(eval $(call handoff_level,zcull,$(REV_DIR),$(REV_HANDOFF_DIR)))
$(eval $(call handoff_level,zcull_slice,$(SLICE_DIR),$(REV_HANDOFF_DIR)))
$(eval $(call handoff_slice_views,$(REV_HANDOFF_DIR)))
$(eval $(call handoff_top_views,$(REV_DIR),$(REV_HANDOFF_DIR),$(REV_HANDOFF_SCRATCH)))

# every file with its size and checksum, and whether it is release 1.4's file of the same name in
# this build's hand-off; a base file that is missing stops the rule
$(REV_HANDOFF_DIR)/manifest.txt: $(addprefix $(REV_HANDOFF_DIR)/,$(HANDOFF_FILES)) FORCE
	@for file in manifest.txt $(HANDOFF_FILES); do \
	  [ -f $(HANDOFF_DIR)/$$file ] || { echo "no $(HANDOFF_DIR)/$$file to compare with, make handoff writes it"; exit 1; }; done
	@base=$$(git rev-parse --verify -q "$(REV_BASE_COMMIT)^{commit}") || { echo "no commit $(REV_BASE_COMMIT)"; exit 1; }; \
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	{ echo "base release $(REV_BASE_RELEASE) commit $$base"; \
	  echo "base hand-off $(HANDOFF_DIR), $$(head -1 $(HANDOFF_DIR)/manifest.txt)"; \
	  echo "revision commit $$commit$${changes:+ with local changes}"; \
	  printf '%-24s %10s %-64s %s\n' file bytes sha256 "release $(REV_BASE_RELEASE)"; \
	  for file in $(HANDOFF_FILES); do \
	    if cmp -s $(REV_HANDOFF_DIR)/$$file $(HANDOFF_DIR)/$$file; then same=equal; else same=differs; fi; \
	    printf '%-24s %10s %s %s\n' $$file $$(stat -c %s $(REV_HANDOFF_DIR)/$$file) \
	      $$(sha256sum $(REV_HANDOFF_DIR)/$$file | cut -d' ' -f1) $$same; \
	  done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@head -3 $@
	@awk 'NR > 4 { count[$$4]++ } END { printf "%d files equal to release $(REV_BASE_RELEASE), %d differ\n", count["equal"], count["differs"] }' $@

revision-handoff: $(REV_HANDOFF_DIR)/manifest.txt

# mask layers of the revised top against release 1.4's, which may differ in metal and via layers alone
LAYER_COMPARE = $(PYTHON) checks/layer_compare.py --tech $(KIT)/KLayout/asap7.lyt --top zcull --base $(TOP_DIR)/final.gds
revision-layers: $(REV_DIR)/final.gds $(TOP_DIR)/final.gds
	@mkdir -p $(REV_DIR)/reports $(REV_DIR)/logs
	@$(LAYER_COMPARE) --revision $(REV_DIR)/final.gds --output $(REV_DIR)/reports/layers.txt \
	  > $(REV_DIR)/logs/layers.log 2>&1; status=$$?; \
	  grep -h -E "differs|^metal layers|^PASS|^FAIL" $(REV_DIR)/reports/layers.txt || tail -5 $(REV_DIR)/logs/layers.log; \
	  exit $$status

# the revised stream with one square of active area added must fail on that layer alone, and a stream
# that can't be read must fail
LAYERS_FAULT_DIR = $(CHECKS_DIR)/revision_layers
revision-layers-selftest: $(REV_DIR)/final.gds $(TOP_DIR)/final.gds
	@rm -rf $(LAYERS_FAULT_DIR) && mkdir -p $(LAYERS_FAULT_DIR)
	@$(PYTHON) tests/cases/revision_layers_fault.py $(REV_DIR)/final.gds $(LAYERS_FAULT_DIR)/faulty.gds
	@if $(LAYER_COMPARE) --revision $(LAYERS_FAULT_DIR)/faulty.gds --output $(LAYERS_FAULT_DIR)/faulty.txt \
	  > $(LAYERS_FAULT_DIR)/faulty.log 2>&1; then echo "the layer comparison passed active area in a metal revision"; exit 1; fi
	@grep -qxE "FAIL base layers differ: 11/0 Active[^,]*" $(LAYERS_FAULT_DIR)/faulty.txt \
	  || { tail -3 $(LAYERS_FAULT_DIR)/faulty.log; echo "the layer comparison did not name the active layer alone"; exit 1; }
	@if $(LAYER_COMPARE) --revision $(LAYERS_FAULT_DIR)/missing.gds --output $(LAYERS_FAULT_DIR)/missing.txt \
	  > $(LAYERS_FAULT_DIR)/missing.log 2>&1; then echo "the layer comparison passed a stream it could not read"; exit 1; fi
	@grep -q "^FAIL can't read" $(LAYERS_FAULT_DIR)/missing.txt || { echo "the unreadable stream failed for another cause"; exit 1; }
	@echo "the layer comparison fails on active area added to the revision and on a missing stream, as it should"

# every spare of both levels in the revision and its hand-off; those that the change used keep their
# name, master and place, and the rest are still tied and open
REV_SPARES_CHECK = $(SPARES_CHECK) --list $(TOP_DIR)/reports/spares.txt --used $(REV_DIR)/reports/metal_scope.txt --top zcull
revision-spares-check: $(REV_DIR)/final.gds $(REV_HANDOFF_DIR)/manifest.txt
	@$(REV_SPARES_CHECK) --def $(REV_DIR)/final.def --verilog $(REV_DIR)/final.v --gds $(REV_DIR)/final.gds
	@$(REV_SPARES_CHECK) --def $(REV_HANDOFF_DIR)/zcull.def --verilog $(REV_HANDOFF_DIR)/zcull.v --gds $(REV_HANDOFF_DIR)/zcull.gds
	@$(SPARES_CHECK) --list $(SLICE_DIR)/reports/spares.txt --top zcull_slice --def $(REV_HANDOFF_DIR)/zcull_slice.def \
	  --verilog $(REV_HANDOFF_DIR)/zcull_slice.v --gds $(REV_HANDOFF_DIR)/zcull_slice.gds

# the revised DEF must fail without the list of used spares, and with it once a used spare has moved
SPARES_FAULT_DIR = $(CHECKS_DIR)/revision_spares
revision-spares-selftest: $(REV_DIR)/final.odb
	@rm -rf $(SPARES_FAULT_DIR) && mkdir -p $(SPARES_FAULT_DIR)
	@spare=$$(awk '$$1 == "spare" { print $$2; exit }' $(REV_DIR)/reports/metal_scope.txt); \
	test -n "$$spare" || { echo "the change used no spare"; exit 1; }; \
	if $(SPARES_CHECK) --list $(TOP_DIR)/reports/spares.txt --top zcull --def $(REV_DIR)/final.def \
	  > $(SPARES_FAULT_DIR)/unlisted.log; then echo "the spare check passed used spares as tied ones"; exit 1; fi; \
	grep -q "^FAULT .* $$spare/" $(SPARES_FAULT_DIR)/unlisted.log || { echo "the spare check missed the use of $$spare"; exit 1; }; \
	sed "s/USED_SPARE/$$spare/" tests/cases/revision_spare_moved.sed > $(SPARES_FAULT_DIR)/moved.sed; \
	sed -f $(SPARES_FAULT_DIR)/moved.sed $(REV_DIR)/final.def > $(SPARES_FAULT_DIR)/moved.def; \
	! cmp -s $(REV_DIR)/final.def $(SPARES_FAULT_DIR)/moved.def || { echo "the fault matched nothing"; exit 1; }; \
	if $(REV_SPARES_CHECK) --def $(SPARES_FAULT_DIR)/moved.def > $(SPARES_FAULT_DIR)/moved.log; then \
	  echo "the spare check passed a used spare that moved"; exit 1; fi; \
	grep -qF "FAULT $(SPARES_FAULT_DIR)/moved.def: $$spare at" $(SPARES_FAULT_DIR)/moved.log \
	  && grep -qx "spares FAIL: 1 faults" $(SPARES_FAULT_DIR)/moved.log \
	  || { cat $(SPARES_FAULT_DIR)/moved.log; echo "the spare check did not fail on $$spare alone"; exit 1; }; \
	echo "the spare check fails on $$spare moved and on used spares taken as tied, as it should"

# the revised top with the changed nets and the spares that the change used
revision-picture: $(REV_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/revision_picture.py --def $(REV_DIR)/final.def \
	  --lef $(CELL_LEFS) $(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef --scope $(REV_DIR)/reports/metal_scope.txt \
	  --output runs/zcull_revision.png
