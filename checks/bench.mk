# The held-packet assertion names RTL signals inside the top, which sign-off's bench may not reach,
# so it stays out of the design file's bench sources and is bound here into runs at RTL only. The
# runs, bench sources and clock period are read from the design file, so the check follows them.
HELD_DESIGN = designs/zcull.json
HELD_CHECKER = tb/zcull_held_packets.sv
HELD_DIR = $(CHECKS_DIR)/held_packets
HELD_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HELD_DESIGN)"))["bench"]["files"]))') $(HELD_CHECKER)
HELD_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(HELD_DESIGN)"))["bench"]["plusargs"]))')
HELD_PERIOD := +period_ns=$(shell python3 -c 'import json; print(json.load(open("$(HELD_DESIGN)"))["clocks"][0]["period_ns"])')
HELD_MODELS = rtl/macros/fakeregfile_128x64.v $(RTL_CELL_MODELS)
HELD_SIM = $(SIM_RUN) zcull_tb --timescale 1ns/1ps

.PHONY: idle-assert-check idle-assert-selftest

# every run of the design file on rtl/, with the assertion checked at every clk edge after the first
# reset; some run must reach an edge with the head empty, or the count's half of it goes untested
idle-assert-check:
	@test -n "$(HELD_RUNS)" || { echo "no runs read from $(HELD_DESIGN)"; exit 1; }
	@mkdir -p $(HELD_DIR)
	@status=0; by_count=0; for run in $(HELD_RUNS); do \
	  arguments=$$(echo $$run | tr , ' '); log=$(HELD_DIR)/$$(echo $$run | tr -d + | tr =, _-).log; \
	  if $(HELD_SIM) $(RTL) $(HELD_MODELS) $(HELD_BENCH) $$arguments $(HELD_PERIOD) > $$log 2>&1 \
	    && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|held packet not shown" $$log \
	    && grep -q "^held packets: [1-9][0-9]* clk edges checked" $$log; then \
	    echo "$$arguments: $$(grep -h '^held packets:' $$log)"; \
	    by_count=$$((by_count + $$(sed -n 's/^held packets: .* \([0-9]*\) of them with an empty head$$/\1/p' $$log))); \
	  else echo "$$arguments fails: $$log"; status=1; fi; done; \
	[ $$status -ne 0 ] || [ $$by_count -gt 0 ] \
	  || { echo "no run reached an edge at which only the distributor's count shows the held packet"; status=1; }; \
	exit $$status

# one run on a queue whose reads from its macros never load its head must fire the assertion
idle-assert-selftest:
	@mkdir -p $(HELD_DIR)/fault
	sed -f tests/cases/input_queue_read_lost.sed rtl/zcull_queue.sv > $(HELD_DIR)/fault/zcull_queue.sv
	@! cmp -s rtl/zcull_queue.sv $(HELD_DIR)/fault/zcull_queue.sv || { echo "the fault matched nothing"; exit 1; }
	@if $(HELD_SIM) $(filter-out rtl/zcull_queue.sv,$(RTL)) $(HELD_DIR)/fault/zcull_queue.sv $(HELD_MODELS) $(HELD_BENCH) \
	  +test=bin_switch $(HELD_PERIOD) > $(HELD_DIR)/fault.log 2>&1; then \
	  echo "the run on the faulty queue ended without an error"; exit 1; fi
	@grep -m 1 "held packet not shown" $(HELD_DIR)/fault.log || { echo "the held-packet assertion did not fire"; exit 1; }
	@echo "the held-packet assertion fires on a queue whose reads never reach its head, as it should"
