# the revision's own runs of the bench: they pass on the revised RTL and fail on release 1.4's, which
# has neither the idle bit nor the new identification
REVISION_RUNS = idle revision
REVISION_BENCH_DIR = $(CHECKS_DIR)/revision_bench
REVISION_SIM = $(SIM_RUN) zcull_tb --timescale 1ns/1ps
REVISION_MODELS = rtl/macros/fakeregfile_128x64.v $(RTL_CELL_MODELS)
REVISION_PERIOD = +period_ns=0.8333

.PHONY: revision-bench-check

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
