# the revision's own runs of the bench: they pass on the revised RTL and fail on release 1.4's, which
# has neither the idle bit nor the new identification
REVISION_RUNS = idle revision
REVISION_BENCH_DIR = $(CHECKS_DIR)/revision_bench
REVISION_SIM = $(SIM_RUN) zcull_tb --timescale 1ns/1ps
REVISION_MODELS = rtl/macros/fakeregfile_128x64.v $(RTL_CELL_MODELS)
REVISION_PERIOD = +period_ns=0.8333

.PHONY: revision-bench-check revision-mutants revision-mutants-selftest

revision-bench-check: $(REV_SOURCES)/applied
	@mkdir -p $(REVISION_BENCH_DIR)
	@for run in $(REVISION_RUNS); do \
	  $(REVISION_SIM) $(REV_RTL) $(REVISION_MODELS) $(REV_BENCH) +test=$$run $(REVISION_PERIOD) \
	    > $(REVISION_BENCH_DIR)/revision_$$run.log 2>&1; \
	  tail -1 $(REVISION_BENCH_DIR)/revision_$$run.log | grep -qx "BENCH PASS" \
	    || { echo "run $$run fails on the revised RTL"; exit 1; }; \
	  echo "run $$run passes on the revised RTL"; \
	  $(REVISION_SIM) $(RTL) $(REVISION_MODELS) $(REV_BENCH) +test=$$run $(REVISION_PERIOD) \
	    > $(REVISION_BENCH_DIR)/release_1_4_$$run.log 2>&1; \
	  grep -q "^BENCH FAIL" $(REVISION_BENCH_DIR)/release_1_4_$$run.log \
	    || { echo "run $$run does not fail on release 1.4"; exit 1; }; \
	  echo "run $$run fails on release 1.4"; done
	@grep -m 1 "ID reads 5a430001, expected 5a430002" $(REVISION_BENCH_DIR)/release_1_4_revision.log \
	  || { echo "release 1.4 failed without a wrong ID"; exit 1; }
	@grep -m 1 "idle bit reads 0 at rest, expected 1" $(REVISION_BENCH_DIR)/release_1_4_idle.log \
	  || { echo "release 1.4 failed without a wrong idle bit"; exit 1; }
	@echo "release 1.4 fails the revision's runs on its ID and its idle bit, and the revision passes them"

# Hand-written mutants of the revision's new logic, one a line: a name, a file of the revised RTL and
# a sed edit. Each mutant must make a run fail; a run that ends with no verdict stops the check,
# because a mutant that does not build proves nothing.
REVISION_MUTANTS ?= tests/cases/revision_mutants.txt
REVISION_MUTANT_DIR ?= $(CHECKS_DIR)/revision_mutants

define revision_runs
	for run in $(REVISION_RUNS); do \
	  $(REVISION_SIM) $$sources $(REVISION_MODELS) $(REV_BENCH) +test=$$run $(REVISION_PERIOD) > $$folder/$$run.log 2>&1; \
	  if grep -q "^BENCH FAIL" $$folder/$$run.log; then verdict=caught; break; fi; \
	  tail -1 $$folder/$$run.log | grep -qx "BENCH PASS" || { echo "$$name: no verdict in $$folder/$$run.log"; exit 1; }; \
	  verdict=survived; done
endef

revision-mutants: $(REV_SOURCES)/applied
	@test -s $(REVISION_MUTANTS) || { echo "no mutants in $(REVISION_MUTANTS)"; exit 1; }
	@rm -rf $(REVISION_MUTANT_DIR)
	@name=unchanged_revision; folder=$(REVISION_MUTANT_DIR)/$$name; mkdir -p $$folder; sources="$(REV_RTL)"; \
	$(revision_runs); \
	[ $$verdict = survived ] || { echo "the revised RTL fails its own runs"; exit 1; }
	@caught=0; survived=0; \
	while read -r name file edit; do \
	  [ -n "$$name" ] || continue; \
	  folder=$(REVISION_MUTANT_DIR)/$$name; mkdir -p $$folder; \
	  sed -e "$$edit" $(REV_SOURCES)/rtl/$$file > $$folder/$$file || { echo "$$name: edit failed"; exit 1; }; \
	  sources=$$(for source in $(REV_RTL); do \
	    if [ $$source = $(REV_SOURCES)/rtl/$$file ]; then echo $$folder/$$file; else echo $$source; fi; done); \
	  $(revision_runs); \
	  echo "$$name: $$verdict"; \
	  if [ $$verdict = caught ]; then caught=$$((caught + 1)); else survived=$$((survived + 1)); fi; \
	done < $(REVISION_MUTANTS); \
	echo "revision mutants: $$caught caught, $$survived survived"; \
	[ $$survived -eq 0 ] && [ $$caught -gt 0 ]

# a listed mutant that changes nothing must survive, so the check fails
revision-mutants-selftest: $(REV_SOURCES)/applied
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory revision-mutants REVISION_MUTANTS=tests/cases/revision_mutants_selftest.txt \
	  REVISION_MUTANT_DIR=$(CHECKS_DIR)/revision_mutants_selftest > $(CHECKS_DIR)/revision_mutants_selftest.log 2>&1; then \
	  echo "the mutant check passed with a mutant that changes nothing"; exit 1; fi
	@grep -qx "unchanged: survived" $(CHECKS_DIR)/revision_mutants_selftest.log \
	  || { echo "the mutant check failed without reporting the unchanged mutant"; exit 1; }
	@echo "the mutant check reports a mutant that changes nothing as a survivor, as it should"
