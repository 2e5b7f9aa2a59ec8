CHECKS_DIR ?= build/checks
FLOORPLAN_LEFS = $(CELL_LEFS) $(MACRO_LEF)
FLOORPLAN_CHECK = python3 checks/floorplan_check.py

.PHONY: slice-floorplan-check floorplan-check-selftest bench-ci early-ci test

# the slice's floorplan, keep-outs, pins, layers and chains
slice-floorplan-check: $(SLICE_DIR)/1_floorplan.odb $(SLICE_DIR)/5_scan_stitch.odb
	$(FLOORPLAN_CHECK) --level zcull_slice --stage floorplan --def $(SLICE_DIR)/1_floorplan.def \
	  --settings flow/zcull_slice/settings.tcl --lef $(FLOORPLAN_LEFS)
	$(FLOORPLAN_CHECK) --level zcull_slice --stage global --def $(SLICE_DIR)/5_scan_stitch.def \
	  --settings flow/zcull_slice/settings.tcl --lef $(FLOORPLAN_LEFS)

# the same check on a stitched slice with a turned macro, a port moved north and a cut chain
floorplan-check-selftest: $(SLICE_DIR)/5_scan_stitch.odb
	@mkdir -p $(CHECKS_DIR)
	sed -f tests/cases/floorplan_faults.sed $(SLICE_DIR)/5_scan_stitch.def > $(CHECKS_DIR)/faulty.def
	@if $(FLOORPLAN_CHECK) --level zcull_slice --stage global --def $(CHECKS_DIR)/faulty.def \
	  --settings flow/zcull_slice/settings.tcl --lef $(FLOORPLAN_LEFS) > $(CHECKS_DIR)/faulty.log; then \
	  echo "floorplan check passed a faulty slice"; exit 1; fi
	@for fault in "pin edges of" "req_valid lies in the north" "scan_in\[2\] does not reach"; do \
	  grep -q "$$fault" $(CHECKS_DIR)/faulty.log || { echo "floorplan check missed: $$fault"; exit 1; }; done
	@echo "floorplan check fails on the faulty slice, as it should"

# sign-off's own checks of the sources, the bench, its coverage and its mutants
BENCH_CHECKS = lock,design,bench,coverage,mutants
bench-ci:
	signoff run signoff/zcull_slice.toml --only $(BENCH_CHECKS) -j 8 --out $(CHECKS_DIR)/bench_zcull_slice
	signoff run signoff/zcull.toml --only $(BENCH_CHECKS) -j 8 --out $(CHECKS_DIR)/bench_zcull

# constraints and taps before routing, at each level
early-ci: $(SLICE_DIR)/5_scan_stitch.odb $(TOP_DIR)/synth.v
	signoff run signoff/zcull_slice.toml --early $(SLICE_DIR)/5_scan_stitch.def --out $(CHECKS_DIR)/early_zcull_slice
	signoff run signoff/zcull.toml --early $(TOP_DIR)/synth.v --out $(CHECKS_DIR)/early_zcull

TEST_TARGETS = tools-check bench-ci slice-ci slice-spares slice-floorplan-check floorplan-check-selftest \
  reset-x-check reset-x-selftest request-rule-selftest early-ci idle-assert-check idle-assert-selftest
test:
	@passed=0; failed=0; \
	for target in $(TEST_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "test $$target failed"; fi; done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# four-state simulation: no control output is unknown after reset, with every data input unknown
# models of the kit cells that the RTL instantiates (clock gate, reset bypass, revision field)
RTL_CELL_MODELS = $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(KIT)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
RESET_X_FILES = $(RTL) rtl/macros/fakeregfile_128x64.v $(RTL_CELL_MODELS) tests/zcull_reset_x_tb.sv
.PHONY: reset-x-check reset-x-selftest
reset-x-check:
	@mkdir -p $(CHECKS_DIR)
	$(SIM_RUN) zcull_reset_x_tb $(RESET_X_FILES) > $(CHECKS_DIR)/reset_x.log 2>&1 || { tail -5 $(CHECKS_DIR)/reset_x.log; exit 1; }
	@grep -h "no control output is unknown" $(CHECKS_DIR)/reset_x.log

# the same simulation on a top whose output valid leaves reset unknown must fail
reset-x-selftest:
	@mkdir -p $(CHECKS_DIR)/reset_x_fault
	sed -f tests/cases/reset_x_fault.sed rtl/zcull.sv > $(CHECKS_DIR)/reset_x_fault/zcull.sv
	@if $(SIM_RUN) zcull_reset_x_tb $(filter-out rtl/zcull.sv,$(RESET_X_FILES)) $(CHECKS_DIR)/reset_x_fault/zcull.sv \
	  > $(CHECKS_DIR)/reset_x_fault.log 2>&1; then echo "reset check passed a faulty top"; exit 1; fi
	@grep -q "unknown control output" $(CHECKS_DIR)/reset_x_fault.log
	@echo "reset check fails on the faulty top, as it should"

# the same simulation on the routed netlists of the released top and the slice, with the kit's cell
# models, and on a top whose shd_valid buffer takes an undriven net, which must fail
RESET_X_NETLIST_FILES = $(CHECKS_DIR)/reset_x_slice.v rtl/macros/fakeregfile_128x64.v $(CELL_MODELS_DIR)/*.v tests/zcull_reset_x_tb.sv
.PHONY: reset-x-netlist-check reset-x-netlist-selftest
reset-x-netlist-check: cell-models
	grep -v -E "$(PHYSICAL_ONLY)" $(TOP_FINAL_NETLIST) > $(CHECKS_DIR)/reset_x_top.v
	grep -v -E "$(PHYSICAL_ONLY)" $(SLICE_FINAL_NETLIST) > $(CHECKS_DIR)/reset_x_slice.v
	$(SIM_NETLIST) zcull_reset_x_tb $(CHECKS_DIR)/reset_x_top.v $(RESET_X_NETLIST_FILES) > $(CHECKS_DIR)/reset_x_netlist.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/reset_x_netlist.log; exit 1; }
	@grep -h "no control output is unknown" $(CHECKS_DIR)/reset_x_netlist.log

reset-x-netlist-selftest: reset-x-netlist-check
	sed -f tests/cases/reset_x_netlist_fault.sed $(CHECKS_DIR)/reset_x_top.v > $(CHECKS_DIR)/reset_x_top_faulty.v
	@! cmp -s $(CHECKS_DIR)/reset_x_top.v $(CHECKS_DIR)/reset_x_top_faulty.v || { echo "the netlist fault matched nothing"; exit 1; }
	@if $(SIM_NETLIST) zcull_reset_x_tb $(CHECKS_DIR)/reset_x_top_faulty.v $(RESET_X_NETLIST_FILES) \
	  > $(CHECKS_DIR)/reset_x_netlist_fault.log 2>&1; then echo "reset check passed a faulty netlist"; exit 1; fi
	@grep -q "unknown control output" $(CHECKS_DIR)/reset_x_netlist_fault.log
	@echo "reset check fails on the faulty netlist, as it should"

# a distributor that sends the tiles behind a bin packet during its switch breaks the slices' request
# port rule, and the slices' assertion must report it
RULE_DIR = $(CHECKS_DIR)/request_rule
.PHONY: request-rule-selftest
request-rule-selftest:
	@mkdir -p $(RULE_DIR)
	sed -f tests/cases/send_during_clear.sed rtl/zcull_distributor.sv > $(RULE_DIR)/zcull_distributor.sv
	@! cmp -s rtl/zcull_distributor.sv $(RULE_DIR)/zcull_distributor.sv || { echo "the fault matched nothing"; exit 1; }
	@$(SIM_RUN) zcull_tb --timescale 1ns/1ps $(filter-out rtl/zcull_distributor.sv,$(RTL)) $(RULE_DIR)/zcull_distributor.sv \
	  rtl/macros/fakeregfile_128x64.v $(RTL_CELL_MODELS) $(wildcard tb/*.sv) \
	  +test=bin_switch +period_ns=0.8333 > $(RULE_DIR)/bin_switch.log 2>&1; \
	  grep -m 1 "request reached the slice during a clear" $(RULE_DIR)/bin_switch.log \
	  || { echo "no assertion reported the request sent during a clear"; exit 1; }
	@echo "the slices' request port assertion fires on a send during a clear, as it should"

# cells and cell area by kind, after synthesis and as placed, of this build and of an earlier one
# given by BASE_SLICE_DIR and BASE_TOP_DIR (for example a build of release 1.1)
.PHONY: area-scope
area-scope:
	@test -n "$(BASE_SLICE_DIR)" -a -n "$(BASE_TOP_DIR)" || { echo "give BASE_SLICE_DIR and BASE_TOP_DIR"; exit 1; }
	python3 checks/cell_kinds.py --lef $(FLOORPLAN_LEFS) $(SLICE_VIEWS)/zcull_slice.lef \
	  --netlist "base slice synthesis" $(BASE_SLICE_DIR)/synth.v zcull_slice --netlist "slice synthesis" $(SLICE_DIR)/synth.v zcull_slice \
	  --netlist "base top synthesis" $(BASE_TOP_DIR)/synth.v zcull --netlist "top synthesis" $(TOP_DIR)/synth.v zcull \
	  --def "base slice placed" $(BASE_SLICE_DIR)/final.def --def "slice placed" $(SLICE_DIR)/final.def \
	  --def "base top placed" $(BASE_TOP_DIR)/final.def --def "top placed" $(RELEASE_TOP_DIR)/final.def

# SLVT share of cells and hold-buffer share of cell area, on the final layouts of both levels
SLICE_FINAL_DEF ?= $(SLICE_DIR)/final.def
TOP_FINAL_DEF ?= $(RELEASE_TOP_DIR)/final.def
CELL_MIX = python3 checks/cell_mix.py --lef $(FLOORPLAN_LEFS)
.PHONY: cell-mix-check cell-mix-selftest
cell-mix-check:
	$(CELL_MIX) --level zcull_slice $(SLICE_FINAL_DEF) 4 --level zcull $(TOP_FINAL_DEF) 1

# an all-SLVT slice whose logic is all hold buffers must fail both limits
cell-mix-selftest:
	@mkdir -p $(CHECKS_DIR)
	sed -f tests/cases/cell_mix_faults.sed $(SLICE_FINAL_DEF) > $(CHECKS_DIR)/cell_mix_faulty.def
	@if $(CELL_MIX) --level zcull_slice $(CHECKS_DIR)/cell_mix_faulty.def 4 > $(CHECKS_DIR)/cell_mix_faulty.log; then \
	  echo "cell mix check passed a faulty slice"; exit 1; fi
	@grep -q "SLVT share" $(CHECKS_DIR)/cell_mix_faulty.log && grep -q "hold buffers .* not under" $(CHECKS_DIR)/cell_mix_faulty.log
	@echo "cell mix check fails on the faulty slice, as it should"

# scan shift through every chain of the routed netlists, the slice's alone and all twenty through the top, with the kit's cell models in every threshold flavour
SLICE_FINAL_NETLIST ?= $(SLICE_DIR)/final.v
TOP_FINAL_NETLIST ?= $(RELEASE_TOP_DIR)/final.v
CELL_MODELS_DIR = $(CHECKS_DIR)/models
KIT_MODELS = $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
PHYSICAL_ONLY = ^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]* \(\);
SCAN_SHIFT_FILES = rtl/macros/fakeregfile_128x64.v $(CELL_MODELS_DIR)/*.v tests/zcull_scan_judge.sv
.PHONY: cell-models scan-shift-check scan-shift-selftest

# run-time copies of the kit's models renamed for the LVT and SLVT cells, outside the repository
cell-models:
	@mkdir -p $(CELL_MODELS_DIR)
	@for model in $(KIT_MODELS); do \
	  name=$$(basename $$model .v); cp $$model $(CELL_MODELS_DIR)/$$name.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(CELL_MODELS_DIR)/$${name}_L.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(CELL_MODELS_DIR)/$${name}_SL.v; done

scan-shift-check: cell-models
	grep -v -E "$(PHYSICAL_ONLY)" $(SLICE_FINAL_NETLIST) > $(CHECKS_DIR)/scan_slice.v
	$(SIM_NETLIST) zcull_slice_scan_tb $(CHECKS_DIR)/scan_slice.v $(SCAN_SHIFT_FILES) tests/zcull_slice_scan_tb.sv \
	  > $(CHECKS_DIR)/scan_slice.log 2>&1 || { tail -8 $(CHECKS_DIR)/scan_slice.log; exit 1; }
	@grep -h "^chain\|scan shift passed" $(CHECKS_DIR)/scan_slice.log
	grep -v -E "$(PHYSICAL_ONLY)" $(TOP_FINAL_NETLIST) > $(CHECKS_DIR)/scan_top.v
	$(SIM_NETLIST) zcull_scan_tb $(CHECKS_DIR)/scan_top.v $(CHECKS_DIR)/scan_slice.v $(SCAN_SHIFT_FILES) tests/zcull_scan_tb.sv \
	  > $(CHECKS_DIR)/scan_top.log 2>&1 || { tail -8 $(CHECKS_DIR)/scan_top.log; exit 1; }
	@grep -h "^chain\|scan shift passed" $(CHECKS_DIR)/scan_top.log

# a slice whose first scan input is tied low must fail the shift
scan-shift-selftest: cell-models
	grep -v -E "$(PHYSICAL_ONLY)" $(SLICE_FINAL_NETLIST) | sed -f tests/cases/scan_shift_fault.sed > $(CHECKS_DIR)/scan_faulty.v
	@if $(SIM_NETLIST) zcull_slice_scan_tb $(CHECKS_DIR)/scan_faulty.v $(SCAN_SHIFT_FILES) tests/zcull_slice_scan_tb.sv \
	  > $(CHECKS_DIR)/scan_faulty.log 2>&1; then echo "scan shift passed a cut chain"; exit 1; fi
	@grep -q "never repeats" $(CHECKS_DIR)/scan_faulty.log
	@echo "scan shift fails on the cut chain, as it should"

# flat timing of both levels, on the netlists and parasitics that each level's last whole sign-off run extracted
SIGNOFF_TOP = $(RELEASE_TOP_DIR)/signoff
SIGNOFF_SLICE = $(SLICE_DIR)/signoff
flat_libs = $(call kit_libs,$(1)) $(MACRO_LIB)
FLAT_ENV = SLICE_NETLIST=$(SIGNOFF_SLICE)/layout/final.v TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v
.PHONY: flat-timing flat-timing-selftest
flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in SS FF; do for mode in func shift; do \
	  if [ $$corner = SS ]; then libs="$(call flat_libs,SS)"; else libs="$(call flat_libs,FF)"; fi; \
	  LIBS="$$libs" $(FLAT_ENV) TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$$corner.spef \
	  SLICE_SPEF=$(SIGNOFF_SLICE)/parasitics/$$corner.spef SDC=constraints/zcull_$$mode.sdc MODE=$$mode CORNER=$$corner \
	  $(PNR) checks/flat_timing.tcl > $(CHECKS_DIR)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h "^flat \|^FAULT" $(CHECKS_DIR)/flat_$${mode}_$$corner.log || { echo "flat timing did not run in $$mode at $$corner"; status=1; }; \
	  done; done; exit $$status

# a setup uncertainty of 300 ps must fail, and so must slice parasitics whose names match nothing, top
# parasitics that leave out, or misname at the slice pins, every net that a slice output drives, and
# parasitics that keep every net but no resistor to a slice input: at the top for every slice, or for
# the slice read first alone, and in the slice's own parasitics at its input ports
flat-timing-selftest:
	@mkdir -p $(CHECKS_DIR)
	@if LIBS="$(call flat_libs,SS)" $(FLAT_ENV) TOP_SPEF=$(SIGNOFF_TOP)/parasitics/SS.spef SLICE_SPEF=$(SIGNOFF_SLICE)/parasitics/SS.spef \
	  SDC=tests/cases/flat_timing_tight.sdc MODE=func CORNER=SS $(PNR) checks/flat_timing.tcl > $(CHECKS_DIR)/flat_tight.log 2>&1; then \
	  echo "flat timing passed a layout that misses setup by far"; exit 1; fi
	@grep -q "^flat func SS setup: worst -" $(CHECKS_DIR)/flat_tight.log
	@echo "flat timing fails under a 300 ps uncertainty, as it should"
	sed -f tests/cases/slice_spef_renamed.sed $(SIGNOFF_SLICE)/parasitics/SS.spef > $(CHECKS_DIR)/flat_renamed.spef
	@! cmp -s $(SIGNOFF_SLICE)/parasitics/SS.spef $(CHECKS_DIR)/flat_renamed.spef || { echo "the renaming matched nothing"; exit 1; }
	@if LIBS="$(call flat_libs,SS)" $(FLAT_ENV) TOP_SPEF=$(SIGNOFF_TOP)/parasitics/SS.spef SLICE_SPEF=$(CHECKS_DIR)/flat_renamed.spef \
	  SDC=constraints/zcull_func.sdc MODE=func CORNER=SS $(PNR) checks/flat_timing.tcl > $(CHECKS_DIR)/flat_renamed.log 2>&1; then \
	  echo "flat timing passed with slice parasitics that name none of the slice's nets"; exit 1; fi
	@grep -m 1 "^FAULT flat: unannotated driver" $(CHECKS_DIR)/flat_renamed.log
	@grep "^flat annotation:" $(CHECKS_DIR)/flat_renamed.log
	@echo "flat timing fails on slice parasitics whose names do not match, as it should"
	@for change in cut misnamed; do \
	  awk -v misname=$$([ $$change = misnamed ] && echo 1 || echo 0) -f tests/cases/top_spef_slice_outputs_cut.awk \
	    $(SIGNOFF_TOP)/parasitics/SS.spef > $(CHECKS_DIR)/flat_$$change.spef 2> $(CHECKS_DIR)/flat_$$change.txt \
	    || { cat $(CHECKS_DIR)/flat_$$change.txt; exit 1; }; \
	  cat $(CHECKS_DIR)/flat_$$change.txt; \
	  if LIBS="$(call flat_libs,SS)" $(FLAT_ENV) TOP_SPEF=$(CHECKS_DIR)/flat_$$change.spef \
	    SLICE_SPEF=$(SIGNOFF_SLICE)/parasitics/SS.spef SDC=constraints/zcull_func.sdc MODE=func CORNER=SS \
	    $(PNR) checks/flat_timing.tcl > $(CHECKS_DIR)/flat_$$change.log 2>&1; then \
	    echo "flat timing passed with the slices' output nets $$change in the top's parasitics"; exit 1; fi; \
	  count=$$(sed -n 's/^top_spef_slice_outputs_cut: \([0-9]*\) nets .*/\1/p' $(CHECKS_DIR)/flat_$$change.txt); \
	  grep "^flat parasitics in top: [0-9]* nets with a wire, $$count without their parasitics, 0 with a pin or port that no resistor joins$$" \
	    $(CHECKS_DIR)/flat_$$change.log \
	    || { echo "flat timing did not find the $$count nets changed"; exit 1; }; \
	  grep -m 1 "^FAULT flat: top net" $(CHECKS_DIR)/flat_$$change.log || exit 1; \
	  grep "^flat annotation:" $(CHECKS_DIR)/flat_$$change.log; \
	  echo "flat timing fails on top parasitics with the slices' output nets $$change, as it should"; \
	done
	@for only in all u_slice0; do \
	  awk -v only=$$([ $$only = all ] || echo $$only) -f tests/cases/top_spef_slice_inputs_unjoined.awk \
	    $(SIGNOFF_TOP)/parasitics/SS.spef > $(CHECKS_DIR)/flat_unjoined_$$only.spef 2> $(CHECKS_DIR)/flat_unjoined_$$only.txt \
	    || { cat $(CHECKS_DIR)/flat_unjoined_$$only.txt; exit 1; }; \
	  cat $(CHECKS_DIR)/flat_unjoined_$$only.txt; \
	  if LIBS="$(call flat_libs,SS)" $(FLAT_ENV) TOP_SPEF=$(CHECKS_DIR)/flat_unjoined_$$only.spef \
	    SLICE_SPEF=$(SIGNOFF_SLICE)/parasitics/SS.spef SDC=constraints/zcull_func.sdc MODE=func CORNER=SS \
	    $(PNR) checks/flat_timing.tcl > $(CHECKS_DIR)/flat_unjoined_$$only.log 2>&1; then \
	    echo "flat timing passed with no resistor to the slice inputs ($$only) in the top's parasitics"; exit 1; fi; \
	  count=$$(sed -n 's/^top_spef_slice_inputs_unjoined: \([0-9]*\) nets .*/\1/p' $(CHECKS_DIR)/flat_unjoined_$$only.txt); \
	  grep "^flat parasitics in top: [0-9]* nets with a wire, 0 without their parasitics, $$count with a pin or port that no resistor joins$$" \
	    $(CHECKS_DIR)/flat_unjoined_$$only.log || { echo "flat timing did not find the $$count nets changed"; exit 1; }; \
	  grep -m 1 "^FAULT flat: top net" $(CHECKS_DIR)/flat_unjoined_$$only.log || exit 1; \
	  grep "^flat annotation:" $(CHECKS_DIR)/flat_unjoined_$$only.log; \
	  echo "flat timing fails on top parasitics with no resistor to the slice inputs ($$only), as it should"; \
	done
	awk -f tests/cases/slice_spef_inputs_unjoined.awk $(SIGNOFF_SLICE)/parasitics/SS.spef > $(CHECKS_DIR)/flat_slice_unjoined.spef \
	  2> $(CHECKS_DIR)/flat_slice_unjoined.txt || { cat $(CHECKS_DIR)/flat_slice_unjoined.txt; exit 1; }
	@cat $(CHECKS_DIR)/flat_slice_unjoined.txt
	@if LIBS="$(call flat_libs,SS)" $(FLAT_ENV) TOP_SPEF=$(SIGNOFF_TOP)/parasitics/SS.spef \
	  SLICE_SPEF=$(CHECKS_DIR)/flat_slice_unjoined.spef SDC=constraints/zcull_func.sdc MODE=func CORNER=SS \
	  $(PNR) checks/flat_timing.tcl > $(CHECKS_DIR)/flat_slice_unjoined.log 2>&1; then \
	  echo "flat timing passed with no resistor to the slice's input ports in the slice's parasitics"; exit 1; fi
	@count=$$(sed -n 's/^slice_spef_inputs_unjoined: \([0-9]*\) nets .*/\1/p' $(CHECKS_DIR)/flat_slice_unjoined.txt); \
	  for slice in u_slice0 u_slice1 u_slice2 u_slice3; do \
	    grep "^flat parasitics in $$slice: [0-9]* nets with a wire, 0 without their parasitics, $$count with a pin or port that no resistor joins$$" \
	      $(CHECKS_DIR)/flat_slice_unjoined.log || { echo "flat timing did not find the $$count nets changed in $$slice"; exit 1; }; \
	  done
	@grep -m 1 "^FAULT flat: u_slice0 net" $(CHECKS_DIR)/flat_slice_unjoined.log
	@grep "^flat annotation:" $(CHECKS_DIR)/flat_slice_unjoined.log
	@echo "flat timing fails on slice parasitics with no resistor to the slice's input ports, as it should"

# the whole sign-off of both levels, then the project's own checks on the same layouts
SLICE_VIEW_TARGETS = $(SLICE_DIR)/final.gds slice-views
.PHONY: slice-signoff own-checks signoff
slice-signoff: $(SLICE_VIEW_TARGETS)
	signoff run signoff/zcull_slice.toml --out $(SLICE_DIR)/signoff -j 8

# flat timing and the view comparison read the netlists and parasitics of the sign-off runs, so the
# sign-off target runs them after those runs (OWN_AFTER_SIGNOFF)
OWN_CHECKS = cell-mix-check scan-shift-check reset-x-check reset-x-netlist-check reset-x-netlist-selftest \
  request-rule-selftest idle-assert-check idle-assert-selftest top-taps top-check flat-timing flat-timing-selftest \
  top-ports slice-view-compare eco-selftest metal-eco-selftest spares-check spares-selftest top-hold-classes
OWN_AFTER_SIGNOFF = flat-timing flat-timing-selftest slice-view-compare
OWN_SKIP ?=
own-checks:
	@status=0; \
	$(FLOORPLAN_CHECK) --level zcull_slice --stage legal --def $(SLICE_FINAL_DEF) \
	  --settings flow/zcull_slice/settings.tcl --lef $(FLOORPLAN_LEFS) || status=1; \
	$(FLOORPLAN_CHECK) --level zcull --stage legal --def $(TOP_FINAL_DEF) \
	  --settings flow/zcull/settings.tcl --lef $(FLOORPLAN_LEFS) $(SLICE_VIEWS)/zcull_slice.lef || status=1; \
	for target in $(filter-out $(OWN_SKIP),$(OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; done; \
	exit $$status

# Everything that make builds comes first, one make at a time, since stages judge their inputs by
# stamps that two makes would rewrite together. The sign-off runs then go in the background, the slice
# first because the top and the field's named case read its report, and the own checks run beside
# them. The other field cases follow the whole runs, two at a time: each bench build of sign-off takes
# about 6 GB, and with every run started at once the out-of-memory killer stopped bench builds and
# routing checks. SIGNOFF_FLAGS may add --release or --record to the three whole runs.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS = $(CHECKS_DIR)/signoff
signoff:
	@$(MAKE) --no-print-directory $(SLICE_VIEW_TARGETS) $(TOP_DIR)/final.gds $(TOP_DIR)/final.spef field-inputs
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	{ signoff run signoff/zcull_slice.toml --out $(SLICE_DIR)/signoff -j 4 $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/zcull_slice.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/zcull_slice.status; \
	  signoff run signoff/zcull.toml --out $(TOP_DIR)/signoff -j 4 $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/zcull.log 2>&1 & top=$$!; \
	  signoff run signoff/zcull_field.toml -D case=$(FIELD_NAMED) --out $(FIELD_NAMED_DIR)/signoff_whole -j 2 $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_LOGS)/zcull_field.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/zcull_field.status; \
	  wait $$top; echo $$? > $(SIGNOFF_LOGS)/zcull.status; \
	  printf '%s\n' $(FIELD_OTHERS) | xargs -P 2 -I CASE sh -c 'signoff run signoff/zcull_field.toml -D case=CASE \
	    --only drc,lvs,frozen,routing --out $(FIELD_DIR)/CASE/signoff -j 1 > $(FIELD_DIR)/CASE/logs/signoff.log 2>&1' || true; } & \
	$(MAKE) --no-print-directory own-checks OWN_SKIP="$(OWN_AFTER_SIGNOFF)" || status=1; \
	for target in handoff handoff-spares-check handoff-model-check field-ladder-check field-ladder-check-selftest \
	  field-swap-selftest field-layers-selftest; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; done; \
	wait; \
	for target in $(OWN_AFTER_SIGNOFF); do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; done; \
	for level in zcull_slice zcull zcull_field; do \
	  tail -1 $(SIGNOFF_LOGS)/$$level.log; [ "$$(cat $(SIGNOFF_LOGS)/$$level.status)" = 0 ] || status=1; done; \
	$(MAKE) --no-print-directory field-table || status=1; \
	exit $$status

# the layout pictures kept under runs/, made from the routed layouts
.PHONY: run-pictures
run-pictures: $(SLICE_DIR)/final.odb $(RELEASE_TOP_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen WIDTH=800 INPUT=$(SLICE_DIR)/final.def OUTPUT=runs/zcull_slice.png MACRO_LEFS="$(MACRO_LEF)" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(CHECKS_DIR)/picture_slice.log 2>&1
	QT_QPA_PLATFORM=offscreen WIDTH=800 INPUT=$(RELEASE_TOP_DIR)/final.def OUTPUT=runs/zcull.png \
	  MACRO_LEFS="$(MACRO_LEF) $(SLICE_VIEWS)/zcull_slice.lef" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(CHECKS_DIR)/picture_top.log 2>&1
	$(PYTHON) flow/spares_picture.py --def $(SLICE_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEF) \
	  --output runs/zcull_slice_spares.png
	$(PYTHON) flow/spares_picture.py --def $(RELEASE_TOP_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEF) \
	  $(SLICE_VIEWS)/zcull_slice.lef --output runs/zcull_spares.png

# each slice port group's worst path inside the routed slice, against the share that the top's budget leaves it
SLICE_PORTS_DIR = build/slice_ports
SLICE_PORTS_ENV = SS_LIBS="$(SLOW_LIBS)" FF_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(MACRO_LIB)" INPUT=$(SLICE_DIR)/final.odb
.PHONY: slice-ports slice-ports-selftest
slice-ports:
	@mkdir -p $(SLICE_PORTS_DIR)
	@$(SLICE_PORTS_ENV) SDC=constraints/zcull_slice_func.sdc OUTPUT=$(SLICE_PORTS_DIR)/slice_ports.txt \
	  $(PNR) checks/slice_ports.tcl > $(SLICE_PORTS_DIR)/slice_ports.log 2>&1; status=$$?; \
	  grep -h -E "^(slice ports|period|mean|group|req|rsp|spill|fill|bin|rst_n|scan|FAIL|PASS)" $(SLICE_PORTS_DIR)/slice_ports.log; \
	  [ $$status -eq 0 ] || tail -5 $(SLICE_PORTS_DIR)/slice_ports.log; exit $$status

# the top's use of its side of each slice port group, on the routed top with its parasitics, beside the
# slice's own use from slice-ports; a group fails where the two pass the period less uncertainty, or
# where the top's use passes its budget
TOP_PORTS_ENV = SS_LIBS="$(SLOW_LIBS)" FF_LIBS="$(FAST_LIBS)" \
  SS_MACRO_LIBS="$(MACRO_LIB) $(SLICE_VIEWS)/zcull_slice_slow.lib" FF_MACRO_LIBS="$(MACRO_LIB) $(SLICE_VIEWS)/zcull_slice_fast.lib" \
  DESIGN=zcull SETTINGS=flow/zcull/settings.tcl SDC=constraints/zcull_func.sdc SLICE_SDC=constraints/zcull_slice_func.sdc \
  INPUT=$(RELEASE_TOP_DIR)/final.odb SPEF=$(RELEASE_TOP_DIR)/final.spef
.PHONY: top-ports top-ports-selftest
top-ports: slice-ports $(RELEASE_TOP_DIR)/final.spef
	@$(TOP_PORTS_ENV) SLICE_USE=$(SLICE_PORTS_DIR)/slice_ports.txt OUTPUT=$(SLICE_PORTS_DIR)/top_ports.txt \
	  $(PNR) checks/top_ports.tcl > $(SLICE_PORTS_DIR)/top_ports.log 2>&1; status=$$?; \
	  grep -h -E "^(top ports|period|mean|group|req|rsp|spill|fill|bin|rst_n|FAIL|PASS)" $(SLICE_PORTS_DIR)/top_ports.log; \
	  [ $$status -eq 0 ] || tail -5 $(SLICE_PORTS_DIR)/top_ports.log; exit $$status

# slice uses of 600 ps leave no group room beside the top's paths, and budgets of 300 ps are less than
# the top's paths take beside slice uses of 100 ps; each must fail
top-ports-selftest: $(RELEASE_TOP_DIR)/final.spef
	@mkdir -p $(SLICE_PORTS_DIR)
	@if $(TOP_PORTS_ENV) SLICE_USE=tests/cases/slice_ports_long.txt OUTPUT=$(SLICE_PORTS_DIR)/top_ports_long.txt \
	  $(PNR) checks/top_ports.tcl > $(SLICE_PORTS_DIR)/top_ports_long.log 2>&1; then \
	  echo "top ports passed slice uses that leave the top no room"; exit 1; fi
	@grep -q "^FAIL top ports SS .* more than the period less uncertainty" $(SLICE_PORTS_DIR)/top_ports_long.log
	@echo "top ports fails on slice uses of 600 ps, as it should"
	@if $(TOP_PORTS_ENV) SLICE_SDC=tests/cases/top_ports_tight.sdc SLICE_USE=tests/cases/top_ports_slice_short.txt \
	  OUTPUT=$(SLICE_PORTS_DIR)/top_ports_tight.txt $(PNR) checks/top_ports.tcl > $(SLICE_PORTS_DIR)/top_ports_tight.log 2>&1; then \
	  echo "top ports passed a top that uses more than its budgets of 300 ps"; exit 1; fi
	@grep -q "^FAIL top ports SS .* over its budget" $(SLICE_PORTS_DIR)/top_ports_tight.log
	@! grep -q "more than the period less uncertainty" $(SLICE_PORTS_DIR)/top_ports_tight.log \
	  || { echo "slice uses of 100 ps should leave every group room in the period"; exit 1; }
	@echo "top ports fails on a top over its budgets of 300 ps, as it should"

# budgets of 560 ps for the top's side leave the slice less than its spill and scan paths take, so this must fail
slice-ports-selftest:
	@mkdir -p $(SLICE_PORTS_DIR)
	@if $(SLICE_PORTS_ENV) SDC=tests/cases/slice_ports_tight.sdc OUTPUT=$(SLICE_PORTS_DIR)/slice_ports_tight.txt \
	  $(PNR) checks/slice_ports.tcl > $(SLICE_PORTS_DIR)/slice_ports_tight.log 2>&1; then \
	  echo "slice ports passed a budget that leaves the slice too little"; exit 1; fi
	@grep -q "^FAIL slice ports SS .* over the slice's share" $(SLICE_PORTS_DIR)/slice_ports_tight.log
	@echo "slice ports fails under budgets of 560 ps, as it should"

# every spare as placed, with its pins, in each level's routed DEF, netlist and stream, and in the hand-off
.PHONY: spares-check spares-selftest handoff-spares-check
SPARES_CHECK = $(PYTHON) checks/spares_check.py --lef $(CELL_LEFS)
HANDOFF_DIR ?= build/handoff
spares-check: $(SLICE_DIR)/final.gds $(RELEASE_TOP_DIR)/final.gds
	@$(SPARES_CHECK) --list $(SLICE_DIR)/reports/spares.txt --top zcull_slice \
	  --def $(SLICE_DIR)/final.def --verilog $(SLICE_DIR)/final.v --gds $(SLICE_DIR)/final.gds
	@$(SPARES_CHECK) --list $(RELEASE_TOP_DIR)/reports/spares.txt --top zcull \
	  --def $(RELEASE_TOP_DIR)/final.def --verilog $(RELEASE_TOP_DIR)/final.v --gds $(RELEASE_TOP_DIR)/final.gds
handoff-spares-check: $(HANDOFF_DIR)/manifest.txt
	@$(SPARES_CHECK) --list $(SLICE_DIR)/reports/spares.txt --top zcull_slice --def $(HANDOFF_DIR)/zcull_slice.def \
	  --verilog $(HANDOFF_DIR)/zcull_slice.v --gds $(HANDOFF_DIR)/zcull_slice.gds
	@$(SPARES_CHECK) --list $(RELEASE_TOP_DIR)/reports/spares.txt --top zcull --def $(HANDOFF_DIR)/zcull.def \
	  --verilog $(HANDOFF_DIR)/zcull.v --gds $(HANDOFF_DIR)/zcull.gds

# the same check on a slice DEF with one spare moved, one taken out and one input cut from its tie
spares-selftest: $(SLICE_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	@sed -f tests/cases/spares_faults.sed $(SLICE_DIR)/final.def > $(CHECKS_DIR)/spares_faulty.def
	@if $(SPARES_CHECK) --list $(SLICE_DIR)/reports/spares.txt --top zcull_slice \
	  --def $(CHECKS_DIR)/spares_faulty.def > $(CHECKS_DIR)/spares_faulty.log; then \
	  echo "the spare check passed a faulty slice"; exit 1; fi
	@for fault in "spare_g00_dff_0 at" "no spare_g01_xor2_0" "spare_g02_nand2_1/A on no net"; do \
	  grep -qF "$$fault" $(CHECKS_DIR)/spares_faulty.log || { echo "the spare check missed: $$fault"; exit 1; }; done
	@echo "the spare check fails on the faulty slice, as it should"

# the routed top's hold buffers by the class of the path that each one pads, with their area and endpoints
HOLD_CLASSES_INPUT ?= $(RELEASE_TOP_DIR)/final.odb
HOLD_CLASSES_SPEF ?= $(RELEASE_TOP_DIR)/final.spef
.PHONY: top-hold-classes
top-hold-classes: $(HOLD_CLASSES_SPEF)
	@mkdir -p $(TOP_OUT)/reports $(TOP_OUT)/logs
	@INPUT=$(HOLD_CLASSES_INPUT) SPEF=$(HOLD_CLASSES_SPEF) OUTPUT=$(TOP_OUT)/reports/hold_classes.txt $(TOP_CORNERS) \
	  $(PNR) checks/hold_classes.tcl > $(TOP_OUT)/logs/hold_classes.log 2>&1; status=$$?; \
	  grep -h -E "^(hold classes|FAIL|PASS)" $(TOP_OUT)/logs/hold_classes.log | sed 's/^hold classes //'; \
	  [ $$status -eq 0 ] || tail -5 $(TOP_OUT)/logs/hold_classes.log; exit $$status
